# Vt-swap step of the ECO stage (mk/flow.mk): on the routed database
# (ECO_INPUT 5_3_fillcell.odb, ECO_OUTPUT 5_4_eco_swap), and after each
# buffered step of flow/eco_route.tcl (5_4_eco_route.odb or
# 5_4_eco_route2.odb, ECO_OUTPUT 5_4_eco), whose new routes can move a path
# by several picoseconds.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set ::output $::env(ECO_OUTPUT)
# Hold is repaired up to ECO_HOLD_KEEP ps where that is set (else to zero)
set ::hold_keep [expr { [info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : 0.0 }]

proc report_state { label } {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# EXTRACTED PARASITICS
# The same extraction as sign-off, read into each corner by itself, and the
# committed constraints read after it, so that the port budgets count from
# the extracted tree.
proc extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}

# SLEW AND CAPACITANCE
# The driver of each net with a slew or capacitance miss takes its SLVT
# flavour where it has one: same outline and pins, so no wire changes, and a
# stronger output. r5's misses lay on nets about 200 um long once routed, and
# there the swap gains 10 to 16 ps of slew (BUFx3 at SS), so it clears only
# the small misses (34 to 23 on r5); the rest stay for the buffered step.
proc limit_violators { kind } {
  set file [file join $::env(REPORTS_DIR) ${::output}_${kind}.rpt]
  report_check_types -max_$kind -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^max (slew|capacitance)$} $line]
         || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
      close $channel
      error "ECO: unparsed line in $file: $line"
    }
    lappend pins $pin
  }
  close $channel
  return $pins
}

proc vt_swap { cell flavour } {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base current] || $current eq $flavour } {
    return 0
  }
  set other [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]
  if { [llength $other] == 0 } {
    return 0
  }
  replace_cell $cell [lindex $other 0]
  return 1
}

proc repair_limits { } {
  set pins [concat [limit_violators slew] [limit_violators capacitance]]
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "output" } {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    incr swapped [vt_swap [get_cells $name] SL]
  }
  puts "ECO: $swapped drivers of [llength $pins] slew or capacitance misses swapped to SLVT"
  return $swapped
}

