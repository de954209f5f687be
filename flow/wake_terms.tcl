# A net that a die port reaches through at most depth gates, partitions and registers aside.
proc reaches_port {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ![$master isBlock] && ![$master isSequential]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_port [$input getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
