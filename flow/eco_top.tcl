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
  global_connect
  repair_design_only {*}$args
}

source flow/eco.tcl
