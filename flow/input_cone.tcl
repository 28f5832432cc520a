# INPUT CONE
# The cells in the input cone of the given instances, back to the first
# flop, port or macro, the given instances included, in the order in which
# the walk reaches them. Flat synthesis leaves the logic unnamed, so the
# array's own logic is found this way: at placement by flow/slices.tcl, which
# sizes the array region from the cone's area, and on a later database by
# scripts/slice_share.tcl, which measures how much of it lies in the region.
proc input_cone { insts } {
  set seen [dict create]
  set pending $insts
  while { [llength $pending] } {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen $inst] } {
      continue
    }
    dict set seen $inst 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { ![[$source getMaster] isSequential] && ![[$source getMaster] isBlock] } {
        lappend pending $source
      }
    }
  }
  return [dict keys $seen]
}
