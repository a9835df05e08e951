# ============================================================================
# ruyigi_ilv_readback.toml : sign-off of release 1.1, read-back ECO of the top
# ============================================================================

name    = "ruyigi_ilv_readback"
include = ["signoff/ruyigi_ilv.limits.toml", "signoff/ruyigi_ilv.bumps.toml"]
design  = "designs/ruyigi_ilv_readback.json"

[files]
synth = "build/readback/synth/synth.v"
odb   = "build/readback/signoff/final.odb"
gds   = "build/readback/signoff/final.gds"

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
