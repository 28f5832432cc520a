global core reach bucket keepouts columns rows step_x step_y cells held held_nets
set held {}
set held_nets {}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ::spare_unit { name } {
  set parts [split [string map {\\ {}} $name] .]
  if { [lindex $parts 0] eq "u_core" } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc ::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# PLACED LOGIC
# Cells, flops and the clock net of each unit's flops, from global placement.
set cells {}
set flops {}
set unit_clocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  lassign [center $inst] x y
  lappend cells [list $x $y [expr { [$master getWidth] * [$master getHeight] }] $inst]
  if { [string match SDFH* [$master getName]] } {
    set clock [[$inst findITerm CLK] getNet]
    set unit [spare_unit [$inst getName]]
    lappend flops [list $x $y $unit $clock]
    dict incr unit_clocks "$unit [$clock getName]"
  }
}

# Each unit's main clock is the gated clock that most of its flops use.
set main_clock [dict create]
set best [dict create]
dict for {key count} $unit_clocks {
  lassign $key unit clock
  if { ![dict exists $best $unit] || $count > [dict get $best $unit] } {
    dict set best $unit $count
    dict set main_clock $unit [$block findNet $clock]
  }
}

# KEEP-OUTS
# Macros with SPARE_MACRO_CLEARANCE, and slice registers (placed FIRM by
# flow/slices.tcl) with SPARE_SLICE_CLEARANCE around them, in 5 um buckets.
set bucket [expr { 5 * $dbu }]
set clearance [expr { round($::env(SPARE_SLICE_CLEARANCE) * $dbu) }]
set halo [expr { round($::env(SPARE_MACRO_CLEARANCE) * $dbu) }]
set keepouts [dict create]
foreach inst [$block getInsts] {
  set margin ""
  if { [[$inst getMaster] isBlock] } {
    set margin $halo
  } elseif { [$inst getPlacementStatus] eq "FIRM" } {
    set margin $clearance
  }
  if { $margin eq "" } {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  for { set i [expr { [lindex $area 0] / $bucket }] } { $i <= [lindex $area 2] / $bucket } { incr i } {
    for { set j [expr { [lindex $area 1] / $bucket }] } { $j <= [lindex $area 3] / $bucket } { incr j } {
      dict lappend keepouts "$i $j" $area
    }
  }
}

# A cluster takes a square of SPARE_CLUSTER_UM around its centre.
set reach [expr { round($::env(SPARE_CLUSTER_UM) * $dbu / 2) }]
proc ::free_spot { x y } {
  if { $x - $::reach < [$::core xMin] || $x + $::reach > [$::core xMax]
       || $y - $::reach < [$::core yMin] || $y + $::reach > [$::core yMax] } {
    return 0
  }
  for { set i [expr { ($x - $::reach) / $::bucket }] } { $i <= ($x + $::reach) / $::bucket } { incr i } {
    for { set j [expr { ($y - $::reach) / $::bucket }] } { $j <= ($y + $::reach) / $::bucket } { incr j } {
      if { ![dict exists $::keepouts "$i $j"] } {
        continue
      }
      foreach area [dict get $::keepouts "$i $j"] {
        lassign $area x0 y0 x1 y1
        if { $x + $::reach > $x0 && $x - $::reach < $x1 && $y + $::reach > $y0 && $y - $::reach < $y1 } {
          return 0
        }
      }
    }
  }
  return 1
}

# BINS
# Weight is the cell area placed in a bin, doubled where most of its flops
# belong to a control unit.
lassign $::env(SPARE_BIN_UM) bin_width bin_height
set columns [expr { max(1, round(([$core dx] / double($dbu)) / $bin_width)) }]
set rows [expr { max(1, round(([$core dy] / double($dbu)) / $bin_height)) }]
set step_x [expr { [$core dx] / double($columns) }]
set step_y [expr { [$core dy] / double($rows) }]
proc ::bin_of { x y } {
  set i [expr { min($::columns - 1, int(($x - [$::core xMin]) / $::step_x)) }]
  set j [expr { min($::rows - 1, int(($y - [$::core yMin]) / $::step_y)) }]
  return "$i $j"
}

set bin_cells [dict create]
set bin_area [dict create]
foreach cell $cells {
  lassign $cell x y area
  set key [bin_of $x $y]
  dict lappend bin_cells $key $cell
  dict set bin_area $key [expr { [expr { [dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0 }] + $area }]
}
set bin_control [dict create]
foreach flop $flops {
  lassign $flop x y unit
  set key [bin_of $x $y]
  dict lappend bin_control $key [expr { $unit in $::env(SPARE_CONTROL_UNITS) }]
}

set weights [dict create]
set total 0.0
dict for {key area} $bin_area {
  set weight $area
  if { [dict exists $bin_control $key] } {
    set marks [dict get $bin_control $key]
    if { 2 * [tcl::mathop::+ {*}$marks] > [llength $marks] } {
      set weight [expr { 2.0 * $area }]
    }
  }
  dict set weights $key $weight
  set total [expr { $total + $weight }]
}

proc ::nearest_free_spot { x y } {
  foreach cell [lsort -real -index 0 [lmap cell $::cells {
    list [expr { hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) }] [lindex $cell 0] [lindex $cell 1]
  }]] {
    if { [free_spot [lindex $cell 1] [lindex $cell 2]] } {
      return [lrange $cell 1 2]
    }
  }
  error "Spares: no free spot near $x $y"
}

# CONTROL UNITS
# Each control unit gets one cluster at the centre of its flops first, on
# its own main clock, so that none is left without spare flops on its gate.
set centres {}
foreach unit $::env(SPARE_CONTROL_UNITS) {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach flop $flops {
    if { [lindex $flop 2] eq $unit } {
      set sx [expr { $sx + [lindex $flop 0] }]
      set sy [expr { $sy + [lindex $flop 1] }]
      incr n
    }
  }
  if { $n == 0 } {
    error "Spares: no flop of control unit $unit"
  }
  lappend centres [list {*}[nearest_free_spot [expr { round($sx / $n) }] [expr { round($sy / $n) }]] $unit]
}

# Largest remainder
set count [expr { $::env(SPARE_CLUSTERS) - [llength $centres] }]
set shares [dict create]
set remainders {}
set given 0
dict for {key weight} $weights {
  set exact [expr { $count * $weight / $total }]
  dict set shares $key [expr { int($exact) }]
  incr given [expr { int($exact) }]
  lappend remainders [list [expr { $exact - int($exact) }] $key]
}
foreach item [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr { $count - $given - 1 }]] {
  dict incr shares [lindex $item 1]
}

