source flow/leakage_drc.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# WHOLE DIE, THEN EACH MARKER IN ITS WINDOW
set confirmed [write_markers $::env(OUTPUT)]
puts "router check: [marker_count $confirmed] confirmed markers in $::env(OUTPUT)"
