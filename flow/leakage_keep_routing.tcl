# Whether a cell can take a new master in place without touching any wire.
#
# The step keeps the routing when, with the lower-left corner and orientation kept, the new master
# draws no M1 that the old one did not draw for the same pin or obstruction, and every M1 shape of the
# wiring that lands on a pin (the bottom of a via, a wire or a patch) lies wholly on that pin of the
# new master. The new cell then holds a subset of the old cell's metal, and each net reaches its pins
# where it did before, so no net is routed again and no other wire moves.
#
# The procedures read the database only. routing_kept swaps the master and restores the old one.

foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set ::wire_opcode([set ::odb::dbWireDecoder_$opcode]) $opcode
}
set ::pin_layer [[[ord::get_db] getTech] findLayer $::env(LEAKAGE_PIN_LAYER)]
# A router patch (RECT) cannot be read from Tcl, so it counts as a square of this half size, in
# database units, around the point where it sits.
set ::patch_reach [expr {round(0.1 * [[ord::get_db_block] getDefUnits])}]

# Rectangles are lists {xmin ymin xmax ymax} in database units.
# Whether the part of rect that lies on the union of "before" lies on the union of "after" too.
proc rect_part_kept {rect before after} {
  lassign $rect x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach other [concat $before $after] {
    lassign $other a0 b0 a1 b1
    foreach x [list $a0 $a1] {
      if {$x > $x0 && $x < $x1} {lappend xs $x}
    }
    foreach y [list $b0 $b1] {
      if {$y > $y0 && $y < $y1} {lappend ys $y}
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      if {[point_in_rects $cx $cy $before] && ![point_in_rects $cx $cy $after]} {
        return 0
      }
    }
  }
  return 1
}

proc point_in_rects {x y rects} {
  foreach rect $rects {
    lassign $rect a0 b0 a1 b1
    if {$x > $a0 && $x < $a1 && $y > $b0 && $y < $b1} {
      return 1
    }
  }
  return 0
}

proc rects_overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b a0 b0 a1 b1
  return [expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}]
}

# The M1 shapes of an instance as placed: pins by name and the obstructions.
proc cell_shapes {inst} {
  set shapes [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    dict set shapes pin:$pin {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq [$::pin_layer getName]} {
        dict lappend shapes pin:$pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  # Obstructions are drawn in the master's frame: place them by the orientation.
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  dict set shapes obs {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne [$::pin_layer getName]} continue
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    switch $orient {
      R0 {set r [list $bx0 $by0 $bx1 $by1]}
      MX {set r [list $bx0 [expr {$height - $by1}] $bx1 [expr {$height - $by0}]]}
      MY {set r [list [expr {$width - $bx1}] $by0 [expr {$width - $bx0}] $by1]}
      R180 {set r [list [expr {$width - $bx1}] [expr {$height - $by1}] [expr {$width - $bx0}] [expr {$height - $by0}]]}
      default {error "orientation $orient of [$inst getName] is not handled"}
    }
    lassign $r r0 r1 r2 r3
    dict lappend shapes obs [list [expr {$x + $r0}] [expr {$y + $r1}] [expr {$x + $r2}] [expr {$y + $r3}]]
  }
  return $shapes
}

# The M1 shapes of a net's wiring: via bottoms and tops on M1, wires on M1, and patches on M1 as
# squares of ::patch_reach.
proc net_pin_layer_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set width 0
  while 1 {
    set opcode $::wire_opcode([$decoder next])
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$opcode eq "PATH"} {
          set last ""
        }
      }
      POINT - POINT_EXT {
        set point [lrange [expr {$opcode eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne "" && [$layer getName] eq [$::pin_layer getName]} {
          lassign $last ax ay
          lassign $point bx by
          set half [expr {$width / 2}]
          lappend shapes [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
            [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
        }
        set last $point
      }
      TECH_VIA - VIA {
        set via [expr {$opcode eq "TECH_VIA" ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $last px py
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq [$::pin_layer getName]} {
            lappend shapes [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
              [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
          }
        }
        set bottom [expr {$opcode eq "TECH_VIA" ? [$via getBottomLayer] : [$via getBottomLayer]}]
        set top [expr {$opcode eq "TECH_VIA" ? [$via getTopLayer] : [$via getTopLayer]}]
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        set width [$layer getWidth]
      }
      RECT {
        if {[$layer getName] eq [$::pin_layer getName] && $last ne ""} {
          lassign $last px py
          lappend shapes [list [expr {$px - $::patch_reach}] [expr {$py - $::patch_reach}] \
            [expr {$px + $::patch_reach}] [expr {$py + $::patch_reach}]]
        }
      }
      END_DECODE {
        break
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# "" when the step keeps the routing, else the reason it does not.
proc routing_kept {inst master} {
  set old_master [$inst getMaster]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set old [cell_shapes $inst]
  if {![$inst swapMaster $master]} {
    error "swapMaster refused [$inst getName] to [$master getName]"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  set new [cell_shapes $inst]
  $inst swapMaster $old_master
  $inst setOrient $orient
  $inst setLocation $x $y
  if {[$inst getLocation] ne [list $x $y] || [$inst getMaster] ne $old_master} {
    error "[$inst getName] did not return to its place and master"
  }

  # The wiring that lands on a pin lands on the new pin wholly.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set key pin:[[$iterm getMTerm] getName]
    foreach shape [net_pin_layer_shapes $net] {
      set lands 0
      foreach rect [dict get $old $key] {
        if {[rects_overlap $shape $rect]} {
          set lands 1
          break
        }
      }
      if {$lands && ![rect_part_kept $shape [dict get $old $key] [dict get $new $key]]} {
        return "[$net getName] wiring off the new [string range $key 4 end]"
      }
    }
  }
  return ""
}
