# Lacerta-MCR, flat block: implementation side of the sign-off configuration
include = "signoff/mcr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mcr/1_synth.v"
odb = "build/mcr/6_final.odb"
gds = "build/mcr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mcr_shift.sdc"]

# Header store macro: the kit ships an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the port and pass a synchronizer in their own clock"
