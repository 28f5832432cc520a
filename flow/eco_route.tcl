# Buffered step of the ECO stage, between two Vt-swap steps of flow/eco.tcl.
# It reads the database of a swap step with that step's extraction
# (ECO_ROUTE_INPUT, by default 5_4_eco_swap: .odb, .sdc and .spef) and the
# global-route guides (ECO_ROUTE_GUIDES, by default the flow's route.guide),
# and writes ECO_ROUTE_OUTPUT.odb (by default 5_4_eco_route) with the guides
# that its own route used (ECO_ROUTE_OUTPUT.guide). A second round runs
# where the last swap step still finds a miss (mk/flow.mk, ECO).
#
# Only where a setup, hold, slew or capacitance miss is left after the swaps,
# a tree pin over the clock transition limit less ECO_CLOCK_SLEW_MARGIN
# percent (CLOCK TREE SLEW below), or a port register more than
# ECO_PORT_SKEW_LIMIT ps from its clock's mean (flow/port_skew.tcl):
# the port registers are brought toward the mean first, then
# the resizer repairs with buffers and new sizes on the extracted parasitics
# (no estimate is made, so every net that it does not change keeps its
# extracted RC), only the new and resized cells are legalized, the nets whose
# pins changed lose their wires and are routed globally from the flow's
# guides, and the block is routed in detail again from those guides.
#
# On r12's routed database (run r12e) the resizer on the extraction mended
# the one setup miss left after the swaps (-27.6 to +10.3 ps, 9 cells
# resized and pins swapped on 4) and the 14 slew misses of net11452 (2
# buffers), and changed the pins of 31 nets. The router cannot take up only
# those: its track assignment and first pass covered every net again
# (306,980 vertical wires), so this step costs a whole detailed route
# (about an hour at 14 threads on this block). A router pass from the same
# guides repeats the rest of the routing only roughly, which is why the
# swap step runs again after it.
#
# The session extracts nothing before it writes its database: an extraction
# rewrites the wires that it reads in memory (flow/eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
set input [expr { [info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "5_4_eco_swap" }]
set output [expr { [info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "5_4_eco_route" }]
set guides [expr { [info exists ::env(ECO_ROUTE_GUIDES)] ? $::env(ECO_ROUTE_GUIDES) : "route.guide" }]
load_design $input.odb $input.sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc report_state { label } {
  puts "ECO route $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  puts "ECO route $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Hold counts as a miss below ECO_HOLD_KEEP ps where that is set (else zero)
set ::hold_keep [expr { [info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : 0.0 }]

proc violations { } {
  return [expr { [sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < $::hold_keep
                 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
                 || [llength [clock_slew_over]] > 0
                 || [llength [port_skew_over [port_skew_rows [port_skew_registers]] $::env(ECO_PORT_SKEW_LIMIT)]] > 0 }]
}

# CLOCK TREE SLEW
# Every pin of the tree within the SDC's clock_max_transition, read on the
# extraction at both corners. A tree net whose loads slew past it less
# ECO_CLOCK_SLEW_MARGIN percent has its driver take the next size of its kind
# (CLOCK_BUFFER_SIZES, CLOCK_GATE_SIZES), as long as one is over; each size
# is judged on the extracted wires, which it does not change. A net whose
# driver is at the largest size stays listed.
proc clock_tree_nets { } {
  set block [ord::get_db_block]
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend roots [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set nets $roots
  foreach inst [lindex [clock_net_walk $roots {^(BUF|ICG)}] 1] {
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

proc clock_slew_over { } {
  set limit [expr { $::clock_max_transition * (1.0 - $::env(ECO_CLOCK_SLEW_MARGIN) / 100.0) }]
  set over {}
  foreach net [clock_tree_nets] {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $worst > $limit } {
      lappend over [list $net $worst]
    }
  }
  return $over
}

proc repair_clock_slew { } {
  set resized 0
  for { set pass 1 } { $pass <= 8 } { incr pass } {
    set changed 0
    foreach item [clock_slew_over] {
      lassign $item net worst
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { ![regexp {^(.*?)_(ASAP7_75t_S?L)$} [[$inst getMaster] getName] -> cell flavour] } {
        continue
      }
      set sizes [expr { [string match ICG* $cell] ? $::env(CLOCK_GATE_SIZES) : $::env(CLOCK_BUFFER_SIZES) }]
      set index [lsearch -exact $sizes $cell]
      if { $index < 0 || $index == [llength $sizes] - 1 } {
        continue
      }
      set next [lindex $sizes [expr { $index + 1 }]]
      $inst swapMaster [[ord::get_db] findMaster ${next}_$flavour]
      puts [format "ECO clock slew: %s %s to %s (%s %.1f ps)" [$inst getName] $cell $next [$net getName] $worst]
      incr changed
    }
    incr resized $changed
    if { $changed == 0 } {
      break
    }
  }
  foreach item [clock_slew_over] {
    puts [format "ECO clock slew still over: %s %.1f ps" [[lindex $item 0] getName] [lindex $item 1]]
  }
  return $resized
}


# The pins of each net, with their cells' masters, places and orientations.
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

report_state before
if { ![violations] } {
  puts "ECO route: no miss left after the swaps, database passed on unchanged"
  file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
  file copy -force $::env(RESULTS_DIR)/$guides $::env(RESULTS_DIR)/$output.guide
  exit
}

set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The flow's global route, so that the incremental route below changes only
# the guides of the nets that it takes up.
read_guides $::env(RESULTS_DIR)/$guides
remove_fillers
global_route -start_incremental

# Changed nets have no parasitics until they are routed: the resizer reads
# them from the wire load model (EST-0027), so the step is checked by the
# extraction of the swap step that follows it.
puts "ECO route: [repair_port_skew] clock tree cells added or removed for the port registers"
puts "ECO route: [repair_clock_slew] clock tree cells resized"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
if { [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
}
if { [sta::worst_slack -min] < $::hold_keep } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
report_state "after repair (resizer's view)"

# Every other cell is locked, so that only the new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set after [net_signatures $block]
set rerouted {}
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
puts "ECO route: $added cells added, $resized resized, [llength $rerouted] nets with changed pins: [lrange $rerouted 0 39]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt
write_guides $::env(RESULTS_DIR)/$output.guide
detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -output_maze $::env(RESULTS_DIR)/${output}_maze.log \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  error "ECO route: unrouted nets left"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$output.odb
