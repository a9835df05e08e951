# ============================================================================
# extract.tcl : extraction of a routed database for an ECO
# ============================================================================
# Runs in a session of its own: the extractor reorders the database's wires,
# which the detailed router then misreads (degenerate segments, pins not
# reached), so the ECO's own session never extracts.
#
# The top's ECO runs the same steps from flow/ruyigi_ilv/eco_extract.tcl.
#
# Environment: EXTRACT_ODB, EXTRACT_SPEF, RCX_RULES.

read_db $::env(EXTRACT_ODB)

# The cut resistances are the platform's setRC.tcl values (there in kOhm),
# which the technology file lacks.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
