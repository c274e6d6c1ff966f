# Every supply pin on its net, then the grid itself. Before legalization the cells sit off the rows,
# so only the grid is checked physically (-floorplanning).
proc check_supply {args} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file $::env(REPORTS)/grid_$net.rpt
  }
}
