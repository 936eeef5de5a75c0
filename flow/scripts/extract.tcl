# =============================================================================
# extract.tcl
# Parasitics of a routed database, in a session of their own
# =============================================================================

# Extraction drops the detailed router's patches from the database in
# memory, so a stage that writes its database afterwards runs this script in
# a separate process instead. EXTRACT_DB names the database and EXTRACT_SPEF
# the file written. The cuts get the platform's resistance per cut, and one
# extraction serves both corners, as in the final stage.

source flow/scripts/setup.tcl

read_db $::env(EXTRACT_DB)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DB)"
