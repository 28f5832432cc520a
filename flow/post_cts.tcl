# The port budgets count from the built tree, so the committed constraints are
# read again once it stands, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set ::scan_order_script [file join [file dirname [file normalize [info script]]] scan_order.tcl]
source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]

# TREE SLEW
# Every pin of the tree must slew within the SDC's clock_max_transition at
# SS. The wire alone slews about 2.2 x 0.5 r c L^2 on the flow's clock RC
# (33 ohm/um, 0.176 fF/um), 40 ps at 80 um, so tree wires longer than
# CLOCK_MAX_WIRE_UM get repeaters first. Then a tree cell whose loads slew
# past the limit, less CLOCK_SLEW_MARGIN percent,
# takes the next size of its kind (CLOCK_BUFFER_SIZES, CLOCK_GATE_SIZES)
# until none is over; a larger cell loads the stage above, so the walk is
# repeated.
proc repair_tree_slew { label } {
  set block [ord::get_db_block]
  set target [expr { $::clock_max_transition * (1.0 - $::env(CLOCK_SLEW_MARGIN) / 100.0) }]
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend roots [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)
  estimate_parasitics -placement
  set resized 0
  for { set pass 1 } { $pass <= 40 } { incr pass } {
    set over {}
    foreach inst [lindex [clock_net_walk $roots {^(BUF|ICG)}] 1] {
      set master [[$inst getMaster] getName]
      set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
      set worst 0.0
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          set worst [expr { max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max]) }]
        }
      }
      if { $worst > $target } {
        lappend over [list $inst $worst]
      }
    }
    set changed 0
    foreach item $over {
      lassign $item inst worst
      regexp {^(.*?)_(ASAP7_75t_S?L)$} [[$inst getMaster] getName] -> cell flavour
      set sizes [expr { [string match ICG* $cell] ? $::env(CLOCK_GATE_SIZES) : $::env(CLOCK_BUFFER_SIZES) }]
      set next [lindex $sizes [expr { [lsearch -exact $sizes $cell] + 1 }]]
      if { [lsearch -exact $sizes $cell] < 0 } {
        continue
      }
      if { $next eq "" } {
        if { ![dict exists $::split_done [$inst getName]] } {
          incr changed [split_tree_net $inst]
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${next}_$flavour]
      incr changed
    }
    incr resized $changed
    if { $changed == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  set worst 0.0
  foreach item $over {
    set worst [expr { max($worst, [lindex $item 1]) }]
  }
  puts [format "Tree slew, %s: %d cells resized, %d drivers still over %.1f ps (worst %.1f ps)" \
    $label $resized [llength $over] $target $worst]
  foreach item [lsort -real -decreasing -index 1 $over] {
    lassign $item inst slew
    puts [format "Tree slew over: %s (%s) %.1f ps" [$inst getName] [[$inst getMaster] getName] $slew]
  }
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net that slews past the limit behind the strongest cell of its kind is
# split: its loads, in halves along the longer side of their box, each get a
# buffer at their centre (CLOCK_SPLIT_BUFFER, resized later like the rest). A
# net with one load, such as an SRAM gate's, gets one buffer half way to its
# load. A net is split once, and a split buffer is not split again: with
# no such bound, a buffer that the macro band pushes back beside its driver
# was split again and again (843 splits on release 1.2's sixth tree run).
proc box_centre { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A point inside a macro or its 2 um halo moves to the nearest edge outside,
# and then to the nearest point of a placement row, so that the legalizer
# finds room near it. A channel between two macros' pin edges holds at most
# a stub of a row, too short for a buffer, so rows under 5 um long are
# passed over.
proc outside_macros { x y } {
  lassign [outside_macro_boxes $x $y] x y
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < [ord::microns_to_dbu 5.0] } {
      continue
    }
    set rx [expr { min(max($x, [$box xMin]), [$box xMax]) }]
    set ry [expr { min(max($y, [$box yMin]), [$box yMax]) }]
    set distance [expr { abs($rx - $x) + abs($ry - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set point [list $rx $ry]
    }
  }
  return $point
}

proc outside_macro_boxes { x y } {
  set margin [ord::microns_to_dbu 2.5]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
        [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc split_tree_net { driver } {
  set block [ord::get_db_block]
  set master [[$driver getMaster] getName]
  set net [[$driver findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]] getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] == 0 } {
    return 0
  }
  if { [llength $loads] == 1 } {
    lassign [box_centre $driver] dx dy
    lassign [box_centre [lindex $loads 0]] lx ly
    set groups [list [list $loads [expr { ($dx + $lx) / 2 }] [expr { ($dy + $ly) / 2 }]]]
  } else {
    set points [lmap iterm $loads { list $iterm {*}[box_centre $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index $index $points]
    set half [expr { [llength $sorted] / 2 }]
    set groups {}
    foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
      set sx 0
      set sy 0
      foreach point $part {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      lappend groups [list [lmap point $part { lindex $point 0 }] \
        [expr { $sx / [llength $part] }] [expr { $sy / [llength $part] }]]
    }
  }
  foreach group $groups {
    lassign $group members x y
    set name "clkslew_[incr ::split_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lassign [outside_macros $x $y] x y
    dict set ::split_done $name 1
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  dict set ::split_done [$driver getName] 1
  puts [format "Tree slew split: %s (%s) into %d buffers" [$driver getName] $master [llength $groups]]
  return [llength $groups]
}
set ::split_count 0
set ::split_done [dict create]

if { [info exists ::env(CLOCK_SLEW_MARGIN)] } {
  repair_tree_slew "after the tree builder"
}

# FAR SINKS
# The tree builder can leave a flop on a leaf net whose driver stands far
# off: r8 clocked u_core.u_requant.scale_q[1][57] from a leaf buffer 152 um
# west of it while the net's 11 other flops stood within 20 um, and routed,
# that clock pin slewed 142 ps at TT against the 60 ps limit. A flop further
# than CLOCK_SINK_MAX_DISTANCE from its leaf buffer moves to the nearest
# leaf buffer below the same clock gate (or clock port).
proc gate_above { net } {
  while { [$net getBTerms] eq "" } {
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr { abs($ax - $bx) + abs($ay - $by) }]]
}

set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    dict lappend leaves [gate_above [[$inst findITerm Y] getNet]] $inst
  }
}
set moved 0
dict for {gate buffers} $leaves {
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set flop [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match SDFH* [[$flop getMaster] getName]]
           || [distance $flop $buffer] <= $::env(CLOCK_SINK_MAX_DISTANCE) } {
        continue
      }
      set nearest $buffer
      foreach other $buffers {
        if { [distance $flop $other] < [distance $flop $nearest] } {
          set nearest $other
        }
      }
      if { $nearest ne $buffer } {
        puts [format "Far sink %s: %.1f um from %s, moved to %s at %.1f um" [$flop getName] \
          [distance $flop $buffer] [$buffer getName] [$nearest getName] [distance $flop $nearest]]
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr moved
      }
    }
  }
}
puts "Far sinks moved: $moved"
if { $moved > 0 } {
  estimate_parasitics -placement
}

