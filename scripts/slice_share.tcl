# Share of the array's own logic that lies inside the array region, on a
# placed or routed database (make slice-share). A measurement with no limit:
# it fails only where it cannot measure (no database, no site list, no
# region line in the placement log, a register of the site list missing).
#
# The region is the one that flow/slices.tcl chose and logged at placement
# ("Slices: ... array region H um tall from y Y0", over x X0 to X1). The
# array's own logic is found as the slice script finds it, by the same
# procedure (flow/input_cone.tcl): the input cone of the slice registers
# back to the first flop, port or macro, now including
# the buffers and resized cells that the flow added in it. A cell counts as
# inside when its centre lies in the region.
#
# It also writes the boxes of the slice registers and of the array's logic,
# for the slice picture (scripts/slice_image.py).

foreach file [list $::env(CHECK_DB) $::env(SLICE_SITES) $::env(SLICE_REGION_LOG)] {
  if { ![file exists $file] } {
    utl::error CHK 11 "FAIL no file at $file"
  }
}

# REGION
set region ""
set channel [open $::env(SLICE_REGION_LOG)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^Slices: ([0-9]+) columns of ([0-9.]+) um over x ([0-9.]+) to ([0-9.]+), array region ([0-9.]+) um tall from y ([0-9.]+)$} \
          $line -> columns width x0 x1 height y0] } {
    set region [list $x0 $y0 $x1 [expr { $y0 + $height }]]
  }
}
close $channel
if { $region eq "" } {
  utl::error CHK 12 "FAIL no 'Slices: ... array region' line in $::env(SLICE_REGION_LOG)"
}
lassign $region rx0 ry0 rx1 ry1
puts [format "Region from %s: x %.2f to %.2f, y %.2f to %.2f um" $::env(SLICE_REGION_LOG) $rx0 $rx1 $ry0 $ry1]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SLICE REGISTERS
set registers {}
set is_register [dict create]
set missing {}
set channel [open $::env(SLICE_SITES)]
while { [gets $channel line] >= 0 } {
  if { [string trim $line] eq "" } {
    continue
  }
  if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s*$} $line -> name] } {
    close $channel
    utl::error CHK 13 "FAIL $::env(SLICE_SITES): unparsed line: $line"
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend missing $name
  } else {
    lappend registers $inst
    dict set is_register $inst 1
  }
}
close $channel
if { [llength $missing] > 0 } {
  utl::error CHK 14 "FAIL [llength $missing] slice registers not in the database, first [lindex $missing 0]"
}
if { [llength $registers] == 0 } {
  utl::error CHK 15 "FAIL no slice register in $::env(SLICE_SITES)"
}

# INPUT CONE
source [file join [file dirname [file normalize [info script]]] .. flow input_cone.tcl]
set cone [input_cone $registers]

# SHARE
set total 0
set total_area 0.0
set inside 0
set inside_area 0.0
set boxes [open $::env(SLICE_BOXES) w]
foreach inst $cone {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  set cx [expr { ($x0 + $x1) / 2.0 }]
  set cy [expr { ($y0 + $y1) / 2.0 }]
  incr total
  set total_area [expr { $total_area + $area }]
  set in [expr { $cx >= $rx0 && $cx <= $rx1 && $cy >= $ry0 && $cy <= $ry1 }]
  if { $in } {
    incr inside
    set inside_area [expr { $inside_area + $area }]
  }
  set kind [expr { [dict exists $is_register $inst] ? "register" : "logic" }]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind $x0 $y0 $x1 $y1]
}
puts $boxes [format "region %.3f %.3f %.3f %.3f" $rx0 $ry0 $rx1 $ry1]
close $boxes
puts [format "Array logic: %d cells, %.1f um2, in the input cone of %d slice registers (registers included)" \
  $total $total_area [llength $registers]]
puts [format "SLICE SHARE %.1f%% of the cells (%d of %d), %.1f%% of their area (%.1f of %.1f um2) inside the region" \
  [expr { 100.0 * $inside / $total }] $inside $total [expr { 100.0 * $inside_area / $total_area }] $inside_area $total_area]
