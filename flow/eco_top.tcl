# PARTITION INPUT PINS
# A partition's views set no slew limit at its input pins, so repair leaves a long top net
# into one alone: on the first closure build a spine net reached bank 1's sp_in_data[17] with
# 2.1 ns of slew and 0.69 ns of wire delay, and setup repair could not buffer it (RSZ-0075).
# In the ECO stage each top net whose slew at a partition input pin is over 150 ps at the slow
# corner gets a buffer beside that pin, ahead of the stage's own repair.
rename repair_design repair_design_only
proc repair_design {args} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] <= 150.0} {
        continue
      }
      set name pin_buffer_[regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm Y] connect $net
      lassign [pin_xy $iterm] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "eco: $added buffers at partition input pins over 150 ps"

  # CLOCK DRIVERS
  # The tree stage hangs several leaves on one BUFx4 of an early chain, and at sign-off eight
  # leaf inputs behind such drivers read 0.52 ns of slew against the library's 0.32 ns. Repair
  # leaves clock nets alone, so a clock buffer with a load over 200 ps at the slow corner takes
  # the strongest buffer.
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set resized 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK" || [$inst getMaster] eq $strong} {
      continue
    }
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
      }
    }
    if {$worst > 200.0} {
      $inst swapMaster $strong
      incr resized
    }
  }
  puts "eco: $resized clock buffers with a load over 200 ps resized to BUFx12f"
  global_connect
  repair_design_only {*}$args
}

source flow/eco.tcl
