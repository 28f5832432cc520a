set input $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set sdc $::env(CLOCK_SDC)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report_dir $::env(CLOCK_DIR)

# INPUTS
# One corner a session, so that no view of the other corner mixes in.
set library_list [string toupper $corner]_LIB_FILES
if { ![info exists ::env($library_list)] || [llength $::env($library_list)] == 0 } {
  utl::error CHK 1 "FAIL no Liberty list $library_list for the $corner corner"
}
set libraries $::env($library_list)
foreach file [concat [list $input $spef $sdc] $libraries] {
  if { ![file exists $file] } {
    utl::error CHK 2 "FAIL no file at $file"
  }
}
read_db $input
foreach library $libraries {
  read_liberty $library
}
read_spef $spef

# CONSTRAINTS
# The port budgets count from the built tree, as in the flow after its tree
# step. The flow's settings export FREE_TEST_INPUTS, which would leave the
# test inputs free in the function mode, where sign-off holds them low.
set ::clock_tree_built 1
unset -nocomplain ::env(FREE_TEST_INPUTS)
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK TREE
# Every sink is filed under its clock and the nearest clock gate above it.
proc loads { driver } {
  set found {}
  set pins [$driver connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_leaf] && [$pin is_load] } {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc walk { driver clock group inverted } {
  lappend ::tree_pins $driver
  foreach pin [loads $driver] {
    lappend ::tree_pins $pin
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if { [regexp {^(BUF|HB)} $cell] } {
      foreach output $outputs {
        walk $output $clock $group $inverted
      }
    } elseif { [regexp {^(INV|CKINV)} $cell] } {
      foreach output $outputs {
        walk $output $clock $group [expr { !$inverted }]
      }
    } elseif { [string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK" } {
      lappend ::gates $outputs
      walk $outputs $clock [get_full_name $inst] $inverted
    } elseif { [get_property $pin is_clock] } {
      if { $inverted } {
        utl::error CHK 3 "FAIL [get_full_name $pin] is clocked through an odd number of inverters"
      }
      lappend ::members([list $clock $group]) $pin
    } else {
      lappend ::others "[get_full_name $pin] ($cell)"
    }
  }
}

set gates {}
set others {}
set clocks {}
set tree_pins {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    walk $source [get_name $clock] free 0
  }
}
if { [llength $clocks] == 0 } {
  utl::error CHK 5 "FAIL $sdc creates no clock"
}
set sinks {}
foreach key [lsort [array names members]] {
  dict set sinks {*}$key $members($key)
}
foreach clock $clocks {
  if { ![dict exists $sinks $clock] } {
    utl::error CHK 4 "FAIL clock $clock reaches no sink"
  }
}

# PORT REGISTERS
# Registers joined to a port by logic alone, found while the mode's constants
# still hold.
set port_registers {}
set port_pins [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $port_pins {
  if { [$pin is_leaf] } {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# GATES HELD OPEN
# OpenSTA passes no rising edge through an ICG whose SE or enable is held by
# case analysis, and the sinks behind it would have no arrival. Where a mode
# holds one so, the case analysis on the inputs is lifted here, after the
# port registers are found, because no clock delay depends on it.
proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

set blocked 0
foreach output $gates {
  if { ![finite [get_property $output arrival_max_rise]] } {
    incr blocked
  }
}
set lifted ""
if { $blocked } {
  unset_case_analysis [all_inputs]
  set lifted "Case analysis lifted on the inputs for the arrivals, since $blocked of [llength $gates] gates passed no rising edge under it."
}

# ARRIVALS
# The rising edge at each clock pin, midway between its early and late
# arrival, where the derates about cancel.
proc arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![finite $late] || ![finite $early] } {
    utl::error CHK 6 "FAIL no rising clock arrival at [get_full_name $pin]"
  }
  return [expr { ($late + $early) / 2.0 }]
}

proc spread { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [llength $values] $low $mean $high [expr { $high - $low }]]
}

set arrivals {}
set flop_arrivals {}
set srams {}
foreach clock $clocks {
  dict for {group pins} [dict get $sinks $clock] {
    foreach pin $pins {
      set time [arrival $pin]
      set inst [$pin instance]
      dict set arrivals [get_full_name $inst] [list $clock $group $time]
      if { [string match fakeram* [get_property $inst ref_name]] } {
        lappend srams $inst
      } else {
        dict lappend flop_arrivals $clock $time
      }
    }
  }
}

set clock_means {}
dict for {clock times} $flop_arrivals {
  dict set clock_means $clock [lindex [spread $times] 2]
}

# PORT REGISTER DISTANCES
# Each one's distance from the mean of its clock's flops.
set port_rows {}
dict for {name -} $port_registers {
  if { ![dict exists $arrivals $name] } {
    continue
  }
  lassign [dict get $arrivals $name] clock group time
  set distance [expr { $time - [dict get $clock_means $clock] }]
  lappend port_rows [list $name $clock $group $time $distance [expr { abs($distance) }]]
}
if { [llength $port_rows] == 0 } {
  utl::error CHK 7 "FAIL no register in $mode is joined to a port"
}

# CLOCK TRANSITION
# Every pin of the tree, from each clock port to the sinks, against the
# SDC's clock_max_transition.
if { ![info exists ::clock_max_transition] } {
  utl::error CHK 8 "FAIL $sdc sets no clock_max_transition"
}
set slew_rows {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if { ![finite $slew] } {
    utl::error CHK 9 "FAIL no slew at clock pin [get_full_name $pin]"
  }
  lappend slew_rows [list [get_full_name $pin] $slew]
}
set slew_rows [lsort -real -decreasing -index 1 [lsort -unique -index 0 $slew_rows]]
set slews_over [lmap row $slew_rows { expr { [lindex $row 1] > $::clock_max_transition ? $row : [continue] } }]

# REPORT
file mkdir $report_dir
set report [open $report_dir/${mode}_$corner.rpt w]
puts $report "Clock arrivals of $input"
puts $report "Mode $mode ($sdc), $corner corner, parasitics from $spef"
puts $report "Arrivals in ps: the rising edge at each clock pin, midway between early and late."
if { $lifted ne "" } {
  puts $report $lifted
}
set summary {}
set format_row "%-44s %6s %8s %8s %8s %8s"
set format_figures "%-44s %6d %8.1f %8.1f %8.1f %8.1f"

foreach clock $clocks {
  set groups [dict get $sinks $clock]
  set all {}
  dict for {group pins} $groups {
    foreach pin $pins {
      lappend all [lindex [dict get $arrivals [get_full_name [$pin instance]]] 2]
    }
  }
  lassign [spread $all] count low mean high skew
  set flop_mean [dict get $clock_means $clock]
  puts $report ""
  puts $report "CLOCK $clock"
  puts $report [format "%d sinks in %d groups (%d behind gates)" $count [dict size $groups] \
    [expr { $count - ([dict exists $groups free] ? [llength [dict get $groups free]] : 0) }]]
  puts $report [format "Insertion delay: mean %.1f, min %.1f, max %.1f, global skew %.1f" $mean $low $high $skew]
  puts $report [format "Mean of the flops alone: %.1f" $flop_mean]
  puts $report ""
  puts $report [format $format_row Group Sinks Min Mean Max Skew]
  set rows {}
  dict for {group pins} $groups {
    set times [lmap pin $pins { lindex [dict get $arrivals [get_full_name [$pin instance]]] 2 }]
    lappend rows [list $group {*}[spread $times]]
  }
  foreach row [lsort -real -decreasing -index 5 $rows] {
    puts $report [format $format_figures {*}$row]
  }
  dict set summary $clock [list $count [dict size $groups] $mean $high $skew]
}

# SRAM CLOCK PINS
# Each macro against its own group and against the flops that take its read
# data.
puts $report ""
puts $report "SRAM CLOCK PINS"
puts $report [format "%-28s %-36s %8s %10s %14s %8s" Macro Group Arrival "Group mean" "Capture flops" Mean]
foreach inst $srams {
  set name [get_full_name $inst]
  lassign [dict get $arrivals $name] clock group time
  set group_times [lmap pin [dict get $sinks $clock $group] { lindex [dict get $arrivals [get_full_name [$pin instance]]] 2 }]
  set capture {}
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if { [$pin is_leaf] && [dict exists $arrivals [get_full_name [$pin instance]]] } {
      dict set capture [get_full_name [$pin instance]] [lindex [dict get $arrivals [get_full_name [$pin instance]]] 2]
    }
  }
  if { [dict size $capture] } {
    set capture_mean [format %8.1f [lindex [spread [dict values $capture]] 2]]
  } else {
    set capture_mean [format %8s -]
  }
  puts $report [format "%-28s %-36s %8.1f %10.1f %14d %s" $name $group $time \
    [lindex [spread $group_times] 2] [dict size $capture] $capture_mean]
}

