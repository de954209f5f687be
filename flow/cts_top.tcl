# TOP CLOCK NETS
# Left to itself, the tree builder balances the gated branches against each other and strung
# 164 delay buffers (about 1 ns) ahead of the root gates. The top's tree is therefore built on
# its named nets: the clock ports and the nets behind the top's own gates, and never the
# partition feeds, which are taken off the clk port for the build and then balanced against the
# partitions' views.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set feed_root [[$block findInst clkbuf_feed_root] findITerm A]
  if {[$feed_root getNet] ne $clock_net} {
    error "the partition feeds do not start on the clk port"
  }
  $feed_root disconnect

  set nets {}
  foreach inst [$block getInsts] {
    foreach pin {CLK GCLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set feed 0
      foreach load [$net getITerms] {
        if {[string match clkbuf_feed_* [[$load getInst] getName]] || [[[$load getInst] getMaster] isBlock]} {
          set feed 1
        }
      }
      if {[string match clknet_feed_* [$net getName]]} {
        set feed 1
      }
      if {!$feed} {
        dict set nets [$net getName] 1
      }
    }
  }
  puts "cts: tree built on [dict size $nets] top clock nets: [lsort [dict keys $nets]]"
  buffer_scan_hops
  build_clock_tree {*}$args -clk_nets [dict keys $nets]
  remove_root_delays
  set clock_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  insert_delay $clock_net $clock_loads clkbuf_port_root BUFx12f_ASAP7_75t_L [[$block findBTerm clk] getBBox]
  tap_local_gates
  balance_feeds $feed_root
  balance_port_leaves
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  split_clock_leaves [slow_clock_sinks 55] BUFx4_ASAP7_75t_L
  estimate_parasitics -placement
  order_chains_by_arrival
}

# REPEATERS
# Moves load to a chain of buffers from the driver of its net, one every 40 um on an L from the
# driver across, then along, to the load. The first buffer is of first_master, which the
# legalizer settles beside the driver.
proc repeat_to {load name first_master} {
  set block [ord::get_db_block]
  set net [$load getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    error "[$net getName] has no driver to repeat from"
  }
  set step [ord::microns_to_dbu 40.0]
  lassign [pin_xy $driver] x0 y0
  lassign [pin_xy $load] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {$length / $step}]
  $load disconnect
  set input $net
  for {set index 0} {$index <= $count} {incr index} {
    set along [expr {$index == 0 ? 0 : $length * $index / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set master [expr {$index == 0 ? $first_master : "BUFx4f_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $load connect $input
  return [list [ord::dbu_to_microns $length] [expr {$count + 1}]]
}

# SCAN HOPS
# A partition's chain ends in a lockup latch and a BUFx2 at its scan_out pin, which drove the
# 56 fF of a hop across the die in 0.40 ns and missed the half-cycle hop by 85 ps. Nothing
# limits the slew at a partition's input pin, so repair left the hop unbuffered, and at global
# route it read 0.76 ns of slew there. Each hop that leaves a partition gets a strong buffer at
# the pin and repeaters along the way to its load.
proc buffer_scan_hops {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {expr {$load ne $iterm ? $load : [continue]}}]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        error "hop [$net getName] from [$inst getName] has [llength $loads] loads and [llength [$net getBTerms]] ports, expected one load"
      }
      set name scan_hop_[regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
      lassign [repeat_to [lindex $loads 0] $name BUFx6f_ASAP7_75t_L] length count
      puts [format "cts: hop from %s/%s, %.0f um, %d buffers" [$inst getName] [[$iterm getMTerm] getName] $length $count]
    }
  }
  global_connect
}

# LOCAL GATES
# The top's own clock gates other than the root gates are sinks of the tree builder's early
# macro tree, beside the root gates, so their registers (the register block's access flops)
# read 0.17 ns at the tree estimate against a mean of 0.40 ns, and 15 port registers broke the
# port skew limit. Each such gate is moved to the net of the ungated register tree whose arrival,
# with the gate's own branch below it, lands its registers nearest the mean.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [concat $found [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

# The net of the clock port that reaches a pin through buffers alone, or NULL behind a gate.
proc ungated_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return $net
}

