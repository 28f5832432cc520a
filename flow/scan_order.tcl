# SCAN ORDER AFTER THE TREE
# Sourced by flow/post_cts.tcl where SCAN_ORDER_AFTER_TREE is 1, once the
# clock adjustments are done and before timing is repaired.
#
# The chains are stitched at placement by clock gate and location, before any
# clock arrival is known. On a shift path the data leaves one flop's QN and
# reaches the next flop's SI with almost no delay, so the hop holds only
# where the second flop is clocked no later than the first. r8's tree-stage
# repair put 792 hold buffers directly on scan inputs and 473 more behind
# other hold buffers, and they switch in function too, since each QN also
# drives its logic. Here each chain keeps its flops, its ends' rules and its
# ports, and its flops are put in order of falling clock arrival (at the slow
# corner, estimated on the placement), taking at each step the nearest flop
# among those within SCAN_ORDER_WINDOW ps of the latest arrival left, so
# that the chain walks from late leaves to early ones without long detours.
# The chain report is written again.

proc scan_driver_inst { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] || [string match scan_in_buffer* [$inst getName]] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Back from a data input through buffers and inverters to a port or a cell
proc scan_data_source { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc scan_clock_arrival { inst } {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc scan_distance { a b } {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr { abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin]) }]
}

proc scan_net_length { nets } {
  set total 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if { [llength $xs] > 1 } {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      incr total [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
    }
  }
  return [ord::dbu_to_microns $total]
}

# The flop of a chain that comes before each one, by tracing its SI
proc scan_order_chains { block } {
  set next [dict create]
  set heads [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set before [scan_driver_inst [$inst findITerm SI]]
    if { $before eq "NULL" } {
      error "scan order: the scan input of [$inst getName] comes from no flop and no chain input"
    }
    if { [string match scan_in_buffer* [$before getName]] } {
      dict set heads [string range [$before getName] [string length scan_in_buffer] end] $inst
    } else {
      dict set next $before $inst
    }
  }
  set chains [dict create]
  foreach chain [lsort -integer [dict keys $heads]] {
    set members {}
    set inst [dict get $heads $chain]
    while { 1 } {
      lappend members $inst
      if { ![dict exists $next $inst] } {
        break
      }
      set inst [dict get $next $inst]
    }
    dict set chains $chain $members
  }
  return $chains
}

# The walk below starts after head where one is given, and tail, where
# given, ends the chain in place of the end rule.
proc scan_order_members { members window first_stage { head "" } { tail "" } } {
  set arrival [dict create]
  foreach inst $members {
    if { $inst ne $head && $inst ne $tail } {
      dict set arrival $inst [scan_clock_arrival $inst]
    }
  }
  set members [dict keys $arrival]
  set left [lsort -command [list apply {{arrival a b} {
    expr { [dict get $arrival $a] < [dict get $arrival $b] ? 1 : ([dict get $arrival $a] > [dict get $arrival $b] ? -1 : 0) }
  }} $arrival] $members]
  set ordered {}
  set current $head
  while { [llength $left] } {
    set latest [dict get $arrival [lindex $left 0]]
    set best 0
    if { $current ne "" } {
      set best_distance ""
      for { set k 0 } { $k < [llength $left] } { incr k } {
        set inst [lindex $left $k]
        if { [dict get $arrival $inst] < $latest - $window } {
          break
        }
        set d [scan_distance $current $inst]
        if { $best_distance eq "" || $d < $best_distance } {
          set best $k
          set best_distance $d
        }
      }
    }
    set current [lindex $left $best]
    lappend ordered $current
    set left [lreplace $left $best $best]
  }
  if { $head ne "" || $tail ne "" } {
    if { $tail eq "" || $head eq "" } {
      error "scan order: a chain's head and tail are chosen together"
    }
    return [concat [list $head] $ordered [list $tail]]
  }
  # No chain ends on a synchroniser's first stage
  for { set last [expr { [llength $ordered] - 1 }] } { $last >= 0 } { incr last -1 } {
    if { ![dict exists $first_stage [lindex $ordered $last]] } {
      break
    }
  }
  if { $last < 0 } {
    error "scan order: a chain holds only synchroniser first stages"
  }
  return [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
}

# SCAN ENDS ON PORT REGISTERS
# A chain's first flop takes its scan input from a port and its last drives
# one, so in function the sign-off clock check counts both among the port
# registers, whose arrivals must lie within 50 ps of their mean. Walked from
# its latest flop, each chain began on it: variant powere's chain 6 began on
# u_core.u_gru.act_wdata[47], 20.5 ps after the mean of the port registers
# at the tree stage (placement estimate, slow corner), behind the clone of
# the GRU's gate that the useful skew at global route then delayed by three
# buffers, and sign-off read it 95.5 ps after the mean at SS. Where
# SCAN_ENDS_AT_PORTS is 1, a chain that holds functional port registers
# (joined to a data port by logic; scan, reset and clock ports left out)
# begins on the latest of them and ends on the earliest, so that its ends
# add no register to those the check counts; a chain without one begins and
# ends on the members nearest its clock's port-register mean. No chain ends
# on a synchroniser's first stage. The hops next to the chosen ends may go
# from an early flop to a later one, and the timing repair that follows
# gives them their hold buffers.
proc scan_port_registers { } {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![regexp {^scan_} [get_name $port]] && [get_name $port] ni $::env(RESET_PORTS) } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![regexp {^scan_} [get_name $port]] } {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    if { [$pin is_leaf] } {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        dict set registers $inst 1
      }
    }
  }
  return $registers
}

