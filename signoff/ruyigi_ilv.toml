# ============================================================================
# ruyigi_ilv.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/ruyigi_ilv.limits.toml", "signoff/ruyigi_ilv.bumps.toml"]
design  = "design.json"

[files]
synth = "build/ruyigi_ilv/signoff/synth.v"
odb   = "build/ruyigi_ilv/signoff/final.odb"
gds   = "build/ruyigi_ilv/signoff/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ilv_part"
lef  = "views/ilv_part/ilv_part.lef"
gds  = "build/ilv_part/signoff/final.gds"
lib  = { slow = "views/ilv_part/ilv_part_slow.lib", typical = "views/ilv_part/ilv_part_typical.lib", fast = "views/ilv_part/ilv_part_fast.lib" }

[[mode]]
name = "func"
sdc  = ["sdc/ruyigi_ilv.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/ruyigi_ilv.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# Bump feed points, generated from the floorplan
[[rebuilt]]
committed = "signoff/ruyigi_ilv.bumps.toml"
built     = "build/ruyigi_ilv/reports/bumps.toml"

# Partition views, committed from the routed partition
[[rebuilt]]
committed = "views/ilv_part/ilv_part.lef"
built     = "build/ilv_part/views/ilv_part.lef"

[[rebuilt]]
committed = "views/ilv_part/ilv_part_slow.lib"
built     = "build/ilv_part/views/ilv_part_slow.lib"

[[rebuilt]]
committed = "views/ilv_part/ilv_part_typical.lib"
built     = "build/ilv_part/views/ilv_part_typical.lib"

[[rebuilt]]
committed = "views/ilv_part/ilv_part_fast.lib"
built     = "build/ilv_part/views/ilv_part_fast.lib"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------
# Faults in a layout are planted in the placed databases and judged with
# CHECK_STAGE=place, because a fault's copy of the project holds only the
# report.json of each sign-off folder.
[[fault]]
patch   = "tests/faults/latency_extra_stages.patch"
command = "make check-latency"
says    = "over the specification's limit"
needs   = ["build/ilv_part/signoff/synth.v"]

[[fault]]
patch   = "tests/faults/xcheck_no_reset.patch"
command = "make check-xcheck"
says    = "first at edge"

[[fault]]
name    = "floorplan_top_origin_half_pitch"
build   = "openroad -exit -no_init -no_splash -threads 3 tests/faults/floorplan_top_origin_half_pitch.tcl"
command = "make check-floorplan_top CHECK_STAGE=place"
says    = "is off the 1.728 x 8.64 um grid"
needs   = ["build/ilv_part/results/3_place.odb", "build/ruyigi_ilv/results/3_place.odb"]

[[fault]]
name    = "slvt_partition_share"
build   = "openroad -exit -no_init -no_splash -threads 3 tests/faults/slvt_partition_share.tcl"
command = "make check-slvt CHECK_STAGE=place"
says    = "partition SLVT share"
needs   = ["build/ilv_part/results/3_place.odb", "build/ruyigi_ilv/results/3_place.odb"]

[[fault]]
name    = "scan_cut_chain"
build   = "openroad -exit -no_init -no_splash -threads 3 tests/faults/scan_cut_chain.tcl"
command = "make check-scan CHECK_STAGE=place"
says    = "flops (no successor)"
needs   = ["build/ilv_part/results/3_place.odb", "build/ruyigi_ilv/results/3_place.odb"]

[[fault]]
name    = "floorplan_top_pin_swap"
build   = "openroad -exit -no_init -no_splash -threads 3 tests/faults/floorplan_top_pin_swap.tcl"
command = "make check-floorplan_top CHECK_STAGE=place"
says    = "the partition has"
needs   = ["build/ilv_part/results/3_place.odb", "build/ruyigi_ilv/results/3_place.odb"]

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["st_data[13]"]
reason = "bit 13 of the status word is zero in both of its formats (interface specification, section 4)"