puts $report ""
puts $report "PORT REGISTERS"
set worst {}
foreach clock $clocks {
  set times [lmap row $port_rows { expr { [lindex $row 1] eq $clock ? [lindex $row 3] : [continue] } }]
  if { [llength $times] } {
    lassign [spread $times] count low mean high skew
    puts $report [format "%s: %d registers, arrival mean %.1f, min %.1f, max %.1f, clock's flop mean %.1f" \
      $clock $count $mean $low $high [dict get $clock_means $clock]]
  }
}
puts $report [format "%-64s %-5s %-36s %8s %9s" Register Clock Group Arrival Distance]
foreach row [lsort -real -decreasing -index 5 $port_rows] {
  puts $report [format "%-64s %-5s %-36s %8.1f %+9.1f" {*}[lrange $row 0 4]]
  lassign $row name clock
  if { ![dict exists $worst $clock] } {
    dict set worst $clock [list [lindex $row 4] $name]
  }
}

puts $report ""
puts $report "CLOCK TRANSITION"
puts $report [format "%d pins of the tree, limit %.1f ps, %d over" [llength $slew_rows] $::clock_max_transition \
  [llength $slews_over]]
foreach row [lrange $slew_rows 0 9] {
  puts $report [format "%-64s %8.1f" {*}$row]
}

if { [llength $others] } {
  puts $report ""
  puts $report "OTHER LOADS ON THE CLOCK TREE"
  foreach other $others {
    puts $report $other
  }
}
close $report

# SUMMARY ROWS
set rows [open $report_dir/${mode}_$corner.summary w]
foreach clock $clocks {
  lassign [dict get $summary $clock] count groups mean high skew
  if { [dict exists $worst $clock] } {
    lassign [dict get $worst $clock] distance name
    set port [format "%+.1f (%s)" $distance $name]
  } else {
    set port -
  }
  puts $rows [format "| %s | %s | %s | %d | %d | %.1f | %.1f | %.1f | %s | %.1f (%s) |" \
    $mode $corner $clock $count $groups $mean $high $skew $port {*}[lreverse [lindex $slew_rows 0]]]
}
close $rows
puts "Clock report written to $report_dir/${mode}_$corner.rpt"
if { [llength $slews_over] } {
  utl::error CHK 10 [format "FAIL %d clock pins slew past %.1f ps in %s at %s, worst %.1f ps at %s" \
    [llength $slews_over] $::clock_max_transition $mode $corner [lindex $slews_over 0 1] [lindex $slews_over 0 0]]
}