# SETUP
# On each path under the setup margin, worst first, every LVT cell of the
# data path and the flops at both ends take their SLVT flavour, until no
# path is under the margin or a pass changes nothing. Clock gates and
# latches stay. The resizer's own Vt-swap move (repair_timing
# -sequence vt_swap) is not used: on r5's routed database it took the wires
# off the 89 nets around the 25 cells that it swapped, and without the
# flow's guides loaded it crashed.
proc repair_setup { } {
  set margin $::env(ECO_SETUP_MARGIN)
  set swapped 0
  for { set pass 1 } { $pass <= 10 } { incr pass } {
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_full_name [$end pin]]
    }
    set before $swapped
    foreach name $ends {
      set end [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if { [llength $end] == 0 || [$end slack] >= 1e-12 * $margin } {
        continue
      }
      set cells {}
      foreach pin [[$end path] pins] {
        if { [get_property $pin direction] eq "output" } {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      set capture [get_cells -quiet -of_objects [$end pin]]
      if { [llength $capture] > 0 } {
        lappend cells $capture
      }
      foreach cell $cells {
        if { [regexp {^(ICG|DHL|DLL)} [get_property [get_lib_cells -of_objects $cell] name]] } {
          continue
        }
        incr swapped [vt_swap $cell SL]
      }
    }
    puts "ECO setup pass $pass: [llength $ends] endpoints under $margin ps, [expr { $swapped - $before }] cells swapped to SLVT"
    if { $swapped == $before } {
      break
    }
  }
  return $swapped
}

# HOLD
# On each path with a hold miss, the SLVT cells whose setup slack exceeds the
# setup margin twice over take their LVT flavour, which is slower; flops and
# clock gates stay.
# Path ends are taken by name and each path is found again before its pins
# are read: after the swaps of the setup and slew steps, r12's ECO crashed
# (signal 11 in sta::Path::vertex) reading the pins of the path ends of one
# find_timing_paths call, as repair_setup already avoids.
proc hold_miss_ends { } {
  set names {}
  foreach end [find_timing_paths -path_delay min -slack_max $::hold_keep -group_path_count 1000 -endpoint_path_count 1] {
    lappend names [get_full_name [$end pin]]
  }
  return $names
}

proc hold_path { name } {
  return [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
}

proc repair_hold { } {
  set keep [expr { 2.0 * $::env(ECO_SETUP_MARGIN) }]
  set cells [dict create]
  foreach name [hold_miss_ends] {
    set end [hold_path $name]
    if { [llength $end] == 0 } {
      continue
    }
    foreach pin [[$end path] pins] {
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [regexp {^(DFF|SDF|ICG|DHL|DLL)} [get_property [get_lib_cells -of_objects $cell] name]] } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { $setup eq "INF" || $setup > $keep } {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $cells] {
    incr swapped [vt_swap [get_cells $name] L]
  }
  puts "ECO: $swapped cells on paths with a hold miss swapped to LVT"

  # At an SRAM pin the clock can move instead: the SRAM's own clock gate
  # (SRAM_CLOCK_GATE, one for each SRAM) takes its SLVT flavour, so that
  # the SRAM is clocked earlier against the flops that drive it. r8's one
  # hold miss (-1.4 ps at u_gru.u_sram/addr_in[1], FF) had an LVT data path
  # throughout and the SRAM clocked 84 ps after the launching flop.
  set gates 0
  foreach name [hold_miss_ends] {
    set end [hold_path $name]
    if { [llength $end] == 0 } {
      continue
    }
    set sram [get_cells -quiet -of_objects [$end pin]]
    if { [llength $sram] == 0 || ![[[sta::sta_to_db_inst $sram] getMaster] isBlock] } {
      continue
    }
    set clock_path [$end target_clk_path]
    if { $clock_path eq "NULL" } {
      continue
    }
    # The clock path's pin on the SRAM, and the cell that drives its net.
    set gate ""
    foreach pin [$clock_path pins] {
      if { [string first "[get_full_name $sram]/" [get_full_name $pin]] == 0 } {
        set gate_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if { [llength $gate_pin] == 1 } {
          set gate [get_cells -of_objects $gate_pin]
        }
      }
    }
    if { $gate eq "" || ![string match "ICG*" [get_property [get_lib_cells -of_objects $gate] name]] } {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == input"]
    if { [llength $loads] != 1 } {
      continue
    }
    incr gates [vt_swap $gate SL]
  }
  puts "ECO: $gates SRAM clock gates swapped to SLVT for hold at their SRAM"
  return [expr { $swapped + $gates }]
}

# LEAKAGE RECOVERY
# Where ECO_RECOVER_VT is 1, in the last swap step (ECO_LAST), SLVT cells off
# the clock network take their LVT flavour again where the worst setup path
# through them keeps ECO_RECOVER_MARGIN ps. No wire moves, so the step's own
# extraction stays true; but a swap leaves the timer without parasitics on
# the cell's nets (on release 1.0's routed database, 200 swaps there and
# back took the worst setup slack from +10.7 to -467.9 ps until the SPEF was
# read again). So the cells go in chunks of ECO_RECOVER_CHUNK, in order of
# falling slack: a chunk is swapped, the SPEF read again, each swapped cell
# whose output pin has less than the margin returns to SLVT, and the SPEF is
# read again. A cell whose loads then slew past ECO_RECOVER_MAX_SLEW returns
# too: release 1.1's recovery took the worst signal slew at FF from 263.5 to
# 295.3 ps against the 320 ps limit. Hold ends that fall under the hold
# margin take their cells back. At TT the standard cells leak 0.145 mW of release 1.0's 22.663 mW,
# but an SLVT cell also switches with more internal power: swapping 4,171
# cells one at a time saved 0.187 mW there (runs/power.rst).
proc cell_setup_slack { cell } {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? 1e9 : $worst }]
}

# The worst slew at the pins of the nets that a cell drives
proc cell_load_slew { cell } {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if { $slew ne "INF" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

proc reload_parasitics { } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${::output}_input.spef
  }
}

# The cells of the clock network, walked from each clock port through
# buffers, inverters and clock gates to the sinks, as names without escapes.
# The tree's own names do not cover it: release 1.1's second run took the
# repair buffers that the placement and the global route had put on the
# clock net of u_gru's SRAM gate (max_length14343, wire14341) back to LVT,
# which clocked that SRAM later and left hold at -0.9 ps at its addr_in[0]
# (FF) where the routed database had read +2.4 ps.
proc clock_network_cells { } {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        error "ECO: clock [get_name $clock] has no port net for [get_full_name $source]"
      }
      lappend nets [$bterm getNet]
    }
  }
  set cells [dict create]
  foreach inst [lindex [clock_net_walk $nets {^(BUF|INV|HB|CKINV|ICG)}] 1] {
    dict set cells [string map {\\ {}} [$inst getName]] 1
  }
  return $cells
}

