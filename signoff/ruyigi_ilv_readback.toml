# ============================================================================
# ruyigi_ilv_readback.toml : sign-off of release 1.1, ECO of the top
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

# ----------------------------------------------------------------------------
# Frozen release 1.0
# ----------------------------------------------------------------------------
# The ECO starts from the released top's final database. Its ports, pins,
# outline, placement and clock tree stay as released, with the exceptions
# below: the gates that drove the old status word are swept (placement
# counts a removed cell), and st_data[13], a constant in 1.0, becomes a
# register on the clock net of st_data[12] (the clock tree counts an added
# sink).
[frozen]
start  = "build/ruyigi_ilv/signoff/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # gates of the old status word, swept (the ECO's report lists each)
    "u_cfg/_1267_", "u_cfg/_1269_", "u_cfg/_1295_", "u_cfg/_1296_", "u_cfg/_1297_",
    "u_cfg/_1299_", "u_cfg/_1300_", "u_cfg/_1301_", "u_cfg/_1303_", "u_cfg/_1304_",
    "u_cfg/_1305_", "u_cfg/_1307_", "u_cfg/_1309_", "u_cfg/_1310_", "u_cfg/_1311_",
    "u_cfg/_1312_", "u_cfg/_1313_", "u_cfg/_1314_", "u_cfg/_1315_", "u_cfg/_1316_",
    "u_cfg/_1317_", "u_cfg/_1318_", "u_cfg/_1319_", "u_cfg/_1320_", "u_cfg/_1321_",
    "u_cfg/_1322_", "u_cfg/_1345_", "u_cfg/_1346_", "u_cfg/_1366__5", "u_in/_1382_",
    "u_in/_1385_", "u_in/_1392_", "u_in/_1396_", "u_in/_1398_",
    # st_data[13], a register on the clock net of st_data[12]
    "u_cfg/st_data*13*",
]
reason = "ECO of release 1.1 (read-back and rotation order): the 34 gates that drove only the old status word are swept, and st_data[13], constant in 1.0, is a new register"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# Set from the patch before the run: 1,257 cells of the changed cones (1,256
# gates and the register st_data[13]), 555 buffers that take the new loads of
# the released nets the cones read (512 of them table registers), and about
# a sixth more for repair buffers; 34 swept gates of the old status word; no
# released cell resized. Nets: the 1,844 whose pins change in the cones, the
# 555 new branches, the 68 rotation-select inputs that swap nets (the
# rotation order), and the 193 of the scan-enable tree that are routed again.
[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2900
