# ============================================================================
# write_sdc.tcl : hand-off constraints of one mode
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

proc stop {text} {
    puts stderr "write_sdc.tcl: $text"
    exit 1
}

# All three corners in one session, so that at_mean_arrival names the one
# register nearest the mean arrival at every corner.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    if {$corner eq "typical"} {
        set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    } else {
        set libs $::env([string toupper $corner]_LIB_FILES)
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
}

set ::clock_tree_built 1
set source_sdc $::env(VIEW_MODE_SDC)
read_sdc $source_sdc

# ----------------------------------------------------------------------------
# Reference register
# ----------------------------------------------------------------------------
set words [at_mean_arrival clk]
if {[lsearch $words -reference_pin] < 0} { stop "clk has no propagated arrival in $source_sdc" }
set reference [get_full_name [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]]

# ----------------------------------------------------------------------------
# Constraints without the sign-off helper
# ----------------------------------------------------------------------------
# write_sdc drops the SRAM's lib-cell derates, so the hand-off file is the
# source itself, with the helper's two lines replaced by the register that
# it chose and the propagated clock that it set.
set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream

set helper 0
set arrival 0
set out {}
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend out "set_propagated_clock \[all_clocks\]"
        incr helper
    } elseif {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival clk\]\s*$} $line -> head]} {
        lappend out "# Register nearest the mean arrival of clk at SS, TT and FF"
        lappend out "${head}\[list -clock clk -reference_pin \[get_pins {$reference}\]\]"
        incr arrival
    } else {
        lappend out $line
    }
}
if {$helper != 1 || $arrival != 1} {
    stop "$source_sdc sources the helper $helper times and calls at_mean_arrival $arrival times, not once each"
}

set stream [open $::env(VIEW_SDC_OUT) w]
puts -nonewline $stream [join $out \n]
close $stream
puts "write_sdc.tcl: $::env(VIEW_SDC_OUT), reference $reference"
