source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]

# LAYER ADJUSTMENTS
# Global route at r5 filled M2 to 41% and M3 to 44% of their tracks and M7 to
# 13%, and detailed routing then spent most of its passes on M2 and M3 pin
# access. Fewer tracks are offered low down, so that long nets climb. At 0.50
# on M2 and 0.40 on M3, r7's global route was still removing overflow after
# 23 extra passes, so these are between that and the stock 0.25.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Clock nets stay on M4 and M5.
set_routing_layers -clock M4-M5

# TRUNK AND BRANCH SPACING
# Where CLOCK_NDR is 1, every tree net that drives only tree cells gets the
# double-spacing rule that the tree builder gives its root nets, so that its
# neighbours couple less to it. Leaf nets keep the default rule, since their
# flops' pins sit on M1 in crowded rows.
if { [info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) } {
  set block [ord::get_db_block]
  set rule ""
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      set rule [[$net getNonDefaultRule] getName]
      break
    }
  }
  if { $rule eq "" } {
    error "no non-default rule from the tree builder"
  }
  set roots {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk pclk} } {
      lappend roots [$bterm getNet]
    }
  }
  set assigned 0
  foreach inst [lindex [clock_net_walk $roots {^(BUF|ICG)}] 1] {
    set master [[$inst getMaster] getName]
    set net [[$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]] getNet]
    if { $net eq "NULL" || [$net getNonDefaultRule] ne "NULL" } {
      continue
    }
    set branch 1
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        set branch 0
        break
      }
    }
    if { $branch } {
      assign_ndr -ndr $rule -net [$net getName]
      incr assigned
    }
  }
  puts "Clock wiring: $rule on $assigned trunk and branch nets"
}

# REPAIR MARGINS
# The last repair before detailed routing sees estimated wires, and r1 and r5
# read 36 and 33 ps worse once routed and extracted. Setup is repaired here
# with that margin, and slew and capacitance with a fifth in hand.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)

# PORT BUFFERS
# The buffer that alone drives an output port stands next to the port's pin,
# so that the wire between the block's last cell and its pin is short. r1 and
# r8 had res_tdata[25] to res_tdata[31]'s buffers 50 to 61 um south of their
# pins, and the block's timing models, which leave that wire's resistance
# against the outside load out, were then early by up to 8.3 ps.
proc ::place_port_buffers { distance } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 1 } {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if { ![$master isCore] || ![string match "BUF*" [$master getName]] } {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($px - $cx) + abs($py - $cy) <= [ord::microns_to_dbu $distance] } {
      continue
    }
    # Just inside the core at the pin; the legalizer below finds the site.
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr { min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    $inst setLocation $x $y
    lappend moved [$inst getName]
  }
  puts "Port buffers moved next to their pins: [llength $moved]"
  if { [llength $moved] > 0 } {
    detailed_placement
  }
}
place_port_buffers $::env(PORT_BUFFER_DISTANCE)

# LONG NETS
# Extracted after detailed routing, r5's 34 slew misses were all on nets of
# cells 114 to 136 um apart (HPWL), mostly two-pin nets between the
# placement's buffers: routed, they were about 1.5 times as long as their
# HPWL with a third of the length on M2 and M3, so their resistance came to
# twice the global route's estimate. The repair at global route therefore
# splits every net driven by a standard cell that is longer than
# GRT_MAX_WIRE_LENGTH. Nets driven by the SRAMs keep their length: their
# slews passed, and a buffer there would add its delay to the read paths.
proc ::repair_design_helper { } {
  puts "Perform buffer insertion and gate resizing (long nets split at $::env(GRT_MAX_WIRE_LENGTH) um)..."
  repair_slew_rounds
}