# Returns { head tail } for one chain
proc scan_chain_ends { members registers mean first_stage } {
  set ours {}
  foreach inst $members {
    if { [dict exists $registers $inst] } {
      lappend ours [list $inst [scan_clock_arrival $inst]]
    }
  }
  if { [llength $ours] } {
    set ours [lsort -real -decreasing -index 1 $ours]
    set head [lindex $ours 0 0]
    set tail ""
    for { set k [expr { [llength $ours] - 1 }] } { $k > 0 } { incr k -1 } {
      if { ![dict exists $first_stage [lindex $ours $k 0]] } {
        set tail [lindex $ours $k 0]
        break
      }
    }
  } else {
    set head ""
    set tail ""
  }
  # The rest by distance from the mean
  set near {}
  foreach inst $members {
    if { $inst ne $head } {
      lappend near [list $inst [expr { abs([scan_clock_arrival $inst] - $mean) }]]
    }
  }
  set near [lsort -real -index 1 $near]
  if { $head eq "" } {
    set head [lindex $near 0 0]
    set near [lrange $near 1 end]
  }
  if { $tail eq "" } {
    foreach item $near {
      if { ![dict exists $first_stage [lindex $item 0]] } {
        set tail [lindex $item 0]
        break
      }
    }
  }
  if { $head eq "" || $tail eq "" } {
    error "scan order: a chain of [llength $members] flops has no head or no tail to begin or end on"
  }
  return [list $head $tail]
}

proc scan_output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc scan_order { } {
  set block [ord::get_db_block]
  set window $::env(SCAN_ORDER_WINDOW)

  # Synchroniser first stages, as the stitching script finds them: the flops
  # whose D comes from a reset port or from a flop of the other clock.
  set first_stage [dict create]
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set source [scan_data_source [[$inst findITerm D] getNet]]
      lassign $source kind object
      if { ($kind eq "port" && $object in $::env(RESET_PORTS))
           || ($kind eq "inst" && [string match SDFH* [[$object getMaster] getName]]
               && [trace_root [$object findITerm CLK]] ne [trace_root [$inst findITerm CLK]]) } {
        dict set first_stage $inst 1
      }
    }
  }

  set chains [scan_order_chains $block]
  set old_nets {}
  dict for {chain members} $chains {
    foreach inst $members {
      lappend old_nets [[$inst findITerm SI] getNet]
    }
  }
  set old_length [scan_net_length [lsort -unique $old_nets]]

  set at_ports [expr { [info exists ::env(SCAN_ENDS_AT_PORTS)] && $::env(SCAN_ENDS_AT_PORTS) }]
  if { $at_ports } {
    set registers [scan_port_registers]
    set sums [dict create]
    foreach inst [dict keys $registers] {
      dict lappend sums [trace_root [$inst findITerm CLK]] [scan_clock_arrival $inst]
    }
    set means [dict create]
    dict for {clock arrivals} $sums {
      dict set means $clock [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      puts [format "Scan ends: %d functional port registers on %s, mean arrival %.1f ps" \
        [llength $arrivals] $clock [dict get $means $clock]]
    }
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set new_nets {}
  dict for {chain members} $chains {
    if { $at_ports } {
      set clock [trace_root [[lindex $members 0] findITerm CLK]]
      if { ![dict exists $means $clock] } {
        error "scan order: no functional port register on $clock, the clock of chain $chain"
      }
      set mean [dict get $means $clock]
      lassign [scan_chain_ends $members $registers $mean $first_stage] head tail
      set ordered [scan_order_members $members $window $first_stage $head $tail]
      puts [format "Scan ends: chain %d begins on %s (%s, %+.1f ps from the mean) and ends on %s (%s, %+.1f ps)" \
        $chain [$head getName] [expr { [dict exists $registers $head] ? "port register" : "nearest the mean" }] \
        [expr { [scan_clock_arrival $head] - $mean }] [$tail getName] \
        [expr { [dict exists $registers $tail] ? "port register" : "nearest the mean" }] \
        [expr { [scan_clock_arrival $tail] - $mean }]]
    } else {
      set ordered [scan_order_members $members $window $first_stage]
    }
    if { [llength $ordered] != [llength $members] } {
      error "scan order: chain $chain lost flops"
    }
    set in_buffer [$block findInst scan_in_buffer$chain]
    set out_buffer [$block findInst scan_out_buffer$chain]
    if { $in_buffer eq "NULL" || $out_buffer eq "NULL" } {
      error "scan order: chain $chain has no scan_in_buffer$chain or scan_out_buffer$chain"
    }
    set previous [[$in_buffer findITerm Y] getNet]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      lappend new_nets $previous
      set previous [scan_output_net $inst]
    }
    set out_pin [$out_buffer findITerm A]
    $out_pin disconnect
    $out_pin connect $previous
    lappend new_nets $previous

    # The ports' buffers follow the chain's new ends
    set head [lindex $ordered 0]
    set tail [lindex $ordered end]
    $in_buffer setLocation [[$head getBBox] xMin] [[$head getBBox] yMin]
    $out_buffer setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    puts $report [format "chain %d %s length %d first %s last %s" $chain \
      [trace_root [[lindex $ordered 0] findITerm CLK]] [llength $ordered] [$head getName] [$tail getName]]
  }
  close $report

  # Buffers that fed only scan inputs now drive nothing
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_*_buffer* [$inst getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  set new_length [scan_net_length [lsort -unique $new_nets]]
  puts [format "Scan order: %d chains put in order of falling clock arrival (window %s ps); %d buffers left without loads removed; shift nets %.0f um before, %.0f um after (half-perimeter, with their logic loads)" \
    [dict size $chains] $window $removed $old_length $new_length]
}
