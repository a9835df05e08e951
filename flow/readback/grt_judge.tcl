# ============================================================================
# grt_judge.tcl : global route of a placed database, to judge a placement
# ============================================================================
# Environment: GRT_JUDGE_ODB, GRT_JUDGE_SDC (in RESULTS_DIR), GRT_JUDGE_REPORT (the
# congestion markers). The global router routes the nets that have no
# wires (on an ECO's placed database, the nets it rerouted; on the released
# database, none) over the capacity that the released wires leave, as the
# detailed router will meet it. Its overflow table goes to the log, and
# flow/readback/congestion_bins.py counts the markers by area.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRT_JUDGE_ODB) $::env(GRT_JUDGE_SDC)

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(GRT_JUDGE_REPORT)
puts "complete"