# SLEW AFTER LEGALIZATION
# Buffers on nets across the 84 um SRAM band land over the macros, and the
# legalizer must be allowed to lift them clear, as at placement (the stage's
# own legalization allows 27 um). r9's repair put wire17167 on such a net;
# lifted into the channel between u_wmem2 and u_wmem3 it was left 71 um from
# its driver, a BUFx3, and slewed 362 ps at global route and 339 ps once
# routed (limit 320 ps), since nothing repaired slew after the legalization.
# Each round now routes the moved nets again, counts the slew and
# capacitance misses, and repairs once more while any remain, up to
# GRT_REPAIR_ROUNDS rounds.
proc ::repair_slew_rounds { { check_first 0 } } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach net [get_nets -quiet -of_objects $outputs] {
      lappend held $net
    }
  }
  puts "Nets driven by the SRAMs, held: [llength $held]"
  set_dont_touch $held
  if { $check_first } {
    log_cmd estimate_parasitics -global_routing
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "Before repair: $slews slew and $caps capacitance misses"
    if { $slews + $caps == 0 } {
      unset_dont_touch $held
      return
    }
  }
  for { set round 1 } { $round <= $::env(GRT_REPAIR_ROUNDS) } { incr round } {
    log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
      -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
    log_cmd global_route -start_incremental
    log_cmd detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT)
    log_cmd global_route -end_incremental
    log_cmd estimate_parasitics -global_routing
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "Repair round $round: $slews slew and $caps capacitance misses after legalization"
    if { $slews + $caps == 0 } {
      break
    }
  }
  if { $slews + $caps > 0 } {
    report_check_types -max_slew -max_capacitance -violators
  }
  unset_dont_touch $held
}

# USEFUL SKEW
# A clock gate's flops whose incoming paths miss setup at global route, while
# the paths they launch have room, are clocked later: delay buffers of the
# tree's own kind go in front of the gate. r11's global route missed by
# 48.4 ps from u_gru's logic at x = 247 um to next_hidden_q, whose 225 flops
# the placer set at x = 67 um behind a clone of the GRU's gate; the paths
# those flops launch had 361 ps of slack (placement parasitics on r11's
# global-route database). Each gate is delayed by whole buffers, enough to
# bring its worst incoming path to SKEW_TARGET while every path it launches
# keeps SKEW_START_MARGIN, and by SKEW_MAX_BUFFERS at most; timing repair,
# hold included, follows.
proc ::gate_flops { gate } {
  set flops {}
  foreach iterm [lindex [clock_net_walk [list [[$gate findITerm GCLK] getNet]] {^BUF}] 0] {
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

# Flop names from the database keep their escaped brackets, which each
# get_pins call reads as one pattern.
proc ::worst_slack { flops pin } {
  set worst 1e30
  foreach flop $flops {
    set worst [expr { min($worst, [get_property [get_pins $flop/$pin] slack_max]) }]
  }
  return $worst
}

proc ::delay_late_gates { } {
  set block [ord::get_db_block]
  set step $::env(SKEW_STEP)
  set plan {}
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set flops [gate_flops $gate]
    if { [llength $flops] == 0 } {
      continue
    }
    set ends [worst_slack $flops D]
    set starts [worst_slack $flops QN]
    if { $ends >= 0 } {
      continue
    }
    set wanted [expr { $::env(SKEW_TARGET) - $ends }]
    set room [expr { $starts - $::env(SKEW_START_MARGIN) }]
    set count [expr { min($::env(SKEW_MAX_BUFFERS), int(floor(min($wanted + $step / 2.0, $room) / $step))) }]
    puts [format "Useful skew: %s, %d flops, incoming %.1f ps, launched %.1f ps: %d delay buffers" \
      [$gate getName] [llength $flops] $ends $starts [expr { max($count, 0) }]]
    if { $count > 0 } {
      lappend plan $gate $count $flops
    }
  }
  if { [llength $plan] == 0 } {
    return
  }
  log_cmd global_route -start_incremental
  foreach {gate count flops} $plan {
    lassign [$gate getLocation] x y
    for { set k 0 } { $k < $count } { incr k } {
      insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name skewbuf_${k}_[$gate getName] -net_name skewnet_${k}_[$gate getName]
    }
  }
  global_connect
  log_cmd detailed_placement -max_displacement $::env(GRT_MAX_DISPLACEMENT)
  log_cmd global_route -end_incremental
  log_cmd estimate_parasitics -global_routing
  foreach {gate count flops} $plan {
    puts [format "Useful skew: %s now at %.1f ps, incoming %.1f ps, launched %.1f ps" [$gate getName] \
      [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] \
      [worst_slack $flops D] \
      [worst_slack $flops QN]]
  }
}

# Timing repair resizes and moves cells too, so the slew rounds follow it.
if { [info procs ::orfs_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}
#
# After timing repair a round runs only where a miss is left at the limit:
# in r12 the round after timing repair found none, yet its repair (a fifth
# of margin, long nets split) put 51 buffers on 48 nets, and setup fell from
# +2.8 ps at the end of timing repair to -15.4 ps (u_regs.access_rdata[16]
# through the new wire18451).
proc ::repair_timing_helper { args } {
  delay_late_gates
  ::orfs_repair_timing_helper {*}$args
  repair_slew_rounds 1
}