# REGISTER TREES
# The tree builder clocks the flops that no gate reaches (synchronisers and
# the unpacker's wake flop) from a tree of their own, behind a chain of delay
# buffers matched to its estimate of the gated branches. That estimate ran
# 50 ps long, so the chain is cut back until those flops arrive with the mean
# of the gated ones, and the port budgets are taken again.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [lindex [clock_net_walk [list $net] {^(BUF|ICG)}] 0] {
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend sinks [$inst getName]/CLK
    }
  }
  return $sinks
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc trace_root { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
  }
  while { [$net getBTerms] eq "" } {
    set driver [[$net getFirstOutput] getInst]
    set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Walks up from a clock pin through the buffers that drive nothing else and
# returns the delay buffers among them, nearest first.
proc own_delay_buffers { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { [$net getBTerms] eq "" && [llength [$net getITerms]] == 2 } {
    set buffer [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      break
    }
    if { [string match delaybuf_* [$buffer getName]] } {
      lappend chain $buffer
    }
    set net [[$buffer findITerm A] getNet]
  }
  return $chain
}

# Walks up from a gate's clock pin through the plain buffers that drive
# nothing else (repeaters, not tree buffers) and returns the input pin of the
# last of them, or the gate's own pin where there is none.
proc own_repeater_head { iterm } {
  set head $iterm
  set net [$iterm getNet]
  while { [$net getBTerms] eq "" && [llength [$net getITerms]] == 2 } {
    set buffer [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]]
         || [regexp {^(clkbuf|delaybuf)_} [$buffer getName]] } {
      break
    }
    set head [$buffer findITerm A]
    set net [$head getNet]
  }
  return $head
}

