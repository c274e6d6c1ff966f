# Setup repair strings buf_1 rebuffer cells on side paths, which miss by up to 0.7 ns once legalized.
# Every rebuffer cell driven by another is removed, so that setup is repaired again without them.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set driver [[$pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "removing [llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
