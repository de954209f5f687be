# SLOW CLOCK SINKS
# The tree builder clusters sinks before legalization and hold repair have moved them, and some
# leaves end far from a few of their registers: the top's small pclk tree got a leaf 90 um from
# its registers, and a gated leaf of the sequencer reached two of its six registers over 35 um
# (121 ps against the 60 ps clock slew limit). Register clock pins whose slew is over the limit
# get a leaf buffer of their own at their centre, fed from the old leaf net.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Returns {net {clock pins}} for each clock net that has register clock pins with a slew over
# limit (in the library unit, ps) at any loaded corner.
proc slow_clock_sinks {limit} {
  set found {}
  foreach pin [get_pins -quiet */CLK] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    dict lappend found $net $iterm
  }
  return $found
}

# Moves each group of far pins to a new leaf buffer placed at their centre, for the legalizer to
# settle, and returns the new buffers.
proc split_clock_leaves {groups master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  foreach {net pins} $groups {
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [pin_xy $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    set buffer [odb::dbInst_create $block $master clkbuf_slew_$name]
    set leaf [odb::dbNet_create $block clknet_slew_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts "clock leaves: [llength $pins] pins of [$net getName] moved to [$buffer getName]"
  }
  return $buffers
}
