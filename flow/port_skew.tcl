# PORT REGISTER SKEW, on the routed extraction (flow/eco_route.tcl and
# flow/eco.tcl source this file)
#
# The sign-off clock check holds every register joined to a port within
# 50 ps of the mean arrival of its clock's registers, early or late, at every
# corner and in both modes. The tree stage judges the port registers on its
# placement estimate (flow/post_cts.tcl, LATE PORT REGISTERS), and the routed
# tree can move them and the mean by tens of picoseconds, so the ECO measures
# them again here on the extraction that it has read, at each corner of the
# session, with the measure of the SDC's port budgets: each register's
# latency midway between early and late, and their mean over the clock's
# registers, memories left out (::clock_arrival::measure).
#
# The port registers are those that the clock report counts in either mode:
# joined by logic to a data port while the test inputs are held low (the
# function mode), and the scan chains' ends, joined to the scan ports.
#
# The buffered step acts on each register more than ECO_PORT_SKEW_LIMIT ps
# from its clock's mean:
# - early ones: the early port registers of one leaf net move behind a delay
#   buffer (ECO_PORT_SKEW_BUFFER) placed among them, one more at a time,
#   until the earliest is within ECO_PORT_SKEW_TARGET ps of the mean; a
#   buffer that would take the latest of them more than ECO_PORT_SKEW_LIMIT
#   ps past the mean is taken out again, and at most ECO_PORT_SKEW_BUFFERS go
#   in front of one group;
# - late ones: the leaf buffer's input moves ahead of the repeater that
#   drives it alone, as long as the net above keeps its loads within the
#   tree's slew limit less ECO_CLOCK_SLEW_MARGIN percent, as at the tree
#   stage.
# New and changed nets have no extracted wires until they are routed, so the
# step is judged again by the extraction of the swap step after it, where a
# register more than ECO_PORT_SKEW_MISS ps from the mean counts as a miss
# (5_4_eco.misses) and brings a second buffered round.

proc port_skew_constant_inputs { } {
  return [get_ports $::env(ECO_PORT_SKEW_TEST_INPUTS)]
}

