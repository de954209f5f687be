set ::eco_stage_script flow/eco_top.tcl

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
  # behind a BUFx12f halfway along their route.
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
    repeat_loads $output $far
    incr repeated
  }
  puts "eco: $repeated clock nets with loads over 250 ps repeated"

  global_connect
  repair_design_only {*}$args
}

# Clock wires run on M5 and M6, which the partitions take whole, so a repeater goes halfway
# along a path that stays in the channels: an L, or a Z whose middle leg runs just outside a
# partition's edge, the shortest of those that cross no partition.
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc leg_is_clear {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$y0 == $y1 && $y0 > $bottom && $y0 < $top && max($x0, $x1) > $left && min($x0, $x1) < $right} {
      return 0
    }
    if {$x0 == $x1 && $x0 > $left && $x0 < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 0
    }
  }
  return 1
}

proc clear_path {boxes x0 y0 x1 y1} {
  set margin 2000
  set paths [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
  foreach box $boxes {
    lassign $box left bottom right top
    foreach x [list [expr {$left - $margin}] [expr {$right + $margin}]] {
      lappend paths [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
    }
    foreach y [list [expr {$bottom - $margin}] [expr {$top + $margin}]] {
      lappend paths [list $x0 $y0 $x0 $y $x1 $y $x1 $y1]
    }
  }
  set best {}
  set best_length 0
  foreach path $paths {
    set length 0
    set clear 1
    foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
      set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
      if {![leg_is_clear $boxes $xa $ya $xb $yb]} {
        set clear 0
      }
    }
    if {$clear && ($best eq {} || $length < $best_length)} {
      set best $path
      set best_length $length
    }
  }
  return [list $best $best_length]
}

proc path_point {path distance} {
  foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg > 0 ? double($distance) / $leg : 0.0}]
      return [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lrange $path end-1 end]
}

# Loads whose halfway points lie within 25 um of each other share a repeater. A clock net's
# repeater keeps the clock names and type; a signal net's takes a signal net.
proc repeat_loads {output loads} {
  set block [ord::get_db_block]
  set net [$output getNet]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set boxes [partition_boxes]
  lassign [pin_xy $output] driver_x driver_y
  set groups {}
  foreach iterm $loads {
    lassign [pin_xy $iterm] pin_x pin_y
    lassign [clear_path $boxes $driver_x $driver_y $pin_x $pin_y] path length
    if {$path eq {}} {
      error "eco: no path clear of the partitions from [$net getName]'s driver to [[$iterm getInst] getName]"
    }
    lassign [path_point $path [expr {$length / 2.0}]] point_x point_y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($group_x - $point_x) + abs($group_y - $point_y) <= 25000} {
        lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $point_x $point_y [list $iterm]]
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set count 0
  foreach group $groups {
    lassign $group point_x point_y members
    set prefix [expr {$clock ? "clkbuf_repeat" : "repeat"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${prefix}_${name}_$count]
    set far_net [odb::dbNet_create $block [expr {$clock ? "clknet_repeat" : "repeat_net"}]_${name}_$count]
    if {$clock} {
      $far_net setSigType CLOCK
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {int($point_x)}] [expr {int($point_y)}]
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "eco: %d loads of %s behind a repeater at (%.1f, %.1f)" [llength $members] [$net getName] \
      [expr {$point_x / 1000.0}] [expr {$point_y / 1000.0}]]
  }
}

