# Every cell of the closed layout keeps its lower-left corner and orientation.
set handle [open $::env(PLACES)]
set closed_places [read $handle]
close $handle
dict for {name place} $closed_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name of the closed layout is gone"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    error "instance $name moved from $place to [$inst getLocation] [$inst getOrient]"
  }
}
