# LIBRARIES OF ONE CORNER
# Each corner gets a session of its own, because with several corners loaded every model takes the
# slow corner's clock-to-output delays.
if {$::env(LIBERTY_SUPPRESSIONS) ne ""} {
  source $::env(LIBERTY_SUPPRESSIONS)
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_db $::env(INPUT)
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(OUTPUT)
