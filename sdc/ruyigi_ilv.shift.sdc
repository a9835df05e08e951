# ============================================================================
# ruyigi_ilv.shift.sdc : scan shift mode constraints of the top level
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en has no case analysis here. The tester switches it between shift and
# capture, so its tree to the SE pins of the spine's flip-flops and clock
# gates and to the partitions' scan_en pins must settle within one shift
# cycle. The functional D paths are timed at the shift period as well.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The tester's budget is 2 ns on every port, counted from the mean clock
# arrival at the block's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0    $data_inputs

set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
