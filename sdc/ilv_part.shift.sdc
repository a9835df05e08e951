# ============================================================================
# ilv_part.shift.sdc : scan shift mode constraints of the partition
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en has no case analysis here. The tester switches it between shift and
# capture, so its tree to every SE pin must settle within one shift cycle,
# and the functional D paths are timed at the shift period as well.

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The scan tester's 2 ns (20% of the shift period) on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0    $inputs

# scan_en reaches the partition after the tester's 2,000 ps and the top's
# tree, which the top's flow bounds at 3,330 ps from its port.
set_input_delay {*}$outside -max 5500 [get_ports scan_en]

set outputs [all_outputs]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0    $outputs