proc recover_leakage { } {
  set margin $::env(ECO_RECOVER_MARGIN)
  set clock_cells [clock_network_cells]
  puts "ECO leakage recovery: [dict size $clock_cells] clock network cells left as they are"
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if { ![string match *_ASAP7_75t_SL $master] || [regexp {^(ICG|DHL|DLL|FILLER|DECAP|TAPCELL)} $master]
         || [regexp {^(clkbuf_|clkload|delaybuf_|skew)} [get_full_name $cell]]
         || [dict exists $clock_cells [string map {\\ {}} [get_full_name $cell]]] } {
      continue
    }
    set slack [cell_setup_slack $cell]
    if { $slack >= $margin } {
      lappend candidates [list $slack $cell]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set hold_floor [expr { min([sta::worst_slack -min], $::hold_keep) }]
  set size $::env(ECO_RECOVER_CHUNK)
  set kept 0
  set undone 0
  for { set first 0 } { $first < [llength $candidates] } { incr first $size } {
    set swapped {}
    foreach item [lrange $candidates $first [expr { $first + $size - 1 }]] {
      if { [vt_swap [lindex $item 1] L] } {
        lappend swapped [lindex $item 1]
      }
    }
    reload_parasitics
    set back 0
    foreach cell $swapped {
      if { [cell_setup_slack $cell] < $margin
           || ([info exists ::env(ECO_RECOVER_MAX_SLEW)] && [cell_load_slew $cell] > $::env(ECO_RECOVER_MAX_SLEW)) } {
        vt_swap $cell SL
        incr back
      } else {
        dict set ::recovered [get_full_name $cell] 1
        incr kept
      }
    }
    if { $back > 0 } {
      reload_parasitics
    }
    incr undone $back
    puts [format "ECO leakage recovery, chunk from %d: %d swapped, %d returned; worst setup slack %.1f ps" \
      $first [llength $swapped] $back [sta::worst_slack -max]]
  }

  set restored 0
  if { [sta::worst_slack -min] < $hold_floor } {
    foreach name [hold_miss_ends] {
      set end [hold_path $name]
      if { [llength $end] == 0 || [$end slack] >= 1e-12 * $hold_floor } {
        continue
      }
      # A cell is named by its output pin on the path: an input port among
      # the path's pins names every cell on its net (two on release 1.1's
      # first run, which stopped there).
      foreach pin [[$end path] pins] {
        if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if { [dict exists $::recovered [get_full_name $cell]] } {
          incr restored [vt_swap $cell SL]
        }
      }
    }
    if { $restored > 0 } {
      reload_parasitics
    }
  }
  puts "ECO leakage recovery: [llength $candidates] SLVT cells with $margin ps of setup slack, $kept back to LVT, $undone returned to SLVT (setup or slew), $restored restored for hold"
  return $kept
}

# VT SWAPS, ROUND BY ROUND
# A swap between the LVT and SLVT flavour of a cell keeps its outline and
# pins, so the routed wires stay as they are. Each round extracts again, since
# r5's figures moved by up to 4 ps between the repair's own view after the
# swaps and a new extraction (hold +2.1 to -0.3 ps).
extract ${::output}_input
report_state before
set ::recovered [dict create]
if { [info exists ::env(ECO_RECOVER_VT)] && $::env(ECO_RECOVER_VT) && [info exists ::env(ECO_LAST)] } {
  recover_leakage
  report_state "after leakage recovery"
}

proc masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  set before [masters $block]
  if { [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN) } {
    repair_setup
  }
  if { [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 } {
    repair_limits
  }
  if { [sta::worst_slack -min] < $::hold_keep } {
    repair_hold
  }
  set changed 0
  dict for {name master} [masters $block] {
    if { [dict get $before $name] ne $master } {
      incr changed
    }
  }
  puts "ECO round $round: $changed cells swapped"
  if { $changed == 0 } {
    break
  }
  extract ${::output}_round$round
  report_state "after round $round"
}

proc violations { } {
  return [expr { [sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0
                 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 }]
}

if { [violations] } {
  puts "ECO: misses left after Vt swaps, no routing changed"
} else {
  puts "ECO: no miss left after Vt swaps, no routing changed"
}

# RESULT
# Every net with two or more pins keeps a routed wire.
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
       && [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  error "ECO: [llength $unrouted] nets without a routed wire, first [lrange $unrouted 0 4]"
}
# The database is written from a fresh copy of the routed one, with only
# the swaps applied: extraction rewrites the wires that it reads in memory
# (r8's database written after it had extra shapes on most nets, and the
# sign-off command then found 15,310 M2 minimum-area and 27,144 V1
# enclosure markers that the router's own check had not).
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set routed_block [[$routed getChip] getBlock]
set applied 0
foreach inst [$block getInsts] {
  set copy [$routed_block findInst [$inst getName]]
  if { $copy eq "NULL" } {
    error "ECO: [$inst getName] is not in the routed database"
  }
  set master [[$inst getMaster] getName]
  if { [[$copy getMaster] getName] ne $master } {
    set new [$routed findMaster $master]
    if { $new eq "NULL" } {
      error "ECO: no master $master in the routed database"
    }
    if { ![$copy swapMaster $new] } {
      error "ECO: $master does not fit [$inst getName]"
    }
    incr applied
  }
}
if { [llength [$routed_block getInsts]] != [llength [$block getInsts]] } {
  error "ECO: instance count changed in the Vt-swap step"
}
puts "ECO: $applied swaps applied to a fresh copy of the routed database"
odb::write_db $routed $::env(RESULTS_DIR)/$::output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::output.sdc
extract $::output
report_state after

# A miss left on the written database's extraction is marked in
# OUTPUT.misses, from which the stage's recipe decides on a second buffered
# round.
# A port register more than ECO_PORT_SKEW_MISS ps from its clock's mean
# (flow/port_skew.tcl) counts as a miss too.
file delete $::env(RESULTS_DIR)/${::output}.misses
set skew_misses [port_skew_misses]
if { [violations] || $skew_misses > 0 } {
  set channel [open $::env(RESULTS_DIR)/${::output}.misses w]
  puts $channel "setup [sta::worst_slack -max] hold [sta::worst_slack -min] slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] port-skew $skew_misses"
  close $channel
  puts "ECO: misses left on $::output, marked in $::output.misses"
}
