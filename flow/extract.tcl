# Extracted parasitics of a routed database, one rule set a corner
# Extraction drops the router's patches from the database's wires, so it
# runs in a session of its own and the database is not written.
source [file join [file dirname [info script]] ophelia setup.tcl]
source [file join [file dirname [info script]] lib flow.tcl]

read_timing_libraries
read_db $env(STAGE_INPUT)
file mkdir $env(SPEF_DIR)
foreach corner $corners {
    define_process_corner -ext_model_index 0 $corner_rules($corner)
    extract_parasitics -ext_model_file $corner_rules($corner)
    write_spef [file join $env(SPEF_DIR) $corner.spef]
}