# Removes as many buffers of a chain as bring the mean arrival of the pins
# down to the target.
proc trim_chain { label chain pins target } {
  if { [llength $chain] == 0 } {
    puts [format "%s: %.1f ps after its target, no delay buffer of its own" $label \
      [expr { [mean_arrival $pins] - $target }]]
    return
  }
  set first [get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]
  set last [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
  set step [expr { ($last - $first) / [llength $chain] }]
  set excess [expr { [mean_arrival $pins] - $target }]
  set cut [expr { min([llength $chain], max(0, int(round($excess / $step)))) }]
  if { $cut > 0 } {
    remove_buffers {*}[lmap buffer [lrange $chain 0 [expr { $cut - 1 }]] { $buffer getName }]
    estimate_parasitics -placement
  }
  puts [format "%s: %.1f ps after its target, %d of %d delay buffers of %.1f ps removed, now %.1f ps" \
    $label $excess $cut [llength $chain] $step [expr { [mean_arrival $pins] - $target }]]
}

# Tries each tree net driven within SRAM_GATE_MAX_DISTANCE of the gate that
# no other clock gate stops (a net behind one would gate the SRAM's clock
# twice) and that is early enough to help, and keeps the one that brings the
# SRAM nearest its target with the gate's clock input under
# SRAM_GATE_MAX_SLEW (estimated at SS).
proc rehang_gate { label gate macros target } {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set clock_input [get_pins [$gate getName]/CLK]
  set original [$clock_pin getNet]
  set source [gate_above $original]
  set best $original
  set lateness [expr { [mean_arrival $macros] - $target }]
  set best_error [expr { abs($lateness) }]
  set latest [expr { [get_property $clock_input arrival_max_rise] - $lateness + 10.0 }]
  set tried 0
  foreach driver [$block getInsts] {
    if { ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]
         || [distance $driver $gate] > $::env(SRAM_GATE_MAX_DISTANCE) } {
      continue
    }
    set net [[$driver findITerm Y] getNet]
    if { $net eq "NULL" || $net eq $original || [gate_above $net] ne $source
         || [get_property [get_pins [$driver getName]/Y] arrival_max_rise] > $latest } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set slew [get_property $clock_input slew_max]
    set error [expr { abs([mean_arrival $macros] - $target) }]
    incr tried
    if { $slew <= $::env(SRAM_GATE_MAX_SLEW) && $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  if { $best eq $original } {
    estimate_parasitics -placement
    puts [format "%s: none of %d tree nets within %s um suits its gate better; %.1f ps after its target" \
      $label $tried $::env(SRAM_GATE_MAX_DISTANCE) [expr { [mean_arrival $macros] - $target }]]
    return
  }
  # The repeaters left driving nothing are removed, up to the tree.
  set removed {}
  set net $original
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[$net getFirstOutput] getInst]
    if { [regexp {^(clkbuf|delaybuf)_} [$driver getName]]
         || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set input [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  estimate_parasitics -placement
  puts [format "%s: gate hung on %s (%d tree nets tried), %.1f ps after its target, clock input slew %.1f ps; removed %s" \
    $label [$best getName] $tried [expr { [mean_arrival $macros] - $target }] \
    [get_property $clock_input slew_max] [expr { [llength $removed] ? [join $removed ", "] : "nothing" }]]
}

# DELAY CHAIN HELPERS (for the DELAY CHAINS step at the end of the clock
# adjustments)
# A chain's stages are delay buffers in series, each the only delay buffer
# that the one before drives; a stage's taps are the other pins it drives.
proc chain_loads { buffer } {
  return [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : [continue] }
  }]
}

proc chain_next { buffer } {
  set next [lmap iterm [chain_loads $buffer] {
    expr { [string match delaybuf_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue] }
  }]
  return [expr { [llength $next] == 1 ? [lindex $next 0] : "" }]
}

proc chain_taps { buffer } {
  set next [chain_next $buffer]
  return [lmap iterm [chain_loads $buffer] {
    expr { [$iterm getInst] eq $next ? [continue] : [iterm_name $iterm] }
  }]
}

proc worst_load_slew { buffer } {
  set worst 0.0
  foreach iterm [chain_loads $buffer] {
    set worst [expr { max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max]) }]
  }
  return $worst
}