# SLEW ON ROUTED WIRES
# Repair buffers a net on its estimated wire, and the routed one can be longer: on the clean
# build the wire from scan_in[5]'s port buffer (a BUFx12f) round bank 2 to its scan_in[1] pin
# buffer read 0.334 ns at the slow corner against 0.32, and no later round repaired it. In a
# later round each input pin over the limit on the extraction has its load moved behind a
# repeater halfway along its driver's channel path. The pins come from the round's electrical
# report, and a line of its slew part that does not parse stops the stage.
proc slew_miss_pins {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set part ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)$} $line -> part]} {
      continue
    }
    if {$part ne "slew" || [string trim $line] eq "" || [regexp {^(Pin\s|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: $report: unread line in the slew part: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc repeat_slew_misses {report} {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach pin [slew_miss_pins $report] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 $split-1]]
    if {$split < 0 || $inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $split+1 end]]] eq "NULL"} {
      error "eco: the slew report names $pin, which is no instance pin of the database"
    }
    set driver [net_driver [$iterm getNet]]
    if {![$iterm isInputSignal] || $driver eq ""} {
      puts "eco: $pin is no input driven by a cell, and keeps its slew"
      continue
    }
    dict lappend loads $driver $iterm
  }
  dict for {driver members} $loads {
    repeat_loads $driver $members
  }
  return [dict size $loads]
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

# Late arrival at every register of the level, partitions and clock gates aside: the mean that
# port skew counts from.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# LATE PORT REGISTERS
# The tree stage balances port registers on estimated wires, which cross the partitions, while
# the routed clock wires go round them. On the clean build the top's tree rose from the clk pin
# at the south edge to the north of the sequencer and came back round it, and port registers
# in the bottom strip and the channels landed up to 83 ps after the mean on the routed
# extraction. A branch pin above such registers (a buffer input, or a clock gate's clock pin
# so that no register leaves its gate) is fed again from a net higher on its own path: a
# BUFx12f beside that net's driver, the wire along a channel path of at most 150 um, and as
# many BUFx4 at the pin as land the registers nearest the mean. The lowest pin that lands
# within 10 ps is taken, so the fewest registers move. Each tapped net takes one BUFx12f,
# which every branch fed from it shares, and only nets driven by a BUFx8 or stronger or by a
# clock gate are tapped. With a BUFx12f for each branch, three of them on the BUFx4 delay
# chain behind the clk pin, the top's tree landed 24 ps later and setup missed by 16 ps.
set refeed_buffer_ps 18.0
set refeed_step_ps 25.5
set refeed_wire_ps_per_um 0.3

