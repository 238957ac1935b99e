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
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned"

# Power for the workload run (the bench's run named workload). The supply
# enters where the chip's bumps meet the block's M9 straps. We take a
# flip-chip array of 50 um pitch with 25 um pads, VDD and VSS in a
# checkerboard, and the block placed on it with bump rows at y = 33.32
# and 83.32 um and columns at x = 25.315 + 50 i um (i = 0 to 8). VDD
# takes the bumps where i plus the row number is even, so each net has 9.
# A pad ties down every M9 strap of its net beneath it, and the points
# are the crossings of that net's M9 and M8 straps (1.6 um squares) that
# lie whole inside a pad, 13 or 14 for each bump. The grid script puts
# these straps at x = 3.16 um (VSS) and 5.86 um (VDD) and at y = 3.06 um
# (VSS) and 5.76 um (VDD), each plus multiples of 5.4 um. The array is
# derived in Lacerta-MCR design plan, Power grid. No power is added for
# the SRAM macros. Each is counted at its Liberty power (2.69 pJ a cycle
# on its ungated clock pin, 3.0 mW at 1.12 GHz), which lies above the
# 2.5 mW that the specification gives a macro at the full access rate.
[power]
mode = "func"
workload = "+test=workload +seed=1"
sources.VDD = [["M9", 16.66, 27.36], ["M9", 16.66, 32.76], ["M9", 16.66, 38.16], ["M9", 22.06, 27.36], ["M9", 22.06, 32.76], ["M9", 22.06, 38.16], ["M9", 22.06, 43.56], ["M9", 27.46, 27.36], ["M9", 27.46, 32.76], ["M9", 27.46, 38.16], ["M9", 27.46, 43.56], ["M9", 32.86, 27.36], ["M9", 32.86, 32.76], ["M9", 32.86, 38.16], ["M9", 65.26, 81.36], ["M9", 65.26, 86.76], ["M9", 70.66, 75.96], ["M9", 70.66, 81.36], ["M9", 70.66, 86.76], ["M9", 70.66, 92.16], ["M9", 76.06, 75.96], ["M9", 76.06, 81.36], ["M9", 76.06, 86.76], ["M9", 76.06, 92.16], ["M9", 81.46, 75.96], ["M9", 81.46, 81.36], ["M9", 81.46, 86.76], ["M9", 81.46, 92.16], ["M9", 119.26, 27.36], ["M9", 119.26, 32.76], ["M9", 119.26, 38.16], ["M9", 124.66, 27.36], ["M9", 124.66, 32.76], ["M9", 124.66, 38.16], ["M9", 124.66, 43.56], ["M9", 130.06, 27.36], ["M9", 130.06, 32.76], ["M9", 130.06, 38.16], ["M9", 130.06, 43.56], ["M9", 135.46, 32.76], ["M9", 135.46, 38.16], ["M9", 167.86, 75.96], ["M9", 167.86, 81.36], ["M9", 167.86, 86.76], ["M9", 173.26, 75.96], ["M9", 173.26, 81.36], ["M9", 173.26, 86.76], ["M9", 173.26, 92.16], ["M9", 178.66, 75.96], ["M9", 178.66, 81.36], ["M9", 178.66, 86.76], ["M9", 178.66, 92.16], ["M9", 184.06, 81.36], ["M9", 184.06, 86.76], ["M9", 216.46, 27.36], ["M9", 216.46, 32.76], ["M9", 216.46, 38.16], ["M9", 221.86, 27.36], ["M9", 221.86, 32.76], ["M9", 221.86, 38.16], ["M9", 221.86, 43.56], ["M9", 227.26, 27.36], ["M9", 227.26, 32.76], ["M9", 227.26, 38.16], ["M9", 227.26, 43.56], ["M9", 232.66, 27.36], ["M9", 232.66, 32.76], ["M9", 232.66, 38.16], ["M9", 265.06, 81.36], ["M9", 265.06, 86.76], ["M9", 270.46, 75.96], ["M9", 270.46, 81.36], ["M9", 270.46, 86.76], ["M9", 270.46, 92.16], ["M9", 275.86, 75.96], ["M9", 275.86, 81.36], ["M9", 275.86, 86.76], ["M9", 275.86, 92.16], ["M9", 281.26, 75.96], ["M9", 281.26, 81.36], ["M9", 281.26, 86.76], ["M9", 281.26, 92.16], ["M9", 319.06, 27.36], ["M9", 319.06, 32.76], ["M9", 319.06, 38.16], ["M9", 324.46, 27.36], ["M9", 324.46, 32.76], ["M9", 324.46, 38.16], ["M9", 324.46, 43.56], ["M9", 329.86, 27.36], ["M9", 329.86, 32.76], ["M9", 329.86, 38.16], ["M9", 329.86, 43.56], ["M9", 335.26, 32.76], ["M9", 335.26, 38.16], ["M9", 367.66, 75.96], ["M9", 367.66, 81.36], ["M9", 367.66, 86.76], ["M9", 373.06, 75.96], ["M9", 373.06, 81.36], ["M9", 373.06, 86.76], ["M9", 373.06, 92.16], ["M9", 378.46, 75.96], ["M9", 378.46, 81.36], ["M9", 378.46, 86.76], ["M9", 378.46, 92.16], ["M9", 383.86, 75.96], ["M9", 383.86, 81.36], ["M9", 383.86, 86.76], ["M9", 416.26, 27.36], ["M9", 416.26, 32.76], ["M9", 416.26, 38.16], ["M9", 421.66, 27.36], ["M9", 421.66, 32.76], ["M9", 421.66, 38.16], ["M9", 421.66, 43.56], ["M9", 427.06, 27.36], ["M9", 427.06, 32.76], ["M9", 427.06, 38.16], ["M9", 427.06, 43.56], ["M9", 432.46, 27.36], ["M9", 432.46, 32.76], ["M9", 432.46, 38.16]]
sources.VSS = [["M9", 19.36, 78.66], ["M9", 19.36, 84.06], ["M9", 19.36, 89.46], ["M9", 24.76, 73.26], ["M9", 24.76, 78.66], ["M9", 24.76, 84.06], ["M9", 24.76, 89.46], ["M9", 30.16, 73.26], ["M9", 30.16, 78.66], ["M9", 30.16, 84.06], ["M9", 30.16, 89.46], ["M9", 35.56, 78.66], ["M9", 35.56, 84.06], ["M9", 67.96, 24.66], ["M9", 67.96, 30.06], ["M9", 67.96, 35.46], ["M9", 67.96, 40.86], ["M9", 73.36, 24.66], ["M9", 73.36, 30.06], ["M9", 73.36, 35.46], ["M9", 73.36, 40.86], ["M9", 78.76, 24.66], ["M9", 78.76, 30.06], ["M9", 78.76, 35.46], ["M9", 78.76, 40.86], ["M9", 84.16, 30.06], ["M9", 84.16, 35.46], ["M9", 116.56, 78.66], ["M9", 116.56, 84.06], ["M9", 116.56, 89.46], ["M9", 121.96, 73.26], ["M9", 121.96, 78.66], ["M9", 121.96, 84.06], ["M9", 121.96, 89.46], ["M9", 127.36, 73.26], ["M9", 127.36, 78.66], ["M9", 127.36, 84.06], ["M9", 127.36, 89.46], ["M9", 132.76, 78.66], ["M9", 132.76, 84.06], ["M9", 132.76, 89.46], ["M9", 165.16, 30.06], ["M9", 165.16, 35.46], ["M9", 170.56, 24.66], ["M9", 170.56, 30.06], ["M9", 170.56, 35.46], ["M9", 170.56, 40.86], ["M9", 175.96, 24.66], ["M9", 175.96, 30.06], ["M9", 175.96, 35.46], ["M9", 175.96, 40.86], ["M9", 181.36, 24.66], ["M9", 181.36, 30.06], ["M9", 181.36, 35.46], ["M9", 181.36, 40.86], ["M9", 219.16, 78.66], ["M9", 219.16, 84.06], ["M9", 219.16, 89.46], ["M9", 224.56, 73.26], ["M9", 224.56, 78.66], ["M9", 224.56, 84.06], ["M9", 224.56, 89.46], ["M9", 229.96, 73.26], ["M9", 229.96, 78.66], ["M9", 229.96, 84.06], ["M9", 229.96, 89.46], ["M9", 235.36, 78.66], ["M9", 235.36, 84.06], ["M9", 267.76, 30.06], ["M9", 267.76, 35.46], ["M9", 267.76, 40.86], ["M9", 273.16, 24.66], ["M9", 273.16, 30.06], ["M9", 273.16, 35.46], ["M9", 273.16, 40.86], ["M9", 278.56, 24.66], ["M9", 278.56, 30.06], ["M9", 278.56, 35.46], ["M9", 278.56, 40.86], ["M9", 283.96, 30.06], ["M9", 283.96, 35.46], ["M9", 316.36, 78.66], ["M9", 316.36, 84.06], ["M9", 316.36, 89.46], ["M9", 321.76, 73.26], ["M9", 321.76, 78.66], ["M9", 321.76, 84.06], ["M9", 321.76, 89.46], ["M9", 327.16, 73.26], ["M9", 327.16, 78.66], ["M9", 327.16, 84.06], ["M9", 327.16, 89.46], ["M9", 332.56, 78.66], ["M9", 332.56, 84.06], ["M9", 332.56, 89.46], ["M9", 364.96, 30.06], ["M9", 364.96, 35.46], ["M9", 370.36, 24.66], ["M9", 370.36, 30.06], ["M9", 370.36, 35.46], ["M9", 370.36, 40.86], ["M9", 375.76, 24.66], ["M9", 375.76, 30.06], ["M9", 375.76, 35.46], ["M9", 375.76, 40.86], ["M9", 381.16, 24.66], ["M9", 381.16, 30.06], ["M9", 381.16, 35.46], ["M9", 381.16, 40.86], ["M9", 418.96, 78.66], ["M9", 418.96, 84.06], ["M9", 418.96, 89.46], ["M9", 424.36, 73.26], ["M9", 424.36, 78.66], ["M9", 424.36, 84.06], ["M9", 424.36, 89.46], ["M9", 429.76, 73.26], ["M9", 429.76, 78.66], ["M9", 429.76, 84.06], ["M9", 429.76, 89.46], ["M9", 435.16, 78.66], ["M9", 435.16, 84.06]]
