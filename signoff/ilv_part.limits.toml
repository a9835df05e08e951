# ilv_part: limits from the specification (partition level)

kind = "block"
kit = "asap7"
cells = 50000                          # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "M6"                       # partition uses M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 5.0          # each SRAM counts as 5 mW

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

[[goal]]
figure = "die_area_um2"                # outline 105.408 x 181.44 um at 53% utilization
max = 19126