proc db_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc net_driver {net} {
  return [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Branch pins from a register's leaf up to the clock port, each with the nets above it that it
# may be fed from: those up to the next clock gate. A pin that is the only load of its net is
# left out, since its driver would be left without loads, and detailed routing stops on a
# driver that no guide reaches (DRT-0222). Its driver's input stands in for it.
proc branch_pins {clock_pin} {
  set driver [net_driver [$clock_pin getNet]]
  set pins {}
  while {$driver ne "" && [set input [clock_input [$driver getInst]]] ne "" && [$input getNet] ne "NULL"} {
    lappend pins $input
    set driver [net_driver [$input getNet]]
  }
  set found {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set nets {}
    foreach above [lrange $pins $index+1 end] {
      if {[string match ICG* [[[$above getInst] getMaster] getName]]} {
        break
      }
      lappend nets [$above getNet]
    }
    if {[load_count [$pin getNet]] > 1} {
      lappend found $pin $nets
    }
  }
  return $found
}

proc refeed_plan {pin nets target boxes} {
  global refeed_buffer_ps refeed_step_ps refeed_wire_ps_per_um
  lassign [pin_xy $pin] x y
  set best {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUFx([89]|[1-9][0-9])|ICG)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    lassign [clear_path $boxes $driver_x $driver_y $x $y] path length
    set length [expr {$length / 1000.0}]
    if {$path eq {} || $length > 150.0} {
      continue
    }
    set landed [expr {[db_arrival $driver] + $refeed_buffer_ps + $refeed_wire_ps_per_um * $length}]
    set steps [expr {max(0, int(round(($target - $landed) / $refeed_step_ps)))}]
    set error [expr {abs($landed + $steps * $refeed_step_ps - $target)}]
    if {$best eq {} || $error < [lindex $best 2] - 1.0} {
      set best [list $net $steps $error $length]
    }
  }
  return $best
}

set refeed_trunks [dict create]
proc refeed {pin net steps} {
  global refeed_trunks
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9]+} "[[$pin getInst] getName]" _]
  lassign [pin_xy [net_driver $net]] driver_x driver_y
  lassign [pin_xy $pin] x y
  $pin disconnect
  set feed $net
  set first 0
  if {[dict exists $refeed_trunks [$net getName]]} {
    set feed [dict get $refeed_trunks [$net getName]]
    set first 1
  }
  for {set index $first} {$index <= $steps} {incr index} {
    set master [expr {$index == 0 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_refeed_${name}_$index]
    set output [odb::dbNet_create $block clknet_refeed_${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    if {$index == 0} {
      $buffer setLocation $driver_x $driver_y
      dict set refeed_trunks [$net getName] $output
    } else {
      $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  $pin connect $feed
}

proc late_port_registers {} {
  set mean [register_mean]
  set late [dict create]
  dict for {clock_pin arrival} [port_register_arrivals] {
    if {$arrival - $mean > 30.0} {
      dict set late [sta::sta_to_db_pin $clock_pin] [expr {$arrival - $mean}]
    }
  }
  return $late
}

proc refeed_late_registers {} {
  set boxes [partition_boxes]
  set late [late_port_registers]
  set branches [dict create]
  dict for {clock_pin offset} $late {
    dict set branches $clock_pin [branch_pins $clock_pin]
  }
  set done [dict create]
  set moved 0
  dict for {clock_pin offset} $late {
    set chosen {}
    foreach {pin nets} [dict get $branches $clock_pin] {
      if {[dict exists $done [[$pin getInst] getName]]} {
        set chosen done
        break
      }
    }
    if {$chosen eq "done"} {
      continue
    }
    foreach {pin nets} [dict get $branches $clock_pin] {
      set plan [refeed_plan $pin $nets [expr {[db_arrival $pin] - $offset}] $boxes]
      if {$plan ne {} && ($chosen eq {} || [lindex $plan 2] < [lindex $chosen 3])} {
        set chosen [list $pin {*}$plan]
      }
      if {$chosen ne {} && [lindex $chosen 3] <= 10.0} {
        break
      }
    }
    if {$chosen eq {} || [lindex $chosen 3] > $offset - 10.0} {
      puts [format "eco: no feed found for %s/%s, %+.0f ps from the mean" [[$clock_pin getInst] getName] \
        [[$clock_pin getMTerm] getName] $offset]
      continue
    }
    lassign $chosen pin net steps error length
    if {[load_count [$pin getNet]] < 2} {
      puts "eco: [[$pin getInst] getName] is the last load of its net and keeps its feed"
      continue
    }
    dict set done [[$pin getInst] getName] 1
    puts [format "eco: %s (%+.0f ps from the mean) fed from %s over %.0f um and %d BUFx4, about %.0f ps off" \
      [[$pin getInst] getName] $offset [$net getName] $length $steps $error]
    refeed $pin $net $steps
    incr moved
  }
  puts "eco: $moved branches fed again for late port registers"
  return $moved
}

# PIN ACCESS
# The ECO's detailed route recovers from pins without an access point and from violations
# (flow/eco_route.tcl).
source flow/eco_route.tcl

# DETOURED PORT REPEATERS
# Global route can take an input port's net round a congested channel corner, and the repair
# after it then buffers the net along the detour. On the top of bda0be5, cmd1_valid's three
# BUFx12f ran from the west pin down the die edge and along the south band to a port buffer
# 100 um from the pin along the channel (202 ps from the pin to that buffer's output at the slow
# corner), and the sequencer gate's enable missed setup by 39 ps. 35 other input ports took the
# same way, since the channels that lead from the die's east and west pins are full, so only
# ports that start a failing path are mended. In a round that misses setup, each such port whose
# chain of single-load repeaters is over 1.3 times, and 20 um longer than, the channel path from
# its pin to the chain's last repeater has the other repeaters moved evenly along that path. The
# repeaters and their masters stay; only their places and wires change.
proc sta_iterm {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc straighten_port_repeaters {} {
  set block [ord::get_db_block]
  set boxes [partition_boxes]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {CLOCK POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$bterm getNet]
    set chain {}
    set length 0
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || [llength $chain] > 16} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
        break
      }
      lassign [$inst getLocation] next_x next_y
      set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
      set x $next_x
      set y $next_y
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {[llength $chain] < 2 || [get_property [sta_iterm [[lindex $chain 0] findITerm A]] slack_max] >= 0} {
      continue
    }
    lassign [clear_path $boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $x $y] path direct
    if {$path eq {} || $length <= 1.3 * $direct || $length - $direct <= 20000} {
      continue
    }
    set count [llength $chain]
    for {set index 0} {$index < $count - 1} {incr index} {
      lassign [path_point $path [expr {$direct * ($index + 1) / $count}]] point_x point_y
      [lindex $chain $index] setLocation [expr {int($point_x)}] [expr {int($point_y)}]
      [lindex $chain $index] setPlacementStatus PLACED
    }
    puts [format "eco: %s's %d repeaters ran %.0f um to their last; %d moved along a %.0f um channel path" \
      [$bterm getName] $count [ord::dbu_to_microns $length] [expr {$count - 1}] [ord::dbu_to_microns $direct]]
    incr moved
  }
  puts "eco: $moved input ports with detoured repeaters"
  return $moved
}

# FLAT PORT REFERENCE
# The SDC counts the core input ports' delays from the top register nearest the mean clock
# arrival of the top's own registers. Flat timing (scripts/flat_sta.tcl) counts them from the
# register nearest the mean of all the die's registers, most of them inside the partitions,
# whose clocks arrive earlier, so a hold repair against the SDC's reference alone leaves these
# paths short in flat timing. The later rounds therefore time the core input ports against a
# top register and delays chosen from an estimate of the die's mean at both corners. The
# estimate takes the top's registers and, for each partition instance, the arrival at its clk
# pin plus the mean arrival of the partition's registers behind that pin, which the first
# session measures on each partition's final database at each corner
# (flow/partition_registers.tcl). There the clk port has no input slew, so the estimate lies
# no later than the die's true mean.
# A port delay takes one value for both corners, and the top's registers do not follow the
# die's mean in step from one corner to the other. The minimum delay is lowered by the chosen
# register's lead over the estimate at the worse corner and by 1 ps, since flat timing counts
# from a register near the mean and not from the mean itself; hold is then timed early by the
# difference between the register's leads at the two corners, and the register is chosen to
# keep that excess least. OpenSTA keeps one reference pin for a port's minimum and maximum
# delays, so the maximum delay is changed by the SDC's reference's lead over the chosen register
# at the corner where that lead is greater, and setup is timed at each corner no more kindly
# than against the SDC's reference.
proc measure_partition_registers {} {
  global partitions partition_build build_dir
  foreach partition $partitions {
    foreach view {slow fast} {
      set file $build_dir/8_eco_${partition}_${view}_registers.txt
      file delete $file
      exec env LEVEL=$partition BUILD=$partition_build PARTITION_BUILD= CORNER=$view REGISTERS_OUT=$file \
        openroad -exit -no_init -threads $::env(THREADS) flow/partition_registers.tcl \
        > $build_dir/8_eco_${partition}_${view}_registers.log 2>@1
    }
  }
}

# {register count, mean arrival in seconds} of a partition at a corner.
proc partition_registers {partition corner} {
  global build_dir
  set file [open $build_dir/8_eco_${partition}_${corner}_registers.txt]
  set line [string trim [read $file]]
  close $file
  if {![regexp "^$partition $corner registers (\\d+) mean (-?\[0-9.\]+) ps\$" $line -> count mean]} {
    error "eco: unread line in 8_eco_${partition}_${corner}_registers.txt: $line"
  }
  return [list $count [expr {$mean * 1e-12}]]
}

# {corner seconds}: the early (min) or late (max) arrival of clk's rising edge at a pin, or with
# side mid the midpoint of the two, as the SDC's helper ranks registers.
proc clk_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  if {$side eq "mid"} {
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrivals clk]} {
      error "eco: no rising clk arrival at [get_full_name $pin]"
    }
    return [dict get $arrivals clk]
  }
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock corner edge
    if {$clock eq "clk" && $edge eq "rise"} {
      dict set found $corner $time
    }
  }
  return $found
}

