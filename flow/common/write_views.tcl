# ============================================================================
# write_views.tcl : abstract LEF and timing model at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The flow has no typical corner of its own, so the typical view takes the
# platform's TT libraries and the design's macros.
if {$corner eq "typical"} {
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The tree stands, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(VIEW_DIR)/${design}_$corner.lib

# The abstract does not depend on the corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
