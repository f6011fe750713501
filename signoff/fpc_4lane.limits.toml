# fpc_4lane: the four-lane derivative of fpc, limits from the specification
kind = "block"
kit = "asap7"
cells = 125660                       # ceiling: twice the estimate of 62,830 placed cells at four lanes

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "M7"                     # signals and clocks on M1 to M7
top_supply_layer = "M9"              # power straps on M8 and M9

[power]
macro_mw.fakeram_256x128 = 4.0       # four lane queues and mismatch log
macro_mw.fakeregfile_128x64 = 2.0    # issue and retirement tables

[timing]
max_delay_ns = 1.25                  # longest bound on a clk and cfg_clk crossing

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                     # 800 MHz core clock
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0                     # 100 MHz configuration clock
uncertainty_ns = [0.01, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.25]

# ---------------------------------------------------------------- functional ports
[[timing.port]]
name = "issue_*"                     # trace fabric abuts on the west edge
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vrd_*"                       # aggregator is across the die
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"                       # register port, timed on cfg_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                           # core reset, scan ports in functional mode
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_dot_pairs_per_kcycle"   # sustained 512-pair dot products; the port gives 4000
min = 3800

[[goal]]
figure = "fma_per_lane_kcycle"          # sustained FMAs; one in five cycles gives 200 a lane
value = "bench_fma_per_kcycle / bench_lanes"
min = 190

[[goal]]
figure = "bench_lanes"                  # four lanes, as the workload reads them from PARAM
min = 4
max = 4

# Outline fixed at the first full pass of four lanes: 54% utilization of the
# L's rows less macros and halos with a west leg of 104.004 um. The figure is
# the bounding box, 165.078 x 190.08 um.
[[goal]]
figure = "die_area_um2"
min = 31373
max = 31383
