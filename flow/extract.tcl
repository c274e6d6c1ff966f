source flow/load.tcl

# PARASITICS
# Extraction runs in a session of its own, because it drops the router's patches from the database
# that a later detailed route would start from.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT)

# Sign-off's slow corner takes IHP's nominal capacitance times 1.12, so the ECO times its slow scene on
# a copy scaled the same way.
if {$::env(ECO_SLOW_CAP_SCALE) ne ""} {
  adjust_rc -gndc_factor $::env(ECO_SLOW_CAP_SCALE) -cc_factor $::env(ECO_SLOW_CAP_SCALE)
  write_spef [file rootname $::env(OUTPUT)]_slow.spef
}
