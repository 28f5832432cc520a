# SRAM CLOCK GATES
# Each SRAM is clocked by a gate of its own, which the RTL draws at x2. That
# drives the macro's 25 fF clock pin 40 ps slower than an x5, which brings the
# SRAMs level with the registers they talk to.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      $inst swapMaster $strong
      break
    }
  }
}

# TREE SLEW
# The tree builder sizes its stages for the SDC's clock transition limit,
# which the placed database's constraints do not carry.
if { [info exists ::env(CLOCK_SLEW_MARGIN)] } {
  read_sdc $::env(FLOW_SDC)
  configure_cts_characterization -max_slew $::clock_max_transition
}