# Taps: outputs of the ungated tree's buffers whose nets reach registers and buffers only, each
# with its arrival and place.
proc register_taps {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set clean 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
        set clean 0
      }
    }
    if {!$clean || [ungated_source [$inst findITerm A]] ne $clock_net} {
      continue
    }
    lappend taps [list $net [get_property [sta_pin $output] arrival_max_rise] {*}[pin_xy $output]]
  }
  return $taps
}

# The tap whose arrival, with 0.3 ps for each um of wire to the load, lands nearest the target.
proc nearest_tap {taps iterm target {reach 1e9}} {
  lassign [pin_xy $iterm] x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance > $reach} {
      continue
    }
    set landed [expr {$arrival + 0.3 * $distance}]
    if {$best eq "" || abs($landed - $target) < abs($best_landed - $target)} {
      set best $net
      set best_landed $landed
    }
  }
  if {$best eq ""} {
    error "no tap on the register tree for [[$iterm getInst] getName]"
  }
  return [list $best $best_landed]
}

# The tree builder delays the ungated tree by about 80 ps to match the top datapath's gate,
# which it takes for a sink. That gate is moved onto the tree below, so the delay buffers on
# the ungated trunk go.
proc remove_root_delays {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || [clock_root [[$inst findITerm A] getNet]] ne $clock_net} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "cts: $removed delay buffers taken off the ungated trunk"
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# The top datapath's gate goes first, against the mean of the ungated registers, since its
# registers are most of the top's. Other gates take a tap within 60 um (150 um where none is
# nearer), and a gate more than 15 um from its tap gets a buffer of its own beside it: two gates
# tapped 90 um away read 151 ps of clock slew. A gate whose taps within reach all land early gets BUFx4 delay buffers (25 ps
# each at the slow corner) ahead of its own buffer. With a reach of 150 um, the two south-band
# gates of u_regs were tapped 126 and 149 um away from the tree north of the sequencer, and the
# routed wire round the sequencer put one of their port registers 61 ps after the mean.
# Distance in um from a tap's driver to a pin.
proc tap_distance {taps net iterm} {
  lassign [pin_xy $iterm] x y
  foreach tap $taps {
    if {[lindex $tap 0] eq $net} {
      return [ord::dbu_to_microns [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]]
    }
  }
  return 0.0
}

# For a local gate: the tap within reach that, with 0.3 ps for each um of wire, the gate's own
# buffer where the tap is over 15 um away (or wherever delay is added) and up to twelve BUFx4
# delay buffers of 25 ps, lands nearest the target. Ties go to fewer buffers. Returns the net,
# the arrival, the distance, whether buffers stand and how many delay buffers, or an empty net.
proc padded_tap {taps iterm target reach} {
  global buffer_delay delay_step
  lassign [pin_xy $iterm] x y
  set best [list "" 0.0 0.0 0 0]
  set best_error 1e9
  set best_count 99
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance > $reach} {
      continue
    }
    set base [expr {$arrival + 0.3 * $distance}]
    set options {}
    if {$distance <= 15.0} {
      lappend options [list $base 0 0]
    }
    set buffered [expr {$base + $buffer_delay}]
    set delays [expr {$buffered < $target ? min(12, int(round(($target - $buffered) / $delay_step))) : 0}]
    lappend options [list [expr {$buffered + $delays * $delay_step}] 1 $delays]
    foreach option $options {
      lassign $option landed use count
      set error [expr {abs($landed - $target)}]
      set buffers [expr {$use + $count}]
      if {$error < $best_error - 1.0 || (abs($error - $best_error) <= 1.0 && $buffers < $best_count)} {
        set best [list $net $landed $distance $use $count]
        set best_error $error
        set best_count $buffers
      }
    }
  }
  return $best
}