# CLUSTER CENTRES
# A bin with n clusters is cut into n strips of equal cell area from west to
# east, and each cluster goes to the cell of its strip nearest the strip's
# area-weighted centre whose spot is free, or else to the nearest free spot.
dict for {key share} $shares {
  if { $share == 0 } {
    continue
  }
  set members [lsort -integer -index 0 [dict get $bin_cells $key]]
  set strip [expr { [dict get $bin_area $key] / $share }]
  set sum 0.0
  set part {}
  set parts {}
  foreach cell $members {
    lappend part $cell
    set sum [expr { $sum + [lindex $cell 2] }]
    if { $sum >= $strip * ([llength $parts] + 1) && [llength $parts] < $share - 1 } {
      lappend parts $part
      set part {}
    }
  }
  lappend parts $part
  foreach part $parts {
    set sx 0.0
    set sy 0.0
    set sa 0.0
    foreach cell $part {
      lassign $cell x y area
      set sx [expr { $sx + $x * $area }]
      set sy [expr { $sy + $y * $area }]
      set sa [expr { $sa + $area }]
    }
    set cx [expr { round($sx / $sa) }]
    set cy [expr { round($sy / $sa) }]
    set spot {}
    foreach cell [lsort -real -index 0 [lmap cell $part {
      list [expr { hypot([lindex $cell 0] - $cx, [lindex $cell 1] - $cy) }] [lindex $cell 0] [lindex $cell 1]
    }]] {
      lassign $cell distance x y
      if { [free_spot $x $y] } {
        set spot [list $x $y]
        break
      }
    }
    # Among the slices no spot is free: the nearest free one outside
    if { $spot eq "" } {
      set spot [nearest_free_spot $cx $cy]
    }
    lappend centres [list {*}$spot ""]
  }
}
if { [llength $centres] != $::env(SPARE_CLUSTERS) } {
  error "Spares: [llength $centres] cluster centres for $::env(SPARE_CLUSTERS) clusters"
}

# CLUSTERS
# Gate inputs and flop D inputs go to the cluster's TIELO. Flops join the
# main clock of the unit that owns most of the eight functional flops nearest
# to them, and stay free of dont_touch so that the tree builder can move them.
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set index 0
set spare_area 0
foreach spot $centres {
  lassign $spot cx cy unit
  set nearest [lrange [lsort -real -index 0 [lmap flop $flops {
    list [expr { hypot([lindex $flop 0] - $cx, [lindex $flop 1] - $cy) }] [lindex $flop 2]
  }]] 0 7]
  set votes [dict create]
  foreach item $nearest {
    dict incr votes [lindex $item 1]
  }
  if { $unit eq "" } {
    set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  }
  set clock [dict get $main_clock $unit]

  set prefix "spare$index"
  set tie [odb::dbInst_create $block $tie_low "${prefix}_tielo"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set number 0
  foreach {name copies} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      error "Spares: no master $name"
    }
    for { set k 0 } { $k < $copies } { incr k } {
      set inst [odb::dbInst_create $block $master "${prefix}_[string tolower [lindex [split $name _] 0]]_$number"]
      incr number
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { ![$iterm isInputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK} } {
          continue
        }
        if { [string match SDFH* $name] } {
          if { $pin eq "D" } {
            $iterm connect $tie_net
          } elseif { $pin eq "CLK" } {
            $iterm connect $clock
          }
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  # A square block of cells around the centre, legalized with the rest
  set width [expr { 2 * $reach }]
  set x [expr { $cx - $reach }]
  set y [expr { $cy - $reach }]
  set row [[[lindex $members 0] getMaster] getHeight]
  foreach inst $members {
    set master [$inst getMaster]
    if { $x + [$master getWidth] > $cx + $reach } {
      set x [expr { $cx - $reach }]
      incr y $row
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_area [expr { [$master getWidth] * [$master getHeight] }]
    if { ![string match SDFH* [$master getName]] } {
      lappend ::held $inst
    }
  }
  lappend ::held_nets $tie_net
  puts $report [format "%s %.2f %.2f %s %s %d" $prefix [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }] \
    $unit [$clock getName] [llength $members]]
  incr index
}
close $report

# Supplies first: global_connect skips dont_touch cells
global_connect
foreach inst $::held {
  $inst setDoNotTouch 1
}
foreach net $::held_nets {
  $net setDoNotTouch 1
}

set logic_area 0
foreach cell $cells {
  incr logic_area [lindex $cell 2]
}
puts [format "Spares: %d clusters, %.1f um2 against %.1f um2 of placed cells (%.2f%%)" [llength $centres] \
  [expr { $spare_area / double($dbu * $dbu) }] [expr { $logic_area / double($dbu * $dbu) }] \
  [expr { 100.0 * $spare_area / $logic_area }]]
