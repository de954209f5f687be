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

  # CLOCK REPEATERS
  # A tree net from the crossbar to leaves in the west gap runs round the sequencer, and its far
  # leaf inputs still read 0.44 ns behind a BUFx12f. The loads of such a net over 150 ps move
  # behind a BUFx12f halfway along the route, on the leg of the L that stays clear of the
  # partitions.
  set repeated 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$output getNet]
    set worst 0.0
    set far {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isInputSignal]} {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 150.0} {
          lappend far $iterm
        }
      }
    }
    if {$worst <= 250.0} {
      continue
    }
    repeat_clock_loads $inst $far
    incr repeated
  }
  puts "eco: $repeated clock nets with loads over 250 ps repeated"

  global_connect
  repair_design_only {*}$args
}

proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc repeat_clock_loads {driver loads} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  lassign [pin_xy [$driver findITerm Y]] driver_x driver_y
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [pin_xy $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $loads]}]
    set y [expr {$y + $pin_y / [llength $loads]}]
  }
  set half [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 2.0}]
  set step_x [expr {$x > $driver_x ? 1 : -1}]
  set step_y [expr {$y > $driver_y ? 1 : -1}]
  set candidates {}
  foreach order {xy yx} {
    set along [expr {$order eq "xy" ? abs($x - $driver_x) : abs($y - $driver_y)}]
    if {$order eq "xy"} {
      set point_x [expr {$driver_x + $step_x * min($half, $along)}]
      set point_y [expr {$driver_y + $step_y * max(0.0, $half - $along)}]
    } else {
      set point_y [expr {$driver_y + $step_y * min($half, $along)}]
      set point_x [expr {$driver_x + $step_x * max(0.0, $half - $along)}]
    }
    if {![inside_block $point_x $point_y]} {
      lappend candidates [list $point_x $point_y]
    }
  }
  if {[llength $candidates] == 0} {
    error "eco: no place clear of the partitions for a repeater on [$net getName]"
  }
  lassign [lindex $candidates 0] point_x point_y
  set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_repeat_$name]
  set far_net [odb::dbNet_create $block clknet_repeat_$name]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {int($point_x)}] [expr {int($point_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %d loads of %s behind a repeater at (%.1f, %.1f)" [llength $loads] [$net getName] \
    [expr {$point_x / 1000.0}] [expr {$point_y / 1000.0}]]
}

# PORT REGISTERS
# Those that an input port other than a clock reaches, scan inputs included, and those that reach
# an output port. Their spread about the mean arrival is reported after the first round.
# Hanging the late ones on the net ahead of their leaf buffer was tried: it took 20 ps off them
# but gave three clock pins 157 ps of slew at the typical corner, so they keep their leaves.
proc port_register_arrivals {} {
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      set name [get_full_name $pin]
      dict set flops [string range $name 0 [string last / $name]-1] $pin
    }
  }
  set starts [lmap port [all_inputs] {expr {[get_full_name $port] in {clk pclk} ? [continue] : $port}}]
  set reached [concat [get_fanout -from $starts -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set arrivals [dict create]
  foreach pin $reached {
    set name [get_full_name $pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {[dict exists $flops $cell]} {
      set clock_pin [dict get $flops $cell]
      dict set arrivals $clock_pin [get_property $clock_pin arrival_max_rise]
    }
  }
  return $arrivals
}

# PIN ACCESS
# The ECO's detailed route can stop with DRT-1231 (a pin without an access point) on a net that
# no change touched, as it did on the clean build's scan enable. That net loses its wires as well,
# and the route runs again.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable ::eco_route_output [list detailed_route_once {*}$args]} message]} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::eco_route_output]
    if {$attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 $split-1]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $split+1 end]]] eq "NULL"} {
        error "DRT-1231 names $pin, which the database lacks"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] loses its wires for $pin, which had no access point"
      }
    }
  }
}

source flow/eco.tcl

# SECOND ROUND
# The first round times its repeaters and hold buffers on estimates, and a
# trial with repeaters alone ended 4 ps short of hold after routing. The routed result is
# extracted again, and hold under the margin is repaired on that extraction and routed in place.
set env(EXTRACT_ODB) $build_dir/8_eco.odb
set env(EXTRACT_SPEF) $build_dir/8_eco_first.spef
exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl > $build_dir/8_eco_first_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco_first.spef
}
lassign [timing_summary "first round"] wns tns hold
set arrivals [dict values [port_register_arrivals]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: port registers from %.1f to %.1f ps about the mean" \
  [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
report_check_types -max_slew -max_capacitance -violators > $build_dir/8_eco_first_electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew misses after the first round"

if {$hold < 1e-3 * $hold_margin} {
  set masters_before [dict create]
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [placement_of $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [pins_of $net]
    }
  }

  remove_fillers
  global_route -start_incremental
  unset_dont_use {HB*_ASAP7_75t_L}
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use {HB*_ASAP7_75t_L}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [pins_of $net]}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $places_before $name] || [dict get $places_before $name] ne [placement_of [$iterm getInst]]} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched $changed
  }
  global_route -end_incremental
  puts "eco: $touched nets routed again in the second round"
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build_dir/8_eco_second_drc.rpt
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
  set file [open $build_dir/8_eco_second_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0 || ![design_is_routed]} {
    error "the second round leaves $violations routing violations or unrouted nets; see 8_eco_second_drc.rpt"
  }
  save_checkpoint 8_eco
} else {
  puts "eco: the first round meets hold with its margin, so the second changes nothing"
}
