source flow/load.tcl

# PARASITICS
# Extraction runs in a session of its own, because it drops the router's patches from the database
# that a later detailed route would start from.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT)
