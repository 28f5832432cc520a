# CLOCK NET WALK
# From the given nets through every cell whose master matches the pattern
# (out of its Y pin, or GCLK for a clock gate). Returns the input pins where
# the walk ends and the cells that it passed.
proc ::clock_net_walk { nets through } {
  set ends {}
  set passed {}
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp $through $master] } {
        lappend ends $iterm
        continue
      }
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      lappend passed $inst
      set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return [list $ends $passed]
}
