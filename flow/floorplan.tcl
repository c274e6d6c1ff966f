source flow/load.tcl

# SCAN GROWTH
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pair $::env(SCAN_PAIRS) {
  lassign [split $pair :] flop twin
  set twin_of($flop) [$db findMaster $twin]
}

set synth_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + $area}]
  if {[info exists twin_of([$master getName])]} {
    set twin $twin_of([$master getName])
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}

# OUTLINE
set site ""
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set ratio $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)

if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
} else {
  # Die height H solves (ratio H - 2 margin)(H - 2 margin) = core area.
  set core_area [expr {($synth_area + $scan_area) * $::env(AREA_GROWTH) * 100.0 / $::env(CORE_UTILIZATION)}]
  set b [expr {-2.0 * $margin * ($ratio + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {(-$b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
  set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {round(($ratio * $die_height - 2 * $margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set summary [open $::env(REPORTS)/floorplan.txt w]
puts $summary [format "synthesized cell area  %10.1f um2" $synth_area]
puts $summary [format "scan growth            %10.1f um2 (%d flops)" $scan_area $flops]
puts $summary [format "core                   %10.1f um2 (%.3f x %.3f um)" [expr {$core_width * $core_height}] $core_width $core_height]
puts $summary [format "die                    %10.1f um2 (%.3f x %.3f um, ratio %.4f)" [expr {$die_width * $die_height}] $die_width $die_height [expr {$die_width / $die_height}]]
puts $summary [format "utilization after scan %10.1f %%" [expr {100.0 * ($synth_area + $scan_area) / ($core_width * $core_height)}]]
close $summary

# TRACKS AND TAPS
source $::env(MAKE_TRACKS)
if {$::env(TAP_CELL) ne ""} {
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
}

write_db $::env(OUTPUT)
