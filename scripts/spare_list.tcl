if { ![info exists ::env(SPARE_CLUSTERS)] } {
  set output [open $::env(SPARE_LIST) w]
  puts $output "No spare cells: this flow places none (flow variant r12 does)"
  close $output
  puts "Spare cells: none placed by this flow"
  exit 0
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# Named spareN_* by flow/spares.tcl. A spare is free while every input sits
# on its cluster's tie net (TIEHI has none) and no output drives a load.
set spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare([0-9]+)_} [$inst getName] -> cluster] } {
    lappend spares [list $cluster [$inst getName] $inst]
  }
}
set expected [expr { $::env(SPARE_CLUSTERS) * (1 + [tcl::mathop::+ {*}[lmap {name count} $::env(SPARE_CELLS) { set count }]]) }]
if { [llength $spares] != $expected } {
  utl::error CHK 1 "FAIL [llength $spares] spare cells in the database, $expected placed by the flow"
}

set output [open $::env(SPARE_LIST) w]
puts $output [format "%-28s %-22s %9s %9s %-6s %-6s %s" Cell Master X Y Status Use Connections]
set used 0
set broken {}
foreach item [lsort -integer -index 0 [lsort -dictionary -index 1 $spares]] {
  lassign $item cluster name inst
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set tie "spare${cluster}_tie"
  set connections {}
  set free 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr { $net eq "NULL" ? "-" : [$net getName] }]
    lappend connections "$pin=$net_name"
    if { [$iterm isInputSignal] && $pin ni {CLK SI SE} && $net_name ne $tie } {
      set free 0
    }
    if { [$iterm isOutputSignal] && $net ne "NULL" && ![string match SDFH* $master] && ![string match TIELO* $master] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          set free 0
        }
      }
    }
  }
  if { [string match SDFH* $master] && ![string match "*D=$tie*" $connections] } {
    set free 0
  }
  set use [expr { [string match TIELO* $master] ? "tie" : ($free ? "free" : "used") }]
  if { $use eq "used" } {
    incr used
  }
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED} } {
    lappend broken "$name is [$inst getPlacementStatus]"
  }
  puts $output [format "%-28s %-22s %9.3f %9.3f %-6s %-6s %s" $name $master \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [$inst getPlacementStatus] $use [join $connections " "]]
}
close $output
if { [llength $broken] } {
  utl::error CHK 2 "FAIL [lindex $broken 0]"
}
puts [format "Spare cells: %d in %d clusters, %d used, list in %s" [llength $spares] $::env(SPARE_CLUSTERS) \
  $used $::env(SPARE_LIST)]
