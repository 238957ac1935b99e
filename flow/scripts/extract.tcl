# Extracted parasitics of a routed database
# Extraction drops the router's patches from the database in memory, so it
# runs in a session that saves nothing else. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
source [file join [file dirname [info script]] backend.tcl]

read_technology
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
