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

# Command handshake between apb_clk and core_clk (four-phase, levels)
[[crossing]]
scheme = "synchroniser"
from = ["u_table_access.request_q", "u_table_access.acknowledge_q"]
reason = "request and acknowledge levels of the command handshake, each through a two-flop mcr_sync"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2_q", "u_apb_reset.stage3_q", "u_core_reset.stage3_q"]
modes = ["func"]
reason = "each domain's synchronized reset enters the other domain through an mcr_sync, to hold the handshake flops there"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.write_q", "u_apb_regs.address_q", "u_apb_regs.g_data[*].data_q"]
to = ["u_table_access.write_q", "u_table_access.index_q", "u_table_access.table_q", "u_table_access.data_q"]
reason = "command held stable by the APB side while the request is high; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table_access.result_error_q", "u_table_access.data_q"]
to = ["u_table_access.cmd_error", "u_apb_regs.g_data[*].data_q"]
reason = "result held stable by the core while the acknowledge is high; the APB side loads it on the synchronized acknowledge"

# Outputs constant by the specification
[[allow]]
what = "constant_output"
names = ["eg_tlast", "eg_tuser[24]", "eg_tuser[35]", "eg_tuser[36]", "eg_tuser[37]", "eg_tuser[38]", "eg_tuser[39]", "eg_tuser[40]", "eg_tuser[41]", "eg_tuser[42]", "eg_tuser[43]"]
reason = "every copy is one beat, so eg_tlast is 1; member IDs stop at 767, so destination bit 8 is 0; offsets stop at 126, so offset bits 7 to 15 are 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, and the slave answers from its own state after the setup phase, so it needs no penable"

# Power for the workload run (the bench's run named workload), with the
# supply fed at the block's M9 pins. The grid script (flow/scripts/pdn.tcl)
# makes 11 M9 straps per net, 43.2 um apart, each a block pin running the
# core's height; the points stand at a quarter and three quarters of each
# pin's length (y 30.2 and 86.4 um), about where a 50 um bump array lands on
# such straps. No power is added for the SRAM macros: each is counted at
# its Liberty power (2.69 pJ a cycle on its ungated clock pin, 3.0 mW at
# 1.12 GHz), which lies above the 2.5 mW that the specification gives a
# macro at the full access rate.
[power]
mode = "func"
workload = "+test=workload +seed=1"
sources.VDD = [["M9", 11.36, 30.2], ["M9", 11.36, 86.4], ["M9", 54.56, 30.2], ["M9", 54.56, 86.4], ["M9", 97.76, 30.2], ["M9", 97.76, 86.4], ["M9", 140.96, 30.2], ["M9", 140.96, 86.4], ["M9", 184.16, 30.2], ["M9", 184.16, 86.4], ["M9", 227.36, 30.2], ["M9", 227.36, 86.4], ["M9", 270.56, 30.2], ["M9", 270.56, 86.4], ["M9", 313.76, 30.2], ["M9", 313.76, 86.4], ["M9", 356.96, 30.2], ["M9", 356.96, 86.4], ["M9", 400.16, 30.2], ["M9", 400.16, 86.4], ["M9", 443.36, 30.2], ["M9", 443.36, 86.4]]
sources.VSS = [["M9", 8.16, 30.2], ["M9", 8.16, 86.4], ["M9", 51.36, 30.2], ["M9", 51.36, 86.4], ["M9", 94.56, 30.2], ["M9", 94.56, 86.4], ["M9", 137.76, 30.2], ["M9", 137.76, 86.4], ["M9", 180.96, 30.2], ["M9", 180.96, 86.4], ["M9", 224.16, 30.2], ["M9", 224.16, 86.4], ["M9", 267.36, 30.2], ["M9", 267.36, 86.4], ["M9", 310.56, 30.2], ["M9", 310.56, 86.4], ["M9", 353.76, 30.2], ["M9", 353.76, 86.4], ["M9", 396.96, 30.2], ["M9", 396.96, 86.4], ["M9", 440.16, 30.2], ["M9", 440.16, 86.4]]