proc chain_swap { buffer rank } {
  $buffer swapMaster [[ord::get_db] findMaster [lindex $::env(DELAY_CHAIN_CELLS) $rank]]
}

proc cell_rank { buffer } {
  return [lsearch -exact $::env(DELAY_CHAIN_CELLS) [[$buffer getMaster] getName]]
}

# A segment's lateness: the delay from the pin that drives its chain to its
# taps, against that delay before the rebuild. A change of load on the tree
# net above moves the whole tree, so it is not counted.
proc segment_error { taps targets reference } {
  set before [expr { [tcl::mathop::+ {*}[lmap pin $taps { dict get $targets $pin }]] / [llength $taps] }]
  if { [lindex $reference 0] ne "" } {
    set before [expr { $before - [lindex $reference 1] }]
    set now [expr { [mean_arrival $taps] - [get_property [get_pins [lindex $reference 0]] arrival_max_rise] }]
  } else {
    set now [mean_arrival $taps]
  }
  return [expr { $now - $before }]
}

proc insert_stage { segment } {
  set first [lindex $segment 0]
  lassign [$first getLocation] x y
  set name delaybuf_chain_$::chain_added
  insert_buffer -buffer_cell [lindex $::env(DELAY_CHAIN_CELLS) 0] \
    -load_pins [get_pins [$first getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name delaynet_chain_$::chain_added
  incr ::chain_added
  return [linsert $segment 0 [[[[$first findITerm A] getNet] getFirstOutput] getInst]]
}

proc rebuild_delay_chains { } {
  set block [ord::get_db_block]
  set tolerance $::env(DELAY_CHAIN_TOLERANCE)
  set strongest [expr { [llength $::env(DELAY_CHAIN_CELLS)] - 1 }]
  set ::chain_added 0
  set removed 0
  # Heads: delay buffers not driven by a stage of the same chain.
  set heads {}
  set before [dict create]
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    dict incr before [[$inst getMaster] getName]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]
         && [chain_next [$driver getInst]] eq $inst } {
      continue
    }
    lappend heads [list [get_property [get_pins [$inst getName]/A] arrival_max_rise] $inst]
  }
  # Every tap keeps the delay that it has now from its chain's driver.
  set targets [dict create]
  set chains {}
  foreach head [lsort -real -index 0 $heads] {
    set head [lindex $head 1]
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      set reference [list "" 0.0]
    } else {
      set pin [iterm_name $driver]
      set reference [list $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
    set stages {}
    for { set stage $head } { $stage ne "" } { set stage [chain_next $stage] } {
      lappend stages $stage
      foreach pin [chain_taps $stage] {
        dict set targets $pin [get_property [get_pins $pin] arrival_max_rise]
      }
    }
    lappend chains [list $stages $reference]
  }
  foreach chain $chains {
    lassign $chain stages reference
    set label [[lindex $stages 0] getName]
    set segment {}
    foreach stage $stages {
      lappend segment $stage
      set taps [chain_taps $stage]
      if { [llength $taps] == 0 } {
        continue
      }
      # The weakest cells whose loads slew under the limit.
      foreach buffer $segment {
        chain_swap $buffer 0
      }
      estimate_parasitics -placement
      foreach buffer $segment {
        while { [worst_load_slew $buffer] > $::env(DELAY_CHAIN_MAX_SLEW) && [cell_rank $buffer] < $strongest } {
          chain_swap $buffer [expr { [cell_rank $buffer] + 1 }]
          estimate_parasitics -placement
        }
      }
      # Whole weak stages in or out while that brings the segment nearer its
      # delay before.
      set error [segment_error $taps $targets $reference]
      while { $error < -$tolerance } {
        set segment [insert_stage $segment]
        estimate_parasitics -placement
        set trial [segment_error $taps $targets $reference]
        if { abs($trial) >= abs($error) } {
          remove_buffers [[lindex $segment 0] getName]
          incr ::chain_added -1
          set segment [lrange $segment 1 end]
          estimate_parasitics -placement
          break
        }
        set error $trial
      }
      while { $error > $tolerance && [llength $segment] > 1 } {
        set first [lindex $segment 0]
        set width [expr { [get_property [get_pins [$first getName]/Y] arrival_max_rise]
                          - [get_property [get_pins [$first getName]/A] arrival_max_rise] }]
        if { $error - $width < -$error } {
          break
        }
        remove_buffers [$first getName]
        incr removed
        set segment [lrange $segment 1 end]
        estimate_parasitics -placement
        set error [segment_error $taps $targets $reference]
      }
      # Then one stage at a time one cell stronger (faster) where the segment
      # is late, or weaker where it is early, while that brings it nearer and
      # keeps the slew under the limit.
      set moved 1
      while { $moved && abs($error) > $tolerance } {
        set moved 0
        set step [expr { $error > 0 ? 1 : -1 }]
        foreach buffer $segment {
          set rank [cell_rank $buffer]
          set next [expr { $rank + $step }]
          if { $next < 0 || $next > $strongest } {
            continue
          }
          chain_swap $buffer $next
          estimate_parasitics -placement
          set trial [segment_error $taps $targets $reference]
          if { abs($trial) < abs($error) && [worst_load_slew $buffer] <= $::env(DELAY_CHAIN_MAX_SLEW) } {
            set error $trial
            set moved 1
            break
          }
          chain_swap $buffer $rank
          estimate_parasitics -placement
        }
      }
      puts [format "Delay chain %s: %d stages (%s) to %d pins, %+.1f ps against their delay before, slew %.1f ps" \
        $label [llength $segment] [join [lmap buffer $segment { regsub {_ASAP7_75t_.*} [[$buffer getMaster] getName] {} }] " "] \
        [llength $taps] $error [worst_load_slew [lindex $segment end]]]
      set segment {}
    }
    # Stages left driving nothing once their gates were hung elsewhere
    # (release 1.2's first tree, behind delaybuf_9_clk) are removed.
    if { [llength $segment] } {
      set names [lmap buffer $segment { $buffer getName }]
      foreach buffer [lreverse $segment] {
        set output [[$buffer findITerm Y] getNet]
        if { $output ne "NULL" && [llength [chain_loads $buffer]] } {
          error "delay chain $label ends on a stage that drives no pin"
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        if { $output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
          odb::dbNet_destroy $output
        }
        incr removed
      }
      estimate_parasitics -placement
      puts "Delay chain $label: [llength $names] stages that drove no pin removed ([join $names {, }])"
    }
  }
  set after [dict create]
  foreach inst [$block getInsts] {
    if { [string match delaybuf_* [$inst getName]] } {
      dict incr after [[$inst getMaster] getName]
    }
  }
  puts "Delay chains: [llength $chains] chains; stages before: $before; after: $after; $::chain_added added, $removed removed"
}

# The hook's caller reports only an error's message, so the adjustments
# below print their stack when one fails.
if { [catch {
set block [ord::get_db_block]
foreach top [$block getInsts] {
  if { ![string match clkbuf_regs_* [$top getName]] } {
    continue
  }
  set net [[$top findITerm Y] getNet]
  set upstream [[$top findITerm A] getNet]
  set chain {}
  set below_gate 0
  while { [$upstream getBTerms] eq "" } {
    set buffer [[$upstream getFirstOutput] getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      set below_gate 1
      break
    }
    if { [string match delaybuf_* [$buffer getName]] } {
      lappend chain $buffer
    }
    set upstream [[$buffer findITerm A] getNet]
  }
  # The tree builder also gives a gate's own net a register tree where that
  # net has both kinds of sink (with clock gates by enable); only the trees
  # of the clock ports are trimmed here.
  if { $below_gate } {
    puts "[$top getName]: a register tree below [$buffer getName], left as built"
    continue
  }
  set free [clock_sinks $net]
  set free_names [dict create {*}[concat {*}[lmap pin $free { list $pin 1 }]]]
  set gated [lmap pin [clock_sinks $upstream] { expr { [dict exists $free_names $pin] ? [continue] : $pin } }]
  set target [mean_arrival $gated]
  set root [[lindex [$upstream getBTerms] 0] getName]
  trim_chain "Register tree of $root" $chain $free $target

  # SRAM CLOCKS
  # The macro tree delays each SRAM's gate to the latency that it expects of
  # a gated branch, which the SRAM's single pin does not have. The SRAMs are
  # set a little ahead of the registers, because their inputs need 50 ps of
  # hold and their read paths are the longer ones.
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if { $output eq "NULL" } {
      error "[$gate getName]/GCLK is on no net"
    }
    # Through the buffers that the tree slew step put between gate and SRAM
    set macros [lmap iterm [lindex [clock_net_walk [list $output] {^BUF}] 0] {
      expr { [[[$iterm getInst] getMaster] isBlock] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue] }
    }]
    if { [llength $macros] == 0 || [trace_root [$gate findITerm CLK]] ne $root } {
      continue
    }
    set label "SRAM clock [lindex $macros 0]"
    set lead_target [expr { $target - $::env(SRAM_CLOCK_LEAD) }]
    trim_chain $label [own_delay_buffers [$gate findITerm CLK]] $macros $lead_target

    # A gate still late is hung one buffer higher on the tree, unless the
    # net above is so long that the gate's clock input would slew past
    # SRAM_GATE_MAX_SLEW (estimated at SS): r8 hung u_gru's gate on a leaf
    # net whose driver stood 118 um away, and once routed its clock input
    # slewed 338 ps against the 320 ps limit and the SRAM was clocked 84 ps
    # after the flops that drive it (FF).
    #
    # Where the gate's clock comes through repeaters of its own, the first of
    # them is hung higher instead, so that the long wire keeps its drivers:
    # u_gru's gate stands 170 um from the tree buffer that clocks it, behind
    # two repeaters, and hung directly on the tree its clock input slewed
    # 233 ps (estimated, r10).
    set clock_pin [own_repeater_head [$gate findITerm CLK]]
    set clock_name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
    set clock_input [get_pins $clock_name]
    while { [mean_arrival $macros] - $lead_target > 15.0 } {
      set output [[$clock_pin getNet] getFirstOutput]
      if { $output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]] } {
        break
      }
      set driver [$output getInst]
      set before [mean_arrival $macros]
      set lower [$clock_pin getNet]
      set higher [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $higher
      estimate_parasitics -placement
      set slew [get_property $clock_input slew_max]
      if { $slew > $::env(SRAM_GATE_MAX_SLEW) } {
        $clock_pin disconnect
        $clock_pin connect $lower
        estimate_parasitics -placement
        puts [format "%s: %s not moved ahead of %s, its input would slew %.1f ps; %.1f ps after its target" \
          $label $clock_name [$driver getName] $slew [expr { [mean_arrival $macros] - $lead_target }]]
        break
      }
      puts [format "%s: %s moved ahead of %s, %.1f ps to %.1f ps after its target, input slew %.1f ps" \
        $label $clock_name [$driver getName] [expr { $before - $lead_target }] \
        [expr { [mean_arrival $macros] - $lead_target }] $slew]
    }

    # A gate still late is hung on the tree net near it whose arrival suits
    # it best, and repeaters left driving nothing go. Kept 19.8 ps late in
    # r10, u_gru's SRAM read paths missed setup by 27 ps at global route; on
    # the same placement u_map0's gate, which the net above would have
    # slewed 89 ps, came to -0.2 ps on clknet_leaf_0_clk this way.
    if { [mean_arrival $macros] - $lead_target > 15.0 } {
      rehang_gate $label $gate $macros $lead_target
    }
  }
}

  # DELAY CHAINS
  # The tree builder delays branches with chains of its root buffer, which
  # toggle with the clock: release 1.1's second run kept 26 BUFx24 of them,
  # 0.35 mW of its 20.41 mW of standard cells at TT. Where DELAY_CHAIN_CELLS
  # is set (weakest first), each chain is rebuilt from those cells, segment
  # by segment (a segment ends on a stage that clocks a pin other than the
  # next stage), keeping the delay that the segment's pins had from the pin
  # driving the chain: each stage takes the weakest cell that keeps the slew
  # at the pins it drives under DELAY_CHAIN_MAX_SLEW, weak stages go in or
  # out while that brings the segment nearer its old delay, and then one
  # stage at a time takes the next stronger or weaker cell while that brings
  # it nearer, until it is within DELAY_CHAIN_TOLERANCE (estimates at SS on
  # placement parasitics).
  if { [info exists ::env(DELAY_CHAIN_CELLS)] && [llength $::env(DELAY_CHAIN_CELLS)] } {
    rebuild_delay_chains
  }
} message] } {
  puts $::errorInfo
  error "clock adjustments: $message"
}
read_sdc $::env(FLOW_SDC)
# LATE PORT REGISTERS
# The sign-off clock check holds every port register within 50 ps of its
# clock's flop mean at SS. A leaf buffer far from its gate is reached through
# a row of repeaters of about 20 ps each, so the port registers on such a
# leaf can arrive late. Where the port registers of a leaf arrive more than
# PORT_REGISTER_MAX_LATE ps after the mean (placement estimate, SS), the
# leaf buffer's input is moved ahead of the repeater that drives it alone,
# and that repeater goes, as long as every load of the net above stays under
# the tree's slew target (CLOCK_SLEW_MARGIN percent under the limit).
proc late_port_registers { } {
  set block [ord::get_db_block]
  set registers [scan_port_registers]
  set target [expr { $::clock_max_transition * (1.0 - $::env(CLOCK_SLEW_MARGIN) / 100.0) }]
  set limit $::env(PORT_REGISTER_MAX_LATE)
  set removed 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set root [[$block findBTerm [get_full_name $source]] getNet]
      set flops [clock_sinks $root]
      if { [llength $flops] == 0 } {
        continue
      }
      set mean [mean_arrival $flops]
      set leaves [dict create]
      foreach pin $flops {
        set inst [$block findInst [string range $pin 0 end-4]]
        if { $inst eq "NULL" } {
          error "late port registers: no instance for $pin"
        }
        if { [dict exists $registers $inst]
             && [get_property [get_pins $pin] arrival_max_rise] - $mean > $limit } {
          dict lappend leaves [[$inst findITerm CLK] getNet] $pin
        }
      }
      dict for {net pins} $leaves {
        set driver [[$net getFirstOutput] getInst]
        if { ![string match BUF* [[$driver getMaster] getName]] } {
          puts [format "Late port registers on %s: %.1f ps after the mean of %s, driven by a gate"             [$net getName] [expr { [mean_arrival $pins] - $mean }] [get_full_name $clock]]
          continue
        }
        set head [$driver findITerm A]
        set head_pin [get_pins [iterm_name $head]]
        set cut {}
        while { [mean_arrival $pins] - $mean > $limit } {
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
          estimate_parasitics -placement
          set worst 0.0
          foreach iterm [$higher getITerms] {
            if { [$iterm isInputSignal] } {
              set worst [expr { max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max]) }]
            }
          }
          if { $worst > $target } {
            $head disconnect
            $head connect $lower
            estimate_parasitics -placement
            break
          }
          lappend cut "[$repeater getName] ([format %.1f $worst] ps above)"
          odb::dbInst_destroy $repeater
          odb::dbNet_destroy $lower
          estimate_parasitics -placement
          incr removed
        }
        puts [format "Late port registers on %s (%d of them): %.1f ps after the mean of %s; repeaters removed: %s" \
          [$net getName] [llength $pins] [expr { [mean_arrival $pins] - $mean }] [get_full_name $clock] \
          [expr { [llength $cut] ? [join $cut ", "] : "none" }]]
      }
    }
  }
  puts "Late port registers: $removed repeaters removed"
}

if { [info exists ::env(PORT_REGISTER_MAX_LATE)] } {
  source $::scan_order_script
  if { [catch { late_port_registers } message] } {
    puts $::errorInfo
    error "late port registers: $message"
  }
}
if { [info exists ::env(CLOCK_SLEW_MARGIN)] } {
  repair_tree_slew "after the adjustments"
}

# SCAN ORDER
# Where SCAN_ORDER_AFTER_TREE is 1, the chains are put in order of clock
# arrival now that the tree stands (flow/scan_order.tcl).
if { [info exists ::env(SCAN_ORDER_AFTER_TREE)] && $::env(SCAN_ORDER_AFTER_TREE) } {
  source $::scan_order_script
  if { [catch { scan_order } message] } {
    puts $::errorInfo
    error "scan order: $message"
  }
  estimate_parasitics -placement
}

# REPAIR
# The legalizer may move a cell as far as at placement (TREE_MAX_DISPLACEMENT):
# hold repair behind a tree built to the clock transition limit adds over
# 1,500 buffers, and some find no site within the default distance.
repair_timing_helper
detailed_placement -max_displacement $::env(TREE_MAX_DISPLACEMENT)