proc tap_local_gates {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock_net [[$block findBTerm clk] getNet]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [ungated_source [$inst findITerm CLK]] eq $clock_net} {
      lappend gates $inst
    }
  }
  set top_gate [$block findInst u_icg_top.u_cell]
  set gates [concat [list $top_gate] [lsearch -all -inline -not -exact $gates $top_gate]]
  global buffer_delay delay_step
  set buffer_delay 22.0
  set delay_step 25.0

  foreach inst $gates {
    set taps [register_taps]
    set entry [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lappend taps [list $clock_net [get_property [sta_pin $entry] arrival_max_rise] {*}[pin_xy $entry]]
    set clock_iterm [$inst findITerm CLK]
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    if {$inst eq $top_gate} {
      set below [dict create]
      foreach iterm $registers {
        dict set below $iterm 1
      }
      set others {}
      foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && ![dict exists $below $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend others $iterm
        }
      }
      set mean [mean_arrival $others]
    } else {
      set mean [mean_clock_arrival clk slow]
    }
    set branch [expr {[mean_arrival $registers] - [get_property [sta_pin $clock_iterm] arrival_max_rise]}]
    set target [expr {$mean - $branch}]

    if {$inst eq $top_gate} {
      lassign [nearest_tap $taps $clock_iterm $target] best best_arrival
      set distance [tap_distance $taps $best $clock_iterm]
      set buffered [expr {$distance > 15.0}]
      if {$buffered} {
        lassign [nearest_tap $taps $clock_iterm [expr {$target - $buffer_delay}]] best best_arrival
        set distance [tap_distance $taps $best $clock_iterm]
        set best_arrival [expr {$best_arrival + $buffer_delay}]
      }
      set delays 0
    } else {
      lassign [padded_tap $taps $clock_iterm $target 60.0] best best_arrival distance buffered delays
      if {$best eq ""} {
        lassign [padded_tap $taps $clock_iterm $target 150.0] best best_arrival distance buffered delays
      }
      if {$best eq ""} {
        error "no tap on the register tree within 150 um of [$inst getName]"
      }
    }
    lassign [pin_xy $clock_iterm] x y
    $clock_iterm disconnect
    if {$buffered} {
      set feed $best
      set name clkbuf_gate_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
      for {set index 0} {$index <= $delays} {incr index} {
        set buffer_name [expr {$index < $delays ? "${name}_delay_$index" : $name}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $buffer_name]
        set output [odb::dbNet_create $block ${buffer_name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $output
      }
      $clock_iterm connect $feed
    } else {
      $clock_iterm connect $best
    }
    estimate_parasitics -placement
    puts [format "cts: gate %s (%d registers, branch %.0f ps) moved to %s at %.0f ps with %d delay buffers, target %.0f ps, %.0f um away" \
      [$inst getName] [llength $registers] $branch [$best getName] $best_arrival $delays $target $distance]
  }
}

# PARTITION FEEDS
# A partition's port registers must see the clock at the top's mean register arrival. Their
# arrival is that of the partition's clk pin, read with the feeds back on the clk port, plus the
# partition's insertion delay from its views. The later side is then held back by delay buffers,
# one at a time: the top's tree behind the clk port where the latest partition lies beyond the
# top's mean, and each feed that lands early at the feed's start.
proc partition_insertion {master corner} {
  global partition_build
  set file $partition_build/$master/${master}_${corner}_insertion.txt
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {^([0-9.]+) ps} $text -> value]} {
    error "$file holds no insertion delay"
  }
  return $value
}

proc partition_arrivals {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals {}
  foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_seq} {
    set master [[[$block findInst $partition] getMaster] getName]
    dict set arrivals $partition [expr {[get_property [get_pins $partition/clk] arrival_max_rise] + [partition_insertion $master slow]}]
  }
  return $arrivals
}

