# Parasitics of a routed database, for the ECO stage
# Extraction drops the router's patches, so it runs in a session of its own.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "extract: no SPEF written for $::env(EXTRACT_DB)"
}