# Instance names of the port registers, as a dict
proc port_skew_registers { } {
  set test_inputs [port_skew_constant_inputs]
  set registers [dict create]
  # Function mode: the test inputs held low
  set_case_analysis 0 $test_inputs
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_full_name $port] ni $::env(ECO_PORT_SKEW_TEST_INPUTS) } {
      lappend data_inputs $port
    }
  }
  set pins [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
              [get_fanin -to [all_outputs] -startpoints_only -flat]]
  unset_case_analysis $test_inputs
  # The chains' ends
  set pins [concat $pins [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] \
              [get_fanin -to [get_ports scan_out*] -startpoints_only -flat]]
  foreach pin $pins {
    if { [$pin is_leaf] } {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  if { [dict size $registers] == 0 } {
    error "port register skew: no register is joined to a port"
  }
  return $registers
}

# One row a port register: { instance clock-pin clock earliest latest },
# the distances from its clock's mean in ps, the least and the greatest over
# the session's corners. The means are kept in ::port_skew_means
# ({clock {corner seconds}}) for port_skew_span.
proc port_skew_rows { registers } {
  set rows {}
  set ::port_skew_means [dict create]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if { ![dict size $means] } {
      error "port register skew: no propagated arrival for clock $name"
    }
    dict set ::port_skew_means $name $means
    dict for {pin corners} $pins {
      set inst [get_full_name [$pin instance]]
      if { ![dict exists $registers $inst] } {
        continue
      }
      set distances {}
      dict for {corner time} $corners {
        lappend distances [sta::time_sta_ui [expr { $time - [dict get $means $corner] }]]
      }
      lappend rows [list $inst $pin $name [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
    }
  }
  if { [llength $rows] == 0 } {
    error "port register skew: no port register has a clock arrival"
  }
  return $rows
}

# The rows more than limit ps from the mean
proc port_skew_over { rows limit } {
  set over {}
  foreach row $rows {
    lassign $row inst pin clock early late
    if { $early < -$limit || $late > $limit } {
      lappend over $row
    }
  }
  return $over
}

proc port_skew_report { label rows } {
  set worst 0.0
  set name ""
  foreach row $rows {
    lassign $row inst pin clock early late
    foreach distance [list $early $late] {
      if { abs($distance) > abs($worst) } {
        set worst $distance
        set name $inst
      }
    }
  }
  set over [llength [port_skew_over $rows $::env(ECO_PORT_SKEW_LIMIT)]]
  puts [format "Port register skew %s: %d port registers, worst %s %.1f ps from its clock's mean, %d more than %s ps" \
    $label [llength $rows] $name $worst $over $::env(ECO_PORT_SKEW_LIMIT)]
  return $worst
}

proc port_skew_iterm { pin } {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if { $iterm eq "NULL" } {
    error "port register skew: no pin [get_full_name $pin] in the database"
  }
  return $iterm
}

# The distances of a group's registers now, { earliest latest }, from the
# means that port_skew_rows last measured: a few registers moved do not move
# their clock's mean by a tenth of a picosecond, and a whole measure takes
# half a minute on this block.
proc port_skew_span { group } {
  sta::worst_slack_cmd max
  set early 1e30
  set late -1e30
  foreach row $group {
    lassign $row inst pin clock
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found [::clock_arrival::at_vertex $vertex $edge]
    if { $edge eq "" || ![dict exists $found $clock] } {
      error "port register skew: no arrival of $clock at [get_full_name $pin]"
    }
    set means [dict get $::port_skew_means $clock]
    dict for {corner time} [dict get $found $clock] {
      set distance [sta::time_sta_ui [expr { $time - [dict get $means $corner] }]]
      set early [expr { min($early, $distance) }]
      set late [expr { max($late, $distance) }]
    }
  }
  return [list $early $late]
}

# Takes a buffer out again: its loads go back to the net above it.
proc port_skew_undo { inst } {
  set input [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc port_skew_early { group } {
  set block [ord::get_db_block]
  set target $::env(ECO_PORT_SKEW_TARGET)
  set master [[ord::get_db] findMaster $::env(ECO_PORT_SKEW_BUFFER)]
  if { $master eq "NULL" } {
    error "port register skew: no master $::env(ECO_PORT_SKEW_BUFFER)"
  }
  set names [lmap row $group { lindex $row 0 }]
  set pins [lmap row $group { lindex $row 1 }]
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr { $sx / [llength $pins] / $dbu }] [expr { $sy / [llength $pins] / $dbu }]]
  lassign [port_skew_span $group] early late
  set start $early
  set added {}
  while { $early < -$target && [llength $added] < $::env(ECO_PORT_SKEW_BUFFERS) } {
    set index [incr ::port_skew_count]
    set name "portskew_buf_$index"
    set net_name "portskew_net_$index"
    insert_buffer -buffer_cell $::env(ECO_PORT_SKEW_BUFFER) -load_pins $pins -location $location \
      -buffer_name $name -net_name $net_name
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [[[port_skew_iterm [lindex $pins 0]] getNet] getFirstOutput]
      if { $inst eq "NULL" } {
        error "port register skew: the buffer inserted ahead of [lindex $names 0] is not found"
      }
      set inst [$inst getInst]
    }
    lassign [port_skew_span $group] new_early new_late
    if { $new_late > $::env(ECO_PORT_SKEW_LIMIT) } {
      port_skew_undo $inst
      puts [format "Port register skew: a buffer more would take %s to %.1f ps after the mean, left out" \
        [lindex $names 0] $new_late]
      break
    }
    lappend added [$inst getName]
    set early $new_early
    set late $new_late
  }
  puts [format "Port register skew: %d early port registers of %s from %.1f to %.1f ps (latest %.1f ps), %d buffers: %s" \
    [llength $names] [lindex $names 0] $start $early $late [llength $added] [join $added " "]]
  return [llength $added]
}

proc port_skew_late { group } {
  set target [expr { $::clock_max_transition * (1.0 - $::env(ECO_CLOCK_SLEW_MARGIN) / 100.0) }]
  set names [lmap row $group { lindex $row 0 }]
  set leaf [[port_skew_iterm [lindex $group 0 1]] getNet]
  set driver [$leaf getFirstOutput]
  lassign [port_skew_span $group] early late
  set start $late
  set cut {}
  if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set head [[$driver getInst] findITerm A]
    while { $late > $::env(ECO_PORT_SKEW_TARGET) } {
      set lower [$head getNet]
      set output [$lower getFirstOutput]
      if { $output eq "NULL" || [llength [$lower getITerms]] != 2 || [$lower getBTerms] ne "" } {
        break
      }
      set repeater [$output getInst]
      if { ![string match BUF* [[$repeater getMaster] getName]] } {
        break
      }
      set higher [[$repeater findITerm A] getNet]
      $head disconnect
      $head connect $higher
      set worst 0.0
      foreach iterm [$higher getITerms] {
        if { [$iterm isInputSignal] } {
          set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
      }
      lassign [port_skew_span $group] new_early new_late
      if { $worst > $target || $new_early < -$::env(ECO_PORT_SKEW_TARGET) } {
        $head disconnect
        $head connect $lower
        break
      }
      lappend cut [$repeater getName]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $lower
      set early $new_early
      set late $new_late
    }
  }
  puts [format "Port register skew: %d late port registers of %s from %.1f to %.1f ps, repeaters removed: %s" \
    [llength $names] [lindex $names 0] $start $late [expr { [llength $cut] ? [join $cut " "] : "none" }]]
  return [llength $cut]
}

# The buffered step's repair; returns the number of cells added or removed.
proc repair_port_skew { } {
  set ::port_skew_count 0
  set registers [port_skew_registers]
  set rows [port_skew_rows $registers]
  port_skew_report "before" $rows
  set limit $::env(ECO_PORT_SKEW_LIMIT)
  # The registers over the limit, by leaf net and side
  set groups [dict create]
  foreach row [port_skew_over $rows $limit] {
    lassign $row inst pin clock early late
    set side [expr { $early < -$limit ? "early" : "late" }]
    dict lappend groups [list [[[port_skew_iterm $pin] getNet] getName] $side] $row
  }
  set changed 0
  dict for {key group} $groups {
    lassign $key net side
    if { $side eq "early" } {
      incr changed [port_skew_early $group]
    } else {
      incr changed [port_skew_late $group]
    }
  }
  port_skew_report "after (wires of changed nets not yet routed)" [port_skew_rows $registers]
  return $changed
}

# The count of port registers more than ECO_PORT_SKEW_MISS ps from the mean
proc port_skew_misses { } {
  set rows [port_skew_rows [port_skew_registers]]
  port_skew_report "on the extraction" $rows
  return [llength [port_skew_over $rows $::env(ECO_PORT_SKEW_MISS)]]
}