# Puts a buffer between a net and the given loads, beside the first load or in a given box. The
# top's tree gets a strong root buffer at the clk pin, since the tree builder left its root
# 120 um from the pin, on the port's own driver.
proc insert_delay {net loads name {master BUFx4_ASAP7_75t_L} {box ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$box eq ""} {
    lassign [pin_xy [lindex $loads 0]] x y
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + [ord::microns_to_dbu 1.5]}]
  }
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc balance_feeds {feed_root} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set_propagated_clock [all_clocks]
  $feed_root connect $clock_net
  set tolerance 12.0
  set limit 16

  # Top's tree behind the clk port
  for {set index 0} {1} {incr index} {
    set arrivals [partition_arrivals]
    set mean [mean_clock_arrival clk slow]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    if {$latest - $mean <= $tolerance} {
      break
    }
    if {$index == $limit} {
      error [format "cts: the top's registers are still %.0f ps before the latest partition" [expr {$latest - $mean}]]
    }
    set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] && $iterm ne $feed_root ? $iterm : [continue]}}]
    insert_delay $clock_net $loads clkbuf_root_delay_$index
    puts [format "cts: top mean %.0f ps, latest partition %.0f ps, delay buffer %d ahead of the top's tree" $mean $latest $index]
  }

  # Each feed at its start
  foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_seq} {
    for {set index 0} {1} {incr index} {
      set arrival [dict get [partition_arrivals] $partition]
      set mean [mean_clock_arrival clk slow]
      if {$mean - $arrival <= $tolerance} {
        break
      }
      if {$index == $limit} {
        error [format "cts: %s is still %.0f ps early after %d delay buffers" $partition [expr {$mean - $arrival}] $limit]
      }
      set first [[$block findInst clkbuf_feed_${partition}_0] findITerm A]
      insert_delay [$first getNet] [list $first] clkbuf_feed_${partition}_delay_$index
    }
  }

  set arrivals [partition_arrivals]
  set mean [mean_clock_arrival clk slow]
  dict for {partition arrival} $arrivals {
    puts [format "cts: %s port registers at %.0f ps, top mean %.0f ps, difference %+.0f ps" $partition $arrival $mean [expr {$arrival - $mean}]]
  }
}

# PORT REGISTER LEAVES
# The tree builder left the top's registers about 100 ps apart, with the always-on event
# registers last, and the registers on port paths must lie within 5% of the period (59 ps) of
# the mean. A leaf whose port registers land more than 25 ps from the mean is fed from the tap
# within 50 um whose arrival moves them nearest the mean.
proc top_port_registers {} {
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {[string first / $cell] < 0 && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set flops $cell $pin
    }
  }
  set starts [lmap port [all_inputs] {expr {[regexp {^(clk|pclk|scan_)} [get_full_name $port]] ? [continue] : $port}}]
  set ends [lmap port [all_outputs] {expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
  set found [dict create]
  foreach pin [concat [get_fanout -from $starts -endpoints_only -flat] [get_fanin -to $ends -startpoints_only -flat]] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {[dict exists $flops $cell] && ![regexp {/(SI|SE)$} $name]} {
      dict set found $cell [dict get $flops $cell]
    }
  }
  return [dict values $found]
}

# The net above a clock net's buffers: the clock port's or a gate's output.
proc clock_root {net} {
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Taps below one root, so that a leaf never leaves its gate's branch: outputs of trunk buffers,
# whose nets drive buffers only.
proc branch_taps {root} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [[$inst findITerm A] getNet] eq "NULL"} {
      continue
    }
    set clean 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![string match BUF* [$master getName]]} {
        set clean 0
      }
    }
    if {$clean && [clock_root [[$inst findITerm A] getNet]] eq $root} {
      lappend taps [list $net [get_property [sta_pin $output] arrival_max_rise] {*}[pin_xy $output]]
    }
  }
  return $taps
}

# A late leaf far out on its branch, such as the event registers' at the south edge on a tree
# whose root stands north of the sequencer, is fed from the nearest net on its own path back to
# the root that lies within 60 um, over a chain of BUFx4 (about 25 ps each at the slow corner).
proc feed_leaf_early {leaf target} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  lassign [pin_xy $input] x y
  set net [$input getNet]
  set chosen ""
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lassign [pin_xy $driver] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set landed [expr {[get_property [sta_pin $driver] arrival_max_rise] + 0.3 * $distance}]
    if {$distance <= 60.0 && $landed <= $target - 12.0} {
      set chosen $net
      set chosen_landed $landed
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen eq ""} {
    return 0
  }
  set count [expr {int(round(($target - $chosen_landed) / 25.0))}]
  $input disconnect
  set feed $chosen
  for {set index 0} {$index < $count} {incr index} {
    set name clkbuf_early_[$leaf getName]_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  $input connect $feed
  puts [format "cts: leaf %s fed from %s at %.0f ps over %d buffers, target %.0f ps" \
    [$leaf getName] [$chosen getName] $chosen_landed $count $target]
  return 1
}

