# Share of the clock tree behind the clock gates: walks each clock port's net
# through buffers, inverters and clock gates, and counts the buffers and the
# sinks above the gates (always clocked) and below them (stopped when the
# gate is closed). Reads CHECK_DB. Prints one line per clock and a total.
set input $::env(CHECK_DB)
if { ![file exists $input] } {
  utl::error CHK 1 "FAIL no database at $input"
}
read_db $input
set block [ord::get_db_block]

proc walk { net gated } {
  if { $net == "NULL" } { return }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      incr ::buffers($gated)
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } { walk [$out getNet] $gated }
      }
    } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      incr ::gates
      walk [[$inst findITerm GCLK] getNet] 1
    } else {
      incr ::sinks($gated)
    }
  }
}

set all_buffers {0 0}
set all_sinks {0 0}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error CHK 2 "FAIL no port $port"
  }
  array set ::buffers {0 0 1 0}
  array set ::sinks {0 0 1 0}
  set ::gates 0
  walk [$bterm getNet] 0
  if { $::sinks(0) + $::sinks(1) == 0 } {
    utl::error CHK 3 "FAIL clock $port reaches no sink"
  }
  puts [format "%-4s gates %3d  buffers above %4d below %5d  sinks above %4d below %5d" \
    $port $::gates $::buffers(0) $::buffers(1) $::sinks(0) $::sinks(1)]
}
