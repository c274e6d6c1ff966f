# The scan enable is a constant in func mode, where repair_design would leave its tree unbuffered,
# so the design rules are repaired in the flow mode, which leaves scan_en free.
set ::env(MRC_MODE) flow
source flow/load.tcl

# Replaces the ties of one master by one tie for each group of at most fanout loads that share a square bin,
# so the scan data and constant pins cost a tie per neighbourhood and not one per pin.
proc share_ties {cell port fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm [[$iterm getInst] getLocation]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend loads $bterm [list [$box xMin] [$box yMin]]
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  if {![llength $loads]} return

  set core [$block getCoreArea]
  set bin [expr {int(sqrt(double([$core dx]) * [$core dy] * $fanout * 2 / [llength $loads]))}]
  set bins [dict create]
  foreach {term location} $loads {
    lassign $location x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $term $location]
  }
  set count 0
  dict for {key members} $bins {
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set name "tie_${cell}_[incr count]"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $net
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      foreach member $group {
        [lindex $member 0] connect $net
      }
      $tie setLocation {*}[lindex $group 0 1]
      $tie setPlacementStatus PLACED
    }
  }
  puts "$cell: [expr {[llength $loads] / 2}] loads on $count ties"
}

# TIE CELLS
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  share_ties {*}$tie 8
}

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs
global_connect
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Setup is repaired in the func mode, because the flow mode would hold scan_en to the functional period.
set ::env(MRC_MODE) func
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
