set block [ord::get_db_block]

# ARRAY REGISTERS
# Found by name in the flat netlist, so a fresh synthesis needs no edits. The
# database escapes the brackets of generate blocks and buses, and synthesis
# may name the product register after the output port that it drives.
set pe_pattern {^u_core[./]u_array[./]g_column\\?\[([0-9]+)\\?\][./]g_row\\?\[([0-9]+)\\?\][./]u_pe[./](weight_q|activation_q|product_q|product)\\?\[([0-9]+)\\?\]}
set column_pattern {^u_core[./]u_array[./]g_column\\?\[([0-9]+)\\?\][./](accumulator_q|drain_q)\\?\[([0-9]+)\\?\]}
set registers [dict create]
set columns 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  if { [regexp $pe_pattern $name -> column row register bit] } {
    set register [string map {product_q product} $register]
    dict set registers $column $register$row $bit $inst
  } elseif { [regexp $column_pattern $name -> column register bit] } {
    dict set registers $column $register $bit $inst
  } else {
    continue
  }
  set columns [expr { max($columns, $column + 1) }]
}
if { $columns == 0 } {
  error "no array registers found"
}

# ARRAY AREA
# Flat synthesis leaves the logic unnamed, so the array's own logic is the
# input cone of its registers, back to the first flop, port or macro
# (flow/input_cone.tcl).
source [file join [file dirname [file normalize [info script]]] input_cone.tcl]
set array_registers {}
dict for {column slices} $registers {
  dict for {register bits} $slices {
    dict for {bit inst} $bits {
      lappend array_registers $inst
    }
  }
}
set array_area 0.0
foreach inst [input_cone $array_registers] {
  set master [$inst getMaster]
  set array_area [expr { $array_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

# ARRAY REGION
# Over the weight macros, from the first row above them that runs over them
# (more than 10 um of it within their span, so not a channel's stub), as tall
# as the array's own cells need at the floorplan utilization.
set span_x0 1e9
set span_x1 -1e9
set band_top 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [string match u_wmem* [$inst getName]] } {
    set band_top [expr { max($band_top, [ord::dbu_to_microns [$box yMax]]) }]
    set span_x0 [expr { min($span_x0, [ord::dbu_to_microns [$box xMin]]) }]
    set span_x1 [expr { max($span_x1, [ord::dbu_to_microns [$box xMax]]) }]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  set row_box [$row getBBox]
  set overlap [expr { min($span_x1, [ord::dbu_to_microns [$row_box xMax]])
                      - max($span_x0, [ord::dbu_to_microns [$row_box xMin]]) }]
  if { $y >= $band_top && $overlap > 10.0 } {
    dict set rows [format %.3f $y] $row
  }
}
set row_ys [lsort -real [dict keys $rows]]
set row_height 0.27
set span [expr { $span_x1 - $span_x0 }]
set region_y0 [lindex $row_ys 0]
set region_height [expr { min($array_area / $::env(FLOORPLAN_UTILIZATION) / $span,
                              [lindex $row_ys end] - $region_y0) }]
set column_width [expr { $span / $columns }]
puts [format "Slices: %d columns of %.2f um over x %.2f to %.2f, array region %.2f um tall from y %.2f" \
  $columns $column_width $span_x0 $span_x1 $region_height $region_y0]

# SITES
# Every row keeps a list of taken intervals, starting with the taps and end
# caps, and a register moves east by whole sites until it is free.
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [format %.3f [ord::dbu_to_microns [$box yMin]]] [list [$box xMin] [$box xMax]]
}

proc place_register { inst x y } {
  upvar 1 rows rows taken taken sites sites
  set key [format %.3f $y]
  set row [dict get $rows $key]
  set site_width [[$row getSite] getWidth]
  set row_x0 [lindex [$row getOrigin] 0]
  set width [[$inst getMaster] getWidth]
  set x [expr { $row_x0 + round(([ord::microns_to_dbu $x] - $row_x0) / double($site_width)) * $site_width }]
  set busy [expr { [dict exists $taken $key] ? [dict get $taken $key] : {} }]
  for { set moved 1 } { $moved } {} {
    set moved 0
    foreach interval $busy {
      lassign $interval x0 x1
      if { $x < $x1 && $x + $width > $x0 } {
        set x [expr { $x + $site_width }]
        set moved 1
      }
    }
  }
  dict lappend taken $key [list $x [expr { $x + $width }]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  lappend sites [list [$inst getName] [ord::dbu_to_microns $x] $y]
}

# Places one register bit over bit upward from row index first, in bit order
proc place_slice { bits x first } {
  upvar 1 rows rows taken taken sites sites row_ys row_ys
  set index $first
  foreach bit [lsort -integer [dict keys $bits]] {
    place_register [dict get $bits $bit] $x [lindex $row_ys $index]
    incr index
  }
}

proc row_index { y } {
  upvar 1 row_ys row_ys
  set index 0
  while { $index < [llength $row_ys] - 1 && [lindex $row_ys $index] < $y } {
    incr index
  }
  return $index
}

# SLICES
# Per column, from south to north: the operand tier (weight and activation of
# each row side by side), the product tier, then the accumulator and drain,
# each split into a low and a high half.
set sites {}
set operand_row [row_index [expr { $region_y0 + 0.05 * $region_height }]]
set product_row [row_index [expr { $region_y0 + 0.40 * $region_height }]]
set sum_row [row_index [expr { $region_y0 + 0.70 * $region_height }]]
for { set column 0 } { $column < $columns } { incr column } {
  set x0 [expr { $span_x0 + $column * $column_width }]
  set slices [dict get $registers $column]
  for { set row 0 } { $row < 4 } { incr row } {
    place_slice [dict get $slices weight_q$row] [expr { $x0 + (2 * $row + 0.5) * $column_width / 8.0 }] $operand_row
    place_slice [dict get $slices activation_q$row] [expr { $x0 + (2 * $row + 1.5) * $column_width / 8.0 }] $operand_row
    place_slice [dict get $slices product$row] [expr { $x0 + ($row + 0.3) * $column_width / 4.0 }] $product_row
  }
  set quarter 0
  foreach register {accumulator_q drain_q} {
    set bits [dict get $slices $register]
    set low [dict filter $bits script {bit inst} { expr { $bit < 16 } }]
    set high [dict filter $bits script {bit inst} { expr { $bit >= 16 } }]
    place_slice $low [expr { $x0 + ($quarter + 0.2) * $column_width / 4.0 }] $sum_row
    place_slice $high [expr { $x0 + ($quarter + 1.2) * $column_width / 4.0 }] $sum_row
    incr quarter 2
  }
}

# SITE LIST
set file [open $::env(RESULTS_DIR)/slice_sites.txt w]
foreach site $sites {
  puts $file [format "%s %.3f %.3f" {*}$site]
}
close $file
puts "Slices: [llength $sites] registers placed and fixed"
