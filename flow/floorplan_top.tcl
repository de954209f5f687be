source flow/common.tcl
read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design rsq_top

set block [ord::get_db_block]

# PARTITION OUTLINES
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "no block abstract for $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size rsq_bank] bank_width bank_height
lassign [master_size rsq_seq] seq_width seq_height

# DIE AND CORE
# Banks stand at the four corners behind the port-buffer strip, with a plain channel between
# the two banks of each column. The centre column holds the sequencer with top area on both
# sides for the south banks' spine wires.
set margin 1.08
set strip 4.0
set channel 10.0
set side_gap 11.0
set south_band 14.0
set seq_rise 4.8
set row_height 0.27
set site_width 0.054

set die_width [expr {2.0 * ($strip + $bank_width + $side_gap) + $seq_width}]
set die_height [expr {2.0 * ($strip + $bank_height) + $channel}]
set die_width [expr {ceil(($die_width - 2.0 * $margin) / $site_width) * $site_width + 2.0 * $margin}]
set die_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height) * $row_height + 2.0 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# place_macro moves each copy by less than a track so that its pins, mirrored or not, lie on
# the top's routing tracks.
set west_x $strip
set east_x [expr {$die_width - $strip - $bank_width}]
set south_y $strip
set north_y [expr {$die_height - $strip - $bank_height}]
set banks {
  u_bank0 west north R0
  u_bank1 west south MX
  u_bank2 east north MY
  u_bank3 east south R180
}
foreach {name column row orient} $banks {
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [inst_box u_bank0] - bank0_y0 bank0_x1 -
lassign [inst_box u_bank1] - - - bank1_y1
lassign [inst_box u_bank2] bank2_x0 - - -
set channel_y0 $bank1_y1
set channel_y1 $bank0_y0

# The sequencer's top edge rises a little above the channels, where its command pins meet them,
# unless its height pushes it into the south band of root gates and APB logic.
set seq_x [expr {0.5 * ($bank0_x1 + $bank2_x0 - $seq_width)}]
set seq_y [expr {max($margin + $south_band, $channel_y1 + $seq_rise - $seq_height)}]
place_macro -macro_name u_seq -location [list $seq_x $seq_y] -orientation R0
lassign [inst_box u_seq] seq_x0 seq_y0 seq_x1 seq_y1

foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_seq} {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# Pins on M4 must sit on its horizontal tracks and pins on M5 on its vertical ones, 12 nm
# from the origin at a 48 nm pitch.
set off_track 0
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_seq} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set along [expr {[$layer getName] eq "M4" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {($along - 12) % 48 != 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "$off_track partition pins are off the routing tracks"
}

# FLOORPLAN LIMITS
set west_gap [expr {$seq_x0 - $bank0_x1}]
set east_gap [expr {$bank2_x0 - $seq_x1}]
set channel_height [expr {$channel_y1 - $channel_y0}]
if {$west_gap < 10.0 || $east_gap < 10.0} {
  error [format "sequencer side gaps %.2f and %.2f um, below 10 um" $west_gap $east_gap]
}
if {$channel_height > 12.0} {
  error [format "bank channels %.2f um, above 12 um" $channel_height]
}
if {$seq_y1 > $die_height - $margin - 20.0} {
  error [format "sequencer top edge at %.2f um leaves no room for the crossbar and drain" $seq_y1]
}

# PIN SIDES OF THE BANKS
# Each copy must show its partial-write pins to the die edge and its spine pins to the centre.
proc pin_centre {inst_name pattern} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + 0.5 * [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]]}]
    set sum_y [expr {$sum_y + 0.5 * [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]]}]
    incr count
  }
  if {$count == 0} {
    error "$inst_name has no pins matching $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set centre_y [expr {0.5 * ($channel_y0 + $channel_y1)}]
foreach {name column row orient} $banks {
  lassign [inst_box $name] x0 y0 x1 y1
  lassign [pin_centre $name pw_*] pw_x -
  lassign [pin_centre $name sp_*] spine_x spine_y
  set outer_x [expr {$column eq "west" ? $x0 : $x1}]
  set inner_x [expr {$column eq "west" ? $x1 : $x0}]
  if {abs($pw_x - $outer_x) > 1.0} {
    error "$name: partial-write pins are not on the die-edge side"
  }
  if {abs($spine_x - $inner_x) > 1.0 || abs($spine_y - $centre_y) > abs(0.5 * ($y0 + $y1) - $centre_y)} {
    error "$name: spine pins do not face the die centre"
  }
}

# TOP PINS
# Partial-write pins face the bank pin they feed, so each crosses the strip straight. Commands
# enter beside the channel that carries them to the sequencer.
proc place_pin_at {name side along} {
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
  switch $side {
    left   { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
    right  { place_pin -pin_name $name -layer M4 -location [list $width $along] -pin_size {0.24 0.024} -force_to_die_boundary }
  }
}

foreach {name column row orient} $banks {
  set core [string index $name end]
  set side [expr {$column eq "west" ? "left" : "right"}]
  set inst [$block findInst $name]
  foreach port [port_names pw${core}_valid pw${core}_ready pw${core}_data* pw${core}_addr*] {
    regsub "^pw${core}_" $port pw_ bank_pin
    set box [[$inst findITerm $bank_pin] getBBox]
    place_pin_at $port $side [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set commands [port_names cmd${core}_* pw${core}_chain*]
  if {$row eq "north"} {
    spread_pins $commands $side [expr {$centre_y + 0.5}] [expr {$channel_y1 + 0.08 * $bank_height}]
  } else {
    spread_pins $commands $side [expr {$channel_y0 - 0.03 * $bank_height}] [expr {$centre_y - 0.5}]
  }
}

# The drain leaves north over the centre column. Events, APB, scan, clocks and resets enter
# south, with the clocks in the middle above the clock root.
set column_x0 [expr {$bank0_x1 + 2.0}]
set column_x1 [expr {$bank2_x0 - 2.0}]
spread_pins [port_names drn_*] top $column_x0 $column_x1
set south_groups [list \
  [port_names evt0* evt1*] \
  [port_names scan_*] \
  [port_names clk rst_n pclk presetn] \
  [port_names apb_*] \
  [port_names evt2* evt3*]]
set south_count [llength [concat {*}$south_groups]]
set pitch [expr {($column_x1 - $column_x0) / ($south_count + 2 * [llength $south_groups])}]
set along [expr {$column_x0 + $pitch}]
foreach group $south_groups {
  set end [expr {$along + ([llength $group] - 1) * $pitch}]
  spread_pins $group bottom $along $end
  set along [expr {$end + 3.0 * $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] top pins are not placed: [lrange $unplaced 0 9]"
}

# WAKE TERMS
# A partition's root gate sees the clock one partition insertion delay (about 0.25 ns) before the
# mean register arrival that the die ports' 470 ps count from, so a port's wake term has about
# 0.4 ns to reach its gate. Synthesis folds the wake terms into a tree of wide ORs with the
# gate's other terms, on slow inputs of OR4x1 (151 ps at the slow corner) or OR5 cells. Each
# enable's OR tree is rebuilt so the terms that come from die ports enter a two-input OR right
# before the gate, four of them (the sequencer's command valids) through two NOR2 and a NAND2.
source flow/wake_terms.tcl

# The output net of an OR of the given nets, built of the fastest two-input cells for four.
proc or_of {nets name} {
  set block [ord::get_db_block]
  set library [ord::get_db]
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  set output [odb::dbNet_create $block ${name}_net]
  if {[llength $nets] == 4} {
    set first [odb::dbInst_create $block [$library findMaster NOR2x2_ASAP7_75t_SL] ${name}_nor0]
    set second [odb::dbInst_create $block [$library findMaster NOR2x2_ASAP7_75t_SL] ${name}_nor1]
    set last [odb::dbInst_create $block [$library findMaster NAND2x2_ASAP7_75t_SL] ${name}_nand]
    set first_net [odb::dbNet_create $block ${name}_nor0_net]
    set second_net [odb::dbNet_create $block ${name}_nor1_net]
    [$first findITerm A] connect [lindex $nets 0]
    [$first findITerm B] connect [lindex $nets 1]
    [$second findITerm A] connect [lindex $nets 2]
    [$second findITerm B] connect [lindex $nets 3]
    [$first findITerm Y] connect $first_net
    [$second findITerm Y] connect $second_net
    [$last findITerm A] connect $first_net
    [$last findITerm B] connect $second_net
    [$last findITerm Y] connect $output
    return $output
  }
  set master [expr {[llength $nets] == 2 ? "OR2x2_ASAP7_75t_SL" : "OR[llength $nets]x1_ASAP7_75t_SL"}]
  set gate [odb::dbInst_create $block [$library findMaster $master] $name]
  foreach net $nets pin {A B C D E} {
    if {$net ne ""} {
      [$gate findITerm $pin] connect $net
    }
  }
  [$gate findITerm Y] connect $output
  return $output
}

# The terms of the OR tree that drives a net: the inputs of its OR gates, taken down through each
# OR gate whose output has no other load.
proc or_terms {iterm gates_name} {
  upvar $gates_name gates
  set inst [$iterm getInst]
  lappend gates $inst
  set terms {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$input getNet]
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver ne "" && [regexp {^OR\d} [[[$driver getInst] getMaster] getName]] \
        && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      lappend terms {*}[or_terms $driver gates]
    } else {
      lappend terms $net
    }
  }
  return $terms
}

foreach name {u_icg_bank0 u_icg_bank1 u_icg_bank2 u_icg_bank3 u_icg_seq u_icg_top} {
  set driver [[$block findInst $name.u_cell] findITerm ENA]
  while {1} {
    set net [$driver getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set driver [[$driver getInst] findITerm A]
  }
  if {$driver eq "" || ![regexp {^OR(\d)x} [[[$driver getInst] getMaster] getName] -> width] || $width < 3} {
    puts "floorplan: $name enable has no wide OR to split"
    continue
  }
  set gates {}
  set late {}
  set early {}
  foreach net [or_terms $driver gates] {
    if {[reaches_port $net 3]} {
      lappend late $net
    } else {
      lappend early $net
    }
  }
  if {[llength $late] == 0 || [llength $late] > 4 || [llength $early] == 0 || [llength $early] > 5} {
    puts "floorplan: $name enable has [llength $late] port terms and [llength $early] others, left as synthesized"
    continue
  }
  set output [$driver getNet]
  foreach gate $gates {
    set inner [[$gate findITerm Y] getNet]
    odb::dbInst_destroy $gate
    if {$inner ne $output} {
      odb::dbNet_destroy $inner
    }
  }
  set port_net [or_of $late ${name}_wake_port]
  set last [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_SL] ${name}_wake_or]
  [$last findITerm A] connect $port_net
  [$last findITerm B] connect [or_of $early ${name}_wake_rest]
  [$last findITerm Y] connect $output
  puts "floorplan: $name enable rebuilt, [llength $late] port terms ([join [lmap net $late {$net getName}]]) into ${name}_wake_or, [llength $gates] OR gates replaced"
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which placement puts beside its pin in the
# strip. Clocks get theirs from the tree, and scan_en is held in every mode.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in {clk pclk scan_en} || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_[regsub -all {[][]} $name _]
}

# insert_buffer puts each buffer on its pin, off the rows. Placement places them from scratch.
foreach inst [$block getInsts] {
  if {[string match port_* [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}

# TAPS
set halo 1.0
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $platform_dir/openRoad/tapcell.tcl

# ROOT GATES
# The top datapath's gate stands in a row just above the clk pin, on the ungated clock, beside
# the always-on control that drives its enable. Each partition's gate stands at that partition's
# clk pin, at the end of its feed, so it sees the clock one partition insertion delay before the
# partition's registers and lies near the die ports whose wake terms it takes.
proc place_in_row {inst x y taken_name} {
  upvar $taken_name taken
  global margin row_height site_width
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set site [ord::microns_to_dbu $site_width]
  set site_y [ord::microns_to_dbu [expr {$margin + round(($y - $margin) / $row_height) * $row_height}]]
  set x [ord::microns_to_dbu [expr {$margin + round(($x - $margin) / $site_width) * $site_width}]]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $site_y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row under [$inst getName] at ([format %.2f $x] um, [format %.2f $y] um)"
  }
  if {![info exists taken($site_y)]} {
    set taken($site_y) {}
    foreach other [$block getInsts] {
      if {[$other isPlaced] && [[$other getBBox] yMin] == $site_y} {
        lappend taken($site_y) [list [[$other getBBox] xMin] [[$other getBBox] xMax]]
      }
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken($site_y) {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$x1 + $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $site_y
  $inst setPlacementStatus FIRM
  lappend taken($site_y) [list $x [expr {$x + $width}]]
}

set clock_pin [[$block findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set root_y [ord::dbu_to_microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
place_in_row [$block findInst u_icg_top.u_cell] [expr {$root_x - 1.0}] [expr {$margin + 3.0}] taken

# PARTITION CLOCK FEEDS
# Each partition's feed runs on the ungated clock from a root buffer beside the clk pin to its
# gate, along the south band, up the side gap beside the sequencer and along the channel, since
# the clock layers cannot cross a partition. A large buffer stands every 45 um of the way; left
# to placement, the buffers gathered at the gate and the root buffer 200 um from the pin. The gate
# drives the partition's clk pin, 1.5 um away. The tree stage balances each feed against the
# partition's insertion delay.
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_step 45.0
set band_y [expr {$margin + 3.0}]
set clock_net [[$block findBTerm clk] getNet]
set feed_root [odb::dbInst_create $block $feed_master clkbuf_feed_root]
set feed_root_net [odb::dbNet_create $block clknet_feed_root]
$feed_root_net setSigType CLOCK
[$feed_root findITerm A] connect $clock_net
[$feed_root findITerm Y] connect $feed_root_net
place_in_row $feed_root [expr {$root_x + 1.0}] $band_y taken

# The point at a given length along a path of corners.
proc point_along {corners along} {
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $length} {
      set fraction [expr {$length > 0 ? $along / $length : 0.0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set along [expr {$along - $length}]
  }
  return [lrange $corners end-1 end]
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_seq} {
  set gate [$block findInst u_icg_[string range $name 2 end].u_cell]
  set partition_clock [[[$block findInst $name] findITerm clk] getNet]
  if {$gate eq "NULL" || [[$gate findITerm GCLK] getNet] ne $partition_clock} {
    error "$name/clk is not driven by its root gate"
  }
  set pin_box [[[$block findInst $name] findITerm clk] getBBox]
  set box [[$block findInst $name] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {abs([$pin_box yMin] - [$box yMin]) < abs([$pin_box yMax] - [$box yMax])} {
    set gate_y [expr {$pin_y - 1.5 - $row_height}]
  } else {
    set gate_y [expr {$pin_y + 1.5}]
  }
  place_in_row $gate [expr {$pin_x - 0.5}] $gate_y taken

  set clock_iterm [$gate findITerm CLK]
  if {[$clock_iterm getNet] ne $clock_net} {
    error "[$gate getName] is not on the ungated clock"
  }
  set gap_x [expr {$pin_x < 0.5 * $die_width ? 0.5 * ($bank0_x1 + $seq_x0) : 0.5 * ($seq_x1 + $bank2_x0)}]
  set corners [list $root_x $band_y $gap_x $band_y $gap_x $gate_y $pin_x $gate_y]
  set length [expr {abs($gap_x - $root_x) + abs($gate_y - $band_y) + abs($pin_x - $gap_x)}]
  set count [expr {max(1, int(ceil($length / $feed_step)) - 1)}]
  $clock_iterm disconnect
  set feed $feed_root_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $feed_master clkbuf_feed_${name}_$index]
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_feed_${name}_$index]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    place_in_row $buffer {*}[point_along $corners [expr {($index + 1) * $length / ($count + 1)}]] taken
  }
  $clock_iterm connect $feed
  puts [format "floorplan: %s gate at its clk pin (%.1f, %.1f), feed of %.0f um with %d buffers" \
    $name $pin_x $pin_y $length $count]
}

# Spine, drain and control logic gather in the centre column, so the channels are kept for
# command wires and their repeaters.
foreach {y0 y1} [list $channel_y0 $channel_y1] {
  foreach {x0 x1} [list $margin [expr {$bank0_x1 + $halo}] [expr {$bank2_x0 - $halo}] [expr {$die_width - $margin}]] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setMaxDensity 30
  }
}

set areas [area_figures]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]
puts [format "floorplan: bank %.2f x %.2f um, sequencer %.2f x %.2f um at (%.2f, %.2f)" \
  $bank_width $bank_height $seq_width $seq_height $seq_x0 $seq_y0]
puts [format "floorplan: channels %.2f um, sequencer gaps %.2f and %.2f um, cells %.0f um2, utilization now %.1f%%" \
  $channel_height $west_gap $east_gap [dict get $areas cells] [dict get $areas utilization]]
save_checkpoint 2_floorplan