proc balance_port_leaves {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set leaves [dict create]
  foreach pin [top_port_registers] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict lappend leaves [[$driver getInst] getName] [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
  }
  set moved 0
  dict for {name offsets} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($offset) <= 25.0} {
      continue
    }
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set own [[$leaf findITerm Y] getNet]
    set candidates [lmap tap [branch_taps [clock_root [$input getNet]]] {expr {[lindex $tap 0] ne $own ? $tap : [continue]}}]
    set target [expr {[get_property [sta_pin $input] arrival_max_rise] - $offset}]
    set best ""
    if {![catch {nearest_tap $candidates $input $target 50.0} found]} {
      lassign $found best landed
      if {$best eq [$input getNet] || abs($landed - $target) > abs($offset) - 10.0} {
        set best ""
      }
    }
    if {$best eq "" || abs($landed - $target) > 15.0} {
      if {$offset > 0 && [feed_leaf_early $leaf $target]} {
        incr moved
      }
      continue
    }
    $input disconnect
    $input connect $best
    incr moved
    puts [format "cts: leaf %s (%d port registers, %+.0f ps from the mean) fed from %s at %.0f ps, target %.0f ps" \
      $name [llength $offsets] $offset [$best getName] $landed $target]
  }
  puts "cts: $moved port register leaves moved"
}

# SCAN ORDER BY CLOCK ARRIVAL
# The scan stage stitches the top's flops by place, before the tree exists. On the routed top
# of the mended RTL, 1,009 of 2,335 scan hops captured up to 20 ps after their launch, and a
# direct QN-to-SI hop then has about 22 ps of hold at the fast corner less that skew, so the
# ECO's 15 ps hold margin took a buffer on most of them (2,925 in one round) and their routes
# crowded the centre column. Each run of flops between two lockup latches (one clock branch)
# is stitched again here: its flops are grouped by the leaf net that clocks them, groups go in
# order of falling mean arrival, and each group keeps the place order that the scan stage gave
# it. A hop then captures no later than it launches, up to the spread of one leaf. The runs,
# their lockup latches and the chain ends stay as the scan stage made them; a synchronizer's
# two stages stay together, first stage ahead. The flop that drives scan_out stays last: with
# the earliest group there, scan_out[7] missed output hold in the shift mode by 30 ps.
proc scan_successor {net depth} {
  if {$depth > 8} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $iterm]
    } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend found [list lockup $iterm]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      dict set ::scan_hop_buffers [$inst getName] 1
      if {[llength [lsearch -all -inline [lmap bterm [$output getBTerms] {$bterm getName}] scan_out*]] > 0} {
        lappend found [list exit $iterm]
      } else {
        foreach next [scan_successor $output [expr {$depth + 1}]] {
          lappend found $next
        }
      }
    }
  }
  return $found
}

proc scan_output_net {inst} {
  set pin [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
  if {[$pin getNet] eq "NULL"} {
    error "scan element [$inst getName] has no output net"
  }
  return [$pin getNet]
}

# Buffers that the walk passed on the scan hops and that drive nothing after the stitching.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $::scan_hop_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      dict unset ::scan_hop_buffers $name
      incr removed
      set again 1
    }
  }
  return $removed
}

proc later_captures {hops} {
  set count 0
  foreach {launch capture} $hops {
    set a [get_property [sta_pin [$launch findITerm CLK]] arrival_max_rise]
    set b [get_property [sta_pin [$capture findITerm CLK]] arrival_max_rise]
    if {$b > $a + 1.0} {
      incr count
    }
  }
  return $count
}

