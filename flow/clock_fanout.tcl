# CLOCK FANOUT
# The tree builder can leave the top buffer of a gated branch driving 16 leaf buffers, twice the Liberty
# fanout limit of IHP's cells. Such a buffer gets a twin on the same input net, which takes the loads on
# the far side of their median, so that both halves keep the depth of the branch. The tree stage runs it
# before its timing repairs, so that they and every later stage see it.
# Done in the ECO after routing, with the twin at the far loads' centre and the same master, the split
# loaded the gate above with 65 fF instead of 17 fF and made the branch of u_lms.channel_clk 0.2 ns later
# at the slow corner (sign-off read -0.097 ns on a path launched there, commit d0239df). So the twin
# stands beside the buffer, and both take the next smaller master of the tree's list, which has half
# the input capacitance and drives half the load: the gate's load and the branch's delay stay near
# those of the balanced tree.
proc split_clock_fanout {limit buffers} {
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
    set master [$buffer getMaster]
    set index [lsearch -exact $buffers [$master getName]]
    if {$index > 0} {
      set master [[ord::get_db] findMaster [lindex $buffers [expr {$index - 1}]]]
      $buffer swapMaster $master
    }
    set twin [odb::dbInst_create $block $master "[$buffer getName]_twin"]
    set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
    $twin_net setSigType [$net getSigType]
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setOrient [$buffer getOrient]
    $twin setLocation {*}[$buffer getLocation]
    $twin setPlacementStatus PLACED
    puts "clock net [$net getName]: [llength $loads] loads, [llength $far] moved to [$twin getName], both [$master getName]"
    incr twins
  }
  return $twins
}
