kind = "block"
kit = "asap7"
cells = 170000                    # ceiling: twice the estimate of 85,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.143   # trigger table macro, estimate of 2.0 mW scaled to 1.2 GHz
macro_mw.fakeram7_128x64 = 1.5    # descriptor table macro, estimate of 1.4 mW scaled to 1.2 GHz

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833333              # 1.2 GHz speed grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0                   # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz on clk and reg_clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# FUNCTIONAL MODE PORTS
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["l1i_*"]
modes = ["func"]
input_ns = [0.0, 0.400]           # prefetch-hit reports
output_ns = [0.0, 0.400]          # prefetch notices

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.490]           # ready and credit returns
output_ns = [0.0, 0.490]          # line requests

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]            # scan input pins keep a hold check with scan_en low
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# SCAN SHIFT PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_l2_requests_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_first_request_cycles"
max = 9

# OUTLINE
# The speed grade keeps the outline of the 1.12 GHz block (265.248 x 176.040 um), fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 46700
