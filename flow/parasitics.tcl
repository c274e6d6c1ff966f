# ASAP7 has one set of extraction rules, and IHP's flow rules are nominal, so both corners take the
# same parasitics here and differ only by their Liberty.
proc read_parasitics {spef} {
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

proc load_extracted {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}
