# CLOCK FANOUT
# The tree builder can leave the top buffer of a gated branch driving 16 leaf buffers, twice the Liberty
# fanout limit of IHP's cells. Such a buffer gets a twin on the same input net, which takes the loads on
# the far side of their median, so that both halves keep the depth of the branch. The tree stage runs it
# before its timing repairs, so that they and every later stage see the second buffer on the gate's
# output: done in the ECO after routing, it made the branch of u_lms.channel_clk 0.2 ns later at the slow
# corner than the ECO's timing saw, and sign-off read -0.097 ns on a path launched there (commit d0239df).
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set twins 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $limit} continue
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
    set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_twin"]
    set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
    $twin_net setSigType [$net getSigType]
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set iterm [lindex $entry 0]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    puts "clock net [$net getName]: [llength $loads] loads, [llength $far] moved to [$twin getName]"
    incr twins
  }
  return $twins
}
