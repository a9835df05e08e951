# ============================================================================
# partition_hold.tcl : delay cells at the partitions' inputs
# ============================================================================

# Hold at the spine-to-partition ports is judged through the partition's
# fast view, which flat timing across both levels reads a few picoseconds
# more optimistic at some inputs. Clock uncertainty set on the partitions'
# clock pins does not reach the view's hold checks in OpenSTA, so each
# input whose hold slack at the fast corner is under the target gets delay
# cells in front of it, as long as its setup slack at the slow corner keeps
# the floor.
proc partition_input_hold {target setup_floor tag} {
    set block [ord::get_db_block]
    set cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}

    set inputs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ilv_part"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }

    set added 0
    set short {}
    foreach name $inputs {
        for {set round 0} {$round < 3} {incr round} {
            set pin [get_pins $name]
            set hold [get_property $pin slack_min]
            if {![string is double -strict $hold] || $hold >= $target} break
            set setup [get_property $pin slack_max]
            set need [expr {$target - $hold}]

            # smallest cell that covers the need
            lassign [lrange $cells end-1 end] cell delay
            foreach {candidate candidate_delay} $cells {
                if {$candidate_delay >= $need} {
                    set cell $candidate
                    set delay $candidate_delay
                    break
                }
            }
            if {[string is double -strict $setup] && $setup - 3.0 * $delay < $setup_floor} {
                lappend short [format "%s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
                break
            }

            # Named here: without a name the command stops in this build.
            insert_buffer -load_pins [list $pin] -buffer_cell $cell \
                -buffer_name ${tag}_$added -net_name ${tag}_net_$added
            incr added
        }
    }

    utl::info FLW 970 "partition inputs: [llength $inputs] pins, $added delay cells for $target ps of hold slack at the fast corner"
    foreach entry $short {
        utl::info FLW 971 "partition input left short, setup would fall under $setup_floor ps: $entry"
    }
    return $added
}
