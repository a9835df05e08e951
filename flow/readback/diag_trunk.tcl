# ============================================================================
# diag_trunk.tcl : the router's own check of a routed database, with the
#                  clock trunk as the database stores it or held at its width
# ============================================================================
# A diagnosis of the ECO's router, not a check of the design: sign-off's
# routing check judges the layout. Environment: DIAG_ODB (a routed
# database), DIAG_HOLD (1: the non-default-rule nets are held as special
# wires by hold_trunks.tcl first), DIAG_REPORT (the router's report of
# markers). R21 ran it on the released top's final database and on R20's
# setup-stage database, with and without the hold, at six threads.
read_db $::env(DIAG_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] hold_trunks.tcl]
if {$::env(DIAG_HOLD)} { rb_hold_trunks $block }
set start [clock seconds]
drt::check_drc -output_file $::env(DIAG_REPORT) -marker_name diag
puts "DIAG markers [[$block findMarkerCategory diag] getMarkerCount] hold $::env(DIAG_HOLD) in [expr {[clock seconds] - $start}] s"