proc die_register_mean {} {
  global partitions
  lassign [::clock_arrival::measure clk] name pins means
  set count [dict size $pins]
  set sums [dict map {corner mean} $means {expr {$mean * $count}}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $partitions} {
      continue
    }
    set at_pin [clk_arrival [get_pins [$inst getName]/clk] mid]
    foreach corner {slow fast} {
      lassign [partition_registers $partition $corner] registers mean
      dict set sums $corner [expr {[dict get $sums $corner] + $registers * ([dict get $at_pin $corner] + $mean)}]
    }
    incr count $registers
  }
  return [list $count [dict map {corner sum} $sums {expr {$sum / $count}}]]
}

proc time_ports_against_die_mean {} {
  lassign [die_register_mean] count estimate
  set sdc_reference [lindex [at_mean_arrival clk] end]
  lassign [::clock_arrival::measure clk] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising clk]} {
      continue
    }
    set leads [lmap corner {slow fast} {expr {[dict get $rising clk $corner] - [dict get $estimate $corner]}}]
    set excess [expr {max(0.0, [tcl::mathfunc::max {*}$leads]) - [tcl::mathfunc::min {*}$leads]}]
    lappend ranked [list $excess [get_full_name $pin] $pin]
  }
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  set at_reference [clk_arrival $reference mid]
  set late_reference [clk_arrival $reference max]
  set late_sdc [clk_arrival $sdc_reference max]
  set lead 0.0
  set behind -inf
  foreach corner {slow fast} {
    set lead [expr {max($lead, ([dict get $at_reference $corner] - [dict get $estimate $corner]) * 1e12)}]
    set behind [expr {max($behind, ([dict get $late_sdc $corner] - [dict get $late_reference $corner]) * 1e12)}]
    puts [format "eco: %s corner: die mean of %d registers estimated at %.1f ps, core input ports counted from %s at %.1f ps, the SDC's reference %s at %.1f ps" \
      $corner $count [expr {[dict get $estimate $corner] * 1e12}] [get_full_name $reference] \
      [expr {[dict get $at_reference $corner] * 1e12}] [get_full_name $sdc_reference] \
      [expr {[dict get [clk_arrival $sdc_reference mid] $corner] * 1e12}]]
  }
  set early [expr {$lead + 1.0}]
  foreach {patterns budget} {
    {pw*_valid pw*_data[*] pw*_addr[*] pw*_chain[*] cmd*_valid cmd*_data[*]} core_port_delay
    {drn_credit} drain_port_delay
    {scan_in[*]} scan_port_delay
  } {
    if {![info exists ::$budget]} {
      error "eco: the SDC sets no $budget"
    }
    set ports [get_ports $patterns]
    set_input_delay -clock clk -reference_pin $reference -max [expr {[set ::$budget] + $behind}] $ports
    set_input_delay -clock clk -reference_pin $reference -min [expr {-$early}] $ports
  }
  puts [format "eco: core input ports' minimum delay %.1f ps and maximum delays changed by %+.1f ps" [expr {-$early}] $behind]
}

