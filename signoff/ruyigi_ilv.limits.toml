# ruyigi_ilv: limits from the specification (top level)

kind = "block"
kit = "asap7"
cells = 30000                          # ceiling: twice the spine's 15,000-cell estimate

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "M7"                       # top signals up to M7
top_supply_layer = "M9"                # M8 and M9 for power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.914                      # 1.094 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.027]        # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dm_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.330]                # demapper
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.500]               # status
load_ff = 5.0

[[timing.port]]
name = ["dec*"]
modes = ["func"]
output_ns = [0.0, 0.410]               # decoders
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]                  # scan tester, 20% of the shift period
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_llr_per_cycle"         # FIGURE llr_per_cycle, workload run
min = 128

[[goal]]
figure = "bench_frame_latency_cycles"  # FIGURE frame_latency_cycles, workload run
max = 48

[[goal]]
figure = "die_area_um2"                # outline 271.296 x 388.8 um
max = 105480
