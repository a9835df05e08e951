# ============================================================================
# ilv_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/ilv_part.limits.toml"
design  = "designs/ilv_part.json"

[files]
synth = "build/ilv_part/signoff/synth.v"
odb   = "build/ilv_part/signoff/final.odb"
gds   = "build/ilv_part/signoff/final.gds"

# ----------------------------------------------------------------------------
# Port budgets of the partition, valid in all four placements
# ----------------------------------------------------------------------------
[[timing.port]]
name   = ["clk"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["sp_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.135]                # relay register beside the pins
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.450]                # top port budget and the run north
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
output_ns = [0.0, 0.460]               # top decoder budget and the strip
load_ff   = 5.0

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.530]
load_ff   = 5.0

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 5.5]                  # scan tester's 2 ns and the top's tree
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]                 # scan tester, 20% of the shift period
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc  = ["sdc/ilv_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/ilv_part.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"