# LATER ROUNDS
# The first round times its repeaters and hold buffers on estimates, and a trial with repeaters
# alone ended 4 ps short of hold after routing. The routed result is extracted again, and late
# port registers are fed again and routed in a round of their own, since a hold repair that took
# the fed branches unrouted cost 24 ps of setup on the clean build. Later rounds mend slew on the
# routed wires and repair setup and hold under the margin on each extraction, and route in place,
# until all are met.
#
# Each later round runs in a session of its own, which reads the extraction before the SDC. The
# SDC's port delays count from the register nearest the mean clock arrival, and that register
# is chosen when the SDC is read: in the first round's session, before any parasitics. On the
# clean build the flow so read +15 ps of hold on apb_pwdata[0] where the sign-off read -3.1 ps.
# On the same database with the SPEF read first, the flow read -3.1 ps with the fast corner
# alone and -4.5 ps with both corners loaded.
# A round's session ends in its status file: changed (saved, another round follows), met or
# unmet (nothing saved, the rounds end).
# Each round notes every instance's master and place and every net's pins before its edits,
# and routes again only the nets whose pins changed or moved.
proc take_snapshot {} {
  global places_before pins_before
  set block [ord::get_db_block]
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [placement_of $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [pins_of $net]
    }
  }
}

proc route_changes {round} {
  global places_before pins_before build_dir
  set block [ord::get_db_block]
  # Cells that kept their master and place are locked for the legalizer; new, resized and
  # moved cells (the port repeaters that straighten_port_repeaters puts on a channel path) are
  # legalized. Locking every old cell left three moved repeaters of cmd0_valid off the sites and
  # overlapping in a clean build's third round (DPL-0033).
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [dict get $places_before $name] eq [placement_of $inst]} {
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
  set unreachable [no_access_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [pins_of $net]
                       || [dict exists $unreachable [$net getName]]}]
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
  puts "eco: $touched nets routed again in round $round"
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build_dir/8_eco_round${round}_drc.rpt
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
  set file [open $build_dir/8_eco_round${round}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0 || ![design_is_routed]} {
    error "round $round leaves $violations routing violations or unrouted nets; see 8_eco_round${round}_drc.rpt"
  }
  save_checkpoint 8_eco
}

