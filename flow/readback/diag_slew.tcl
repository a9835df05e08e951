# ============================================================================
# diag_slew.tcl : slew and setup of the ECO's cleaned route at SS
# ============================================================================
# Run with the ORFS run target (RUN_SCRIPT), DIAG_ROOT set to the repository,
# after make top-eco-readback has written 5_4_readback_clean.odb and its
# extraction readback_after.spef. Writes the slew violators and the worst
# setup endpoints to RESULTS_DIR (runs/records/r19_eco_check.txt holds an
# excerpt of R19's).
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(DIAG_ROOT)/build/readback/eco/results/5_4_readback_clean.odb
set ::clock_tree_built 1
read_sdc $::env(DIAG_ROOT)/sdc/ruyigi_ilv.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DIAG_ROOT)/build/readback/eco/results/readback_after.spef
report_check_types -max_slew -violators -digits 1 > $::env(RESULTS_DIR)/slew.txt
report_checks -path_delay max -digits 1 -group_path_count 30 -format end > $::env(RESULTS_DIR)/setup_end.txt
puts complete
