# TOP CLOCK NETS
# The root gates stand at the clock root and each drives its partition over a buffered feed.
# Left to itself, the tree builder balances the gated branches against each other and strung
# 164 delay buffers (about 1 ns) ahead of the root gates. The top's tree is therefore built on
# its named nets: the clock ports and the nets behind the top's own gates, and never the
# partition feeds, which balance against the partitions' views instead.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  set block [ord::get_db_block]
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
      if {!$feed} {
        dict set nets [$net getName] 1
      }
    }
  }
  puts "cts: tree built on [dict size $nets] top clock nets: [lsort [dict keys $nets]]"
  buffer_scan_hops
  build_clock_tree {*}$args -clk_nets [dict keys $nets]
  tap_local_gates
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  split_clock_leaves [slow_clock_sinks 55] BUFx4_ASAP7_75t_L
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
  }
  return $net
}

proc tap_local_gates {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set clock_net [[$block findBTerm clk] getNet]

  # Taps: outputs of the ungated tree's buffers whose nets reach registers and buffers only.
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

  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_icg_* [$inst getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {[ungated_source $clock_iterm] ne $clock_net} {
      continue
    }
    set clock_pin [sta_pin $clock_iterm]
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set sum 0.0
    foreach iterm $registers {
      set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    set branch [expr {$sum / [llength $registers] - [get_property $clock_pin arrival_max_rise]}]
    set target [expr {$mean - $branch}]

    # Nearest arrival to the target, with 0.3 ps for each um of wire to the gate.
    lassign [pin_xy $clock_iterm] x y
    set best ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      set cost [expr {abs($arrival - $target) + 0.3 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      error "no tap on the register tree for [$inst getName]"
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    puts [format "cts: gate %s (%d registers, branch %.0f ps) moved to %s at %.0f ps, target %.0f ps" \
      [$inst getName] [llength $registers] $branch [$best getName] $best_arrival $target]
  }
}

source flow/clock_leaves.tcl
source flow/cts.tcl