proc later_round {round} {
  global build_dir env
  set previous [lindex {- - first second third fourth} $round]
  set block [ord::get_db_block]
  # The first round's hold margin (flow/eco.tcl).
  set hold_margin 15

  set env(EXTRACT_ODB) $build_dir/8_eco.odb
  set env(EXTRACT_SPEF) $build_dir/8_eco_$previous.spef
  exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl > $build_dir/8_eco_${previous}_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_eco_$previous.spef
  }
  read_built_sdc
  foreach clock {clk pclk} {
    puts "eco: port delays of $clock count from [get_full_name [lindex [at_mean_arrival $clock] end]]"
  }
  time_ports_against_die_mean
  lassign [timing_summary "$previous round"] wns tns hold
  set arrivals [dict values [port_register_arrivals]]
  set mean [register_mean]
  puts [format "eco: port registers from %.1f to %.1f ps about the mean of all registers" \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  set electrical $build_dir/8_eco_${previous}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $electrical
  set slew_misses [sta::max_slew_violation_count]
  puts "eco: $slew_misses slew misses after the $previous round"

  take_snapshot
  set late [expr {$round == 2 ? [dict size [late_port_registers]] : 0}]
  if {$late == 0 && $wns >= 0 && $hold >= 1e-3 * $hold_margin && $slew_misses == 0} {
    puts "eco: the $previous round meets setup, hold and slew and has no late port registers, so round $round changes nothing"
    return met
  }
  if {$round == 5} {
    puts "eco: the fourth round leaves setup WNS [format %.3f $wns] ns, hold WNS [format %.3f $hold] ns and $slew_misses slew misses"
    return unmet
  }

  remove_fillers
  global_route -start_incremental
  if {$late > 0} {
    refeed_late_registers
  } else {
    if {$slew_misses > 0} {
      puts "eco: [repeat_slew_misses $electrical] nets with slew misses repeated"
    }
    if {$wns < 0} {
      straighten_port_repeaters
      repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    unset_dont_use {HB*_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use {HB*_ASAP7_75t_L}
  }
  route_changes $round
  return changed
}

# SCAN OUTPUT HOLD
# The rounds time the func mode, in which scan_out[7] counts from the mean pclk arrival. In the
# shift mode every scan_out port counts from the mean clk arrival (constraints/rsq_top_shift.sdc),
# and chain 7 ends on a pclk flop, whose clock lands before that mean: on the top of bc72c31
# sign-off read output hold -0.0119 ns at FF on scan_out[7], and this session -0.040 ns on the
# same extraction with both corners loaded. A last session therefore reads the shift
# constraints on a new extraction and puts HB4xp67 delay cells, one at a time and at most eight,
# ahead of the buffer that drives each scan_out port whose hold at the fast corner is under
# 10 ps. Their nets have no extraction until the next, so each cell is timed on its pins' load
# alone, and the shift mode's setup at these ports has 4 ns of port budget to spare.
proc port_hold_slack {port} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay min -to $port -corner fast] {
    set value [get_property $path_end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc scan_output_round {} {
  global build_dir env
  set block [ord::get_db_block]
  set env(EXTRACT_ODB) $build_dir/8_eco.odb
  set env(EXTRACT_SPEF) $build_dir/8_eco_scan.spef
  exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl > $build_dir/8_eco_scan_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_eco_scan.spef
  }
  set ::clock_tree_built 1
  read_strict_sdc constraints/rsq_top_shift.sdc
  set_propagated_clock [all_clocks]
  take_snapshot
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set inserted 0
  set started 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} {
      continue
    }
    set port [get_ports $name]
    set slack [port_hold_slack $port]
    if {$slack eq ""} {
      puts "eco: $name has no hold path that this session times in the shift mode; sign-off judges it"
      continue
    }
    puts [format "eco: %s output hold %.1f ps in the shift mode at the fast corner" $name $slack]
    set count 0
    while {$slack < 10.0 && $count < 8} {
      if {!$started} {
        remove_fillers
        global_route -start_incremental
        set started 1
      }
      set driver [lindex [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set input [[$driver getInst] findITerm A]
      set cell_name scan_hold_[regsub -all {[^A-Za-z0-9]+} $name _]_$count
      set cell [odb::dbInst_create $block $master $cell_name]
      set net [odb::dbNet_create $block ${cell_name}_net]
      [$cell findITerm A] connect [$input getNet]
      $input disconnect
      [$cell findITerm Y] connect $net
      $input connect $net
      lassign [[$driver getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
      incr inserted
      set slack [port_hold_slack $port]
      puts [format "eco: %s after %d delay cells: output hold %.1f ps" $name $count $slack]
    }
  }
  puts "eco: $inserted delay cells ahead of the scan_out ports"
  if {$inserted == 0} {
    return met
  }
  route_changes scan
  return changed
}

# FIRST ROUND HOLD MARGIN
# The first round repairs hold on the routed top to 5 ps, not the partitions' 15 ps: at 15 ps
# the mended top took 2,925 buffers there, and its route stopped at 179 violations on M2 in
# the centre column, where rerouting the nets did not help. The later rounds, on extracted
# routing, take hold to 15 ps.
if {![info exists ::env(ECO_ROUND)]} {
  rename repair_timing repair_timing_first
  proc repair_timing {args} {
    set position [lsearch -exact $args -hold_margin]
    if {"-hold" in $args && $position >= 0} {
      set args [lreplace $args $position+1 $position+1 5]
    }
    repair_timing_first {*}$args
  }
  source flow/eco.tcl
  rename repair_timing {}
  rename repair_timing_first repair_timing
  measure_partition_registers
  file delete {*}[glob -nocomplain $build_dir/8_eco_round*.status]
  for {set round 2} {$round <= 5} {incr round} {
    exec env ECO_ROUND=$round openroad -exit -no_init -threads $::env(THREADS) flow/eco_top.tcl >@ stdout 2>@ stderr
    set file [open $build_dir/8_eco_round$round.status]
    set status [string trim [read $file]]
    close $file
    if {$status ne "changed"} {
      break
    }
  }
  exec env ECO_ROUND=scan openroad -exit -no_init -threads $::env(THREADS) flow/eco_top.tcl >@ stdout 2>@ stderr
} else {
  source flow/common.tcl
  source flow/corners.tcl
  source flow/clock_leaves.tcl
  load_stage 8_eco
  # The first round's cell choices (flow/eco.tcl).
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  proc placement_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  proc pins_of {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  if {$::env(ECO_ROUND) eq "scan"} {
    set status [scan_output_round]
  } else {
    set status [later_round $::env(ECO_ROUND)]
  }
  set file [open $build_dir/8_eco_round$::env(ECO_ROUND).status w]
  puts $file $status
  close $file
}
