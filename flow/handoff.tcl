source flow/load.tcl
set ::clock_tree_built 1
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# ABSTRACT
write_abstract_lef $::env(HANDOFF)/$::env(TOP).lef

# CONSTRAINTS BY MODE
foreach mode {func shift} {
  read_mode $mode
  write_sdc -no_timestamp $::env(HANDOFF)/$::env(TOP)_$mode.sdc
}

# CONSTRAINTS OF THE TIMING MODELS
# write_timing_model adds the delay of the clock port's driving cell to every arc, so the models are
# written from the func constraints without it.
set file [open $::env(HANDOFF)/$::env(TOP)_func.sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line] && [string match {*\[get_ports {clk}\]*} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "expected one driving cell on clk in the func constraints, found $dropped"
}
set file [open $::env(MODEL_SDC) w]
puts -nonewline $file [join $kept \n]
close $file
