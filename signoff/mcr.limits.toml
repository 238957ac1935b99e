# Lacerta-MCR, one flat level: the specification's targets

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000 cell instances

[timing]
max_delay_ns = 0.893           # clock-domain crossings and asynchronous resets: one core period

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.893              # 1.12 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz, both clocks
uncertainty_ns = [0.008, 0.027]

# Ports, functional mode, by interface
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["punt_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Clock, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.446]
output_ns = [0.0, 0.446]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

# Static drop takes 2.5 mW for every SRAM macro at the full access rate.
# The macros' Liberty already gives each of them 2.69 pJ per clock cycle on
# its ungated clock pin, 3.0 mW at 1.12 GHz before any access, and the
# check adds macro_mw to that figure. Nothing is added, so each macro is
# counted at its Liberty power, above the 2.5 mW of the specification.

# Latency and throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hop_cycles"            # node hop, address register to next address register
min = 3
max = 3

[[goal]]
figure = "bench_first_copy_cycles"     # header in to first copy out, without contention
max = 18

[[goal]]
figure = "bench_copy_rate_pct"         # egress copies per cycle, nodes of three or more members
min = 99.0

[[goal]]
figure = "bench_ingress_interval_cycles"   # cycles between accepted headers
max = 2.0

# Outline frozen at RTL freeze: die 450.630 x 116.640 um, never to grow
[[goal]]
figure = "die_area_um2"
max = 52561.5
