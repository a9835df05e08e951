# ============================================================================
# ruyigi_ilv.flow.sdc : layout flow constraints of the top level
# ============================================================================
# Times in ps, capacitances in fF. The flow reads this file, and sign-off
# reads the functional and shift modes.

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
# ORFS reads a copy of this file from its results folder, so the functional
# constraints are found by the path that the flow configuration exports.
source $::env(TOP_FUNC_SDC)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is left free, so that repair sees the hold of the scan paths, which
# only shift mode uses and which the functional mode's case analysis removes.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, so it is bound by a
# delay and not by the 914 ps clock. The bound gives its tree 3,000 ps past
# the functional file's 330 ps input delay, which the partitions' shift
# budget for their scan_en pins counts on. On R10 the tree had grown into a
# chain of 30 buffers and 2,700 ps without any bound. Hold stays timed.
set_max_delay 3330 -from [get_ports scan_en]
