# Latency of every register clock pin at each corner, for the whole tree and for the branch behind each clock gate.
# A branch ends at the next clock gate, so a bank gate's registers are not counted in its unit gate's branch.
# Latencies come from the mean-arrival helper that the SDC sources, midway between early and late.
proc gated_sinks {gate registers} {
  set sinks {}
  set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      # OpenDB escapes the brackets of bus bits and STA does not.
      set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists $registers $name]} {
        lappend sinks $name
        continue
      }
      # Only clock buffers and inverters are followed, so the walk never leaves the tree through a data pin.
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  return $sinks
}

proc clock_report {path gate_cell} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell} {
      lappend gates [$inst getName]
    }
  }
  if {![llength $gates]} {
    error "no instance of the clock gate $gate_cell"
  }
  set gates [lsort $gates]
  set latencies [dict get [::clock_arrival::latencies] clk]
  set registers {}
  dict for {pin corners} $latencies {
    dict set registers [get_full_name $pin] $corners
  }

  set branches [dict create all [dict keys $registers]]
  set gated {}
  foreach gate $gates {
    set sinks [gated_sinks $gate $registers]
    dict set branches $gate $sinks
    lappend gated {*}$sinks
  }
  dict set branches ungated [lmap name [dict keys $registers] {expr {$name in $gated ? [continue] : $name}}]

  set handle [open $path w]
  puts $handle [format "%-44s %-5s %6s %9s %9s %9s %9s" branch corner sinks "min ns" "mean ns" "max ns" "skew ns"]
  dict for {branch names} $branches {
    foreach corner {slow fast} {
      set values [lmap name $names {expr {[dict get $registers $name $corner] * 1e9}}]
      if {![llength $values]} {
        error "clock branch $branch reaches no register"
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-44s %-5s %6d %9.3f %9.3f %9.3f %9.3f" [string map {\\ {}} $branch] $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
  close $handle
}
