# Macro band along the south core edge, west to east in data-flow order:
# map buffers, activation pair, weights, GRU memory. Slots alternate MY and R0,
# so each MY slot and the R0 slot after it face one pin channel, and the
# others meet back to back. Coordinates are microns from the core origin.
proc macro_band { block } {
  set kinds {map act wmem gru}
  set found [dict create map {} act {} wmem {} gru {}]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { ![regexp {^u_(map|act|wmem|gru)[0-9]*[./]u_sram$} [$inst getName] -> kind] } {
      error "macro [$inst getName] has no place in the band"
    }
    dict lappend found $kind $inst
  }

  # SLOTS
  set slots {}
  foreach kind $kinds {
    set insts [lsort -command compare_inst_names [dict get $found $kind]]
    if { $kind == "act" } {
      lappend slots $insts
    } else {
      foreach inst $insts {
        lappend slots [list $inst]
      }
    }
  }

  # POSITIONS
  set um_per_pin $::env(MACRO_CHANNEL_UM_PER_PIN)
  # The gap between stacked SRAMs (MACRO_STACK_GAP_UM) holds placement rows
  # clear of both halos: the clock pin of the lower SRAM lies 0.4 um below
  # its top edge on the pin side, 42 um down the pin channel from its open
  # end, and a clock cell in the gap drives it over a few microns. The
  # lowest pin of the upper SRAM lies 0.05 um above its edge, which also
  # needs a gap for an M4 wire beside the obstruction of the SRAM below.
  set stack_gap $::env(MACRO_STACK_GAP_UM)
  set site_width 0.054
  set placements {}
  set channels {}
  set x 0.0
  set height 0.0
  set count [llength $slots]
  for { set i 0 } { $i < $count } { incr i } {
    set slot [lindex $slots $i]
    set orient [expr { $i % 2 == 0 ? "MY" : "R0" }]
    set width 0.0
    set y 0.0
    foreach inst $slot {
      set master [$inst getMaster]
      set w [ord::dbu_to_microns [$master getWidth]]
      set h [ord::dbu_to_microns [$master getHeight]]
      if { $y > 0.0 } {
        set y [expr { $y + $stack_gap }]
      }
      lappend placements [list $inst $x $y $orient]
      set width [expr { max($width, $w) }]
      set y [expr { $y + $h }]
    }
    set height [expr { max($height, $y) }]
    set x [expr { $x + $width }]

    if { $orient == "MY" && $i + 1 < $count } {
      set pins [expr { [slot_signal_pins $slot] + [slot_signal_pins [lindex $slots [expr { $i + 1 }]]] }]
      set gap [expr { ceil($pins * $um_per_pin / $site_width) * $site_width }]
      lappend channels [list $x 0.0 [expr { $x + $gap }] $height]
      set x [expr { $x + $gap }]
    }
  }
  return [dict create placements $placements channels $channels width $x height $height]
}

proc compare_inst_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc slot_signal_pins { slot } {
  set count 0
  foreach inst $slot {
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" } {
        incr count
      }
    }
  }
  return $count
}