proc order_chains_by_arrival {} {
  set block [ord::get_db_block]
  set seq [$block findInst u_seq]
  set ::scan_hop_buffers [dict create]
  set total_before 0
  set total_after 0
  for {set chain 0} {[$seq findITerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$seq findITerm "scan_out\[$chain\]"] getNet]
    # Each run is kept with the net that feeds its first flop now, so that repeaters ahead of
    # it (a partition's hop) stay, and with the pin that its last flop feeds.
    set runs {}
    set run {}
    while {1} {
      set next [scan_successor $net 0]
      if {[llength $next] != 1} {
        error "chain $chain: [llength $next] scan loads on [$net getName], expected one"
      }
      lassign [lindex $next 0] kind iterm
      if {$kind eq "flop"} {
        if {[lsearch -exact $run [$iterm getInst]] >= 0} {
          error "chain $chain loops at [[$iterm getInst] getName]"
        }
        if {[llength $run] == 0} {
          set entry [$iterm getNet]
        }
        lappend run [$iterm getInst]
        set net [scan_output_net [$iterm getInst]]
        continue
      }
      if {[llength $run] > 0} {
        lappend runs [list $entry $run $iterm $kind]
      }
      set run {}
      if {$kind eq "exit"} {
        break
      }
      set net [scan_output_net [$iterm getInst]]
    }

    set flop_count 0
    set before 0
    set after 0
    foreach item $runs {
      lassign $item entry run terminal kind
      incr flop_count [llength $run]
      set hops {}
      for {set i 1} {$i < [llength $run]} {incr i} {
        lappend hops [lindex $run [expr {$i - 1}]] [lindex $run $i]
      }
      incr before [later_captures $hops]

      # Units: a synchronizer's first stage with the second stage that follows it.
      set units {}
      for {set i 0} {$i < [llength $run]} {incr i} {
        set inst [lindex $run $i]
        set name [$inst getName]
        if {[string match *.stage1* $name]} {
          set second [lindex $run [expr {$i + 1}]]
          if {$second eq "" || [$second getName] ne [string map {.stage1 .stage2} $name]} {
            error "chain $chain: synchronizer stage $name is not followed by its second stage"
          }
          lappend units [list $inst $second]
          incr i
        } else {
          lappend units [list $inst]
        }
      }

      # The chain's last unit drives scan_out, whose output hold the tree stage balanced as a
      # port register's, so it stays last.
      set last_unit {}
      if {$kind eq "exit"} {
        set last_unit [lindex $units end]
        set units [lrange $units 0 end-1]
      }

      # Groups by the leaf net of each unit's first flop, in order of falling mean arrival.
      set groups [dict create]
      set sums [dict create]
      foreach unit $units {
        set clock_pin [[lindex $unit 0] findITerm CLK]
        set leaf [[$clock_pin getNet] getName]
        dict lappend groups $leaf $unit
        dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0.0) + \
          [get_property [sta_pin $clock_pin] arrival_max_rise]}]
      }
      set keyed {}
      dict for {leaf members} $groups {
        lappend keyed [list [expr {[dict get $sums $leaf] / [llength $members]}] $leaf]
      }
      set order {}
      foreach entry_key [lsort -real -decreasing -index 0 $keyed] {
        foreach unit [dict get $groups [lindex $entry_key 1]] {
          lappend order {*}$unit
        }
      }

      lappend order {*}$last_unit
      set previous $entry
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [scan_output_net $inst]
      }
      $terminal disconnect
      $terminal connect $previous

      set hops {}
      for {set i 1} {$i < [llength $order]} {incr i} {
        lappend hops [lindex $order [expr {$i - 1}]] [lindex $order $i]
      }
      incr after [later_captures $hops]
    }
    puts "cts: chain $chain, $flop_count top flops in [llength $runs] runs: hops that capture later than they launch $before before and $after after ordering by arrival"
    incr total_before $before
    incr total_after $after
  }
  puts "cts: [remove_unloaded_buffers] buffers left without loads removed from the scan hops"
  puts "cts: scan hops that capture later than they launch: $total_before before, $total_after after ordering by arrival"
  global_connect
}

source flow/clock_leaves.tcl
source flow/cts.tcl
