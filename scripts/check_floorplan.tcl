source flow/common.tcl

set odb_file $build_dir/5_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set failures 0

proc report_check {name passed detail} {
  global failures
  puts "check $name: [expr {$passed ? "PASS" : "FAIL"}] $detail"
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}]
}

# TARGETS
# Both partitions share one core height, so the sequencer stands beside the south banks.
set targets {
  rsq_bank {utilization 53.0 core_height 92.88 macro fakeregfile_128x64 macro_count 4 segments 2}
  rsq_seq  {utilization 54.0 core_height 92.88 macro fakeram7_64x28 macro_count 2 segments 8}
}
if {![dict exists $targets $level]} {
  error "no floorplan targets for $level"
}
set target [dict get $targets $level]
set halo 2.0
set seq_stack_gap 0.48
set min_strip 10.0
set growth_margin [dict get {rsq_bank 1.20 rsq_seq 1.21} $level]
set spare_share_min 2.0
set spare_square 25.0
set slvt_max 35.0
set highest_layer M6

set core_box [box_microns [$block getCoreArea]]
set die_box [box_microns [$block getDieArea]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $die_box die_x0 die_y0 die_x1 die_y1

set macros {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend std_cells $inst
  }
}

# UTILIZATION
# The core is sized for the finished level, so the placed cells must leave the growth for the
# tree and repair inside the planned area, and the planned area must meet the target.
set areas [area_figures]
set core_area [dict get $areas core]
set property [odb::dbDoubleProperty_find $block planned_cell_area]
set planned_cells [expr {$property eq "NULL" ? 0.0 : [$property getValue]}]
set now [dict get $areas utilization]
set planned [expr {100.0 * ($planned_cells + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
set goal [dict get $target utilization]
report_check utilization [expr {abs($planned - $goal) <= 1.0 && $now <= $goal}] \
  [format "now %.1f%%, planned %.1f%% for a target of %.1f%% (core %.2f x %.2f um)" \
    $now $planned $goal [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
set core_height [expr {$core_y1 - $core_y0}]
report_check outline [expr {abs($core_height - [dict get $target core_height]) < 0.27}] \
  [format "core %.2f x %.2f um, target height %.2f um" \
    [expr {$core_x1 - $core_x0}] $core_height [dict get $target core_height]]
report_check cell_growth [expr {[dict get $areas cells] * $growth_margin <= $planned_cells * 1.02}] \
  [format "placed cells %.0f um2, planned final %.0f um2" [dict get $areas cells] $planned_cells]

# MACROS
set macro_boxes {}
set faults {}
set masters_seen 0
foreach macro $macros {
  set box [box_microns [$macro getBBox]]
  lappend macro_boxes $box
  if {[[$macro getMaster] getName] eq [dict get $target macro]} {
    incr masters_seen
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$macro getName] not fixed"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    lappend faults "[$macro getName] outside the core"
  }
}
if {$masters_seen != [dict get $target macro_count]} {
  lappend faults "$masters_seen [dict get $target macro] macros, expected [dict get $target macro_count]"
}
report_check macros [expr {[llength $faults] == 0}] [join $faults "; "]

# KEEP-OUTS
set intruders {}
foreach inst $std_cells {
  set box [box_microns [$inst getBBox]]
  foreach macro_box $macro_boxes {
    lassign $macro_box x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      lappend intruders [$inst getName]
    }
  }
}
report_check keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within the ${halo} um halo [lrange $intruders 0 4]"

# ORIENTATION
# The pin edge of a macro is the side that holds its write enable or address pins.
proc pin_side {macro} {
  foreach name {wen_in we_in addr_in[0] waddr_in[0]} {
    set iterm [$macro findITerm $name]
    if {$iterm ne "NULL"} {
      set pin [$iterm getBBox]
      set box [$macro getBBox]
      return [expr {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax] ? "west" : "east"}]
    }
  }
  return unknown
}

set faults {}
set columns [dict create]
foreach macro $macros {
  dict lappend columns [[$macro getBBox] xMin] $macro
}
if {$level eq "rsq_bank"} {
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 2} {
    lappend faults "[llength $xs] macro columns, expected two stacks"
  } else {
    lassign $xs west_x east_x
    foreach {x side orient} [list $west_x east MY $east_x west R0] {
      set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
      if {[llength $stack] != 2} {
        lappend faults "stack at [microns $x] um holds [llength $stack] macros"
        continue
      }
      if {[[[lindex $stack 0] getBBox] yMax] != [[[lindex $stack 1] getBBox] yMin]} {
        lappend faults "stack at [microns $x] um is not abutted"
      }
      if {abs([microns [[[lindex $stack 1] getBBox] yMax]] - $core_y1) > 0.3} {
        lappend faults "stack at [microns $x] um is not flush with the north edge"
      }
      set names [lmap macro $stack {$macro getName}]
      set pair [expr {$side eq "east" ? 0 : 1}]
      if {![string match *pair${pair}_low* [lindex $names 0]] || ![string match *pair${pair}_high* [lindex $names 1]]} {
        lappend faults "stack at [microns $x] um holds $names, expected pair $pair with its low macro below"
      }
      foreach macro $stack {
        if {[$macro getOrient] ne $orient} {
          lappend faults "[$macro getName] is [$macro getOrient], expected $orient"
        }
        if {[pin_side $macro] ne $side} {
          lappend faults "[$macro getName] has its pins [pin_side $macro], away from the strip"
        }
      }
    }
    set west_edge [microns [[[lindex [dict get $columns $west_x] 0] getBBox] xMax]]
    set strip [expr {[microns $east_x] - $west_edge}]
    if {$strip < $min_strip} {
      lappend faults [format "logic strip %.2f um, less than %.1f" $strip $min_strip]
    }
  }
} else {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  if {[llength [dict keys $columns]] != 1} {
    lappend faults "macros are not in one stack"
  } elseif {abs([microns [[[lindex $stack 1] getBBox] yMin]] - [microns [[[lindex $stack 0] getBBox] yMax]] - $seq_stack_gap) > 1e-3} {
    lappend faults [format "descriptor macros %.3f um apart, expected %.2f um" \
      [expr {[microns [[[lindex $stack 1] getBBox] yMin]] - [microns [[[lindex $stack 0] getBBox] yMax]]}] $seq_stack_gap]
  }
  foreach macro $stack {
    if {[$macro getOrient] ne "R0" || [pin_side $macro] ne "west"} {
      lappend faults "[$macro getName] is [$macro getOrient] with pins [pin_side $macro], expected R0 facing west"
    }
    if {[microns [[$macro getBBox] xMin]] - $core_x0 < $min_strip} {
      lappend faults "[$macro getName] leaves less than $min_strip um of logic to the west"
    }
  }
  set strip 0.0
}
report_check orientation [expr {[llength $faults] == 0}] [join $faults "; "]

# PIN SIDES
# Each rule gives a name pattern, the edge, and the span along that edge as fractions of its
# length, from west or south.
set command_west {^cmd_(valid|ready)\[[01]\]$|^cmd_data\[([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7])\]$}
set pin_rules {
  rsq_bank {
    {^pw_} left 0.10 0.95
    {^(ctl_|sts_)} right 0.0 0.12
    {^sp_} right 0.12 0.80
    {^(clk|rst_n|scan_|eco_)} bottom 0.5 1.0
  }
  rsq_seq {
    COMMAND_WEST left 0.70 0.95
    {^cmd_} right 0.70 0.95
    {^(ctl0_|sts0_)} left 0.93 1.0
    {^(ctl2_|sts2_)} right 0.93 1.0
    {^(ctl1_|sts1_)} left 0.55 0.74
    {^(ctl3_|sts3_)} right 0.55 0.74
    {^drn_head_} top 0.2 0.8
    {^clk$} top 0.45 0.55
    {^(rst_n|en_|seq_idle|chain_done|err|evt|scan_)} bottom 0.0 1.0
  }
}
set rules [string map [list COMMAND_WEST [list $command_west]] [dict get $pin_rules $level]]
set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes [box_microns $box]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique $layers] ne $highest_layer} {
      lappend faults "$name has pins on [lsort -unique $layers], expected $highest_layer"
    }
    continue
  }
  incr signal_pins
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] pin shapes"
    continue
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set side [expr {$x0 <= $die_x0 + 1e-3 ? "left" : $x1 >= $die_x1 - 1e-3 ? "right" :
    $y0 <= $die_y0 + 1e-3 ? "bottom" : $y1 >= $die_y1 - 1e-3 ? "top" : "inside"}]
  set along [expr {$side in {left right} ? (($y0 + $y1) / 2 - $die_y0) / ($die_y1 - $die_y0) :
    (($x0 + $x1) / 2 - $die_x0) / ($die_x1 - $die_x0)}]
  set layer [lindex $layers 0]
  set matched 0
  foreach {pattern rule_side low high} $rules {
    if {[regexp $pattern $name]} {
      set matched 1
      if {$side ne $rule_side || $along < $low - 0.01 || $along > $high + 0.01} {
        lappend faults [format "%s on %s at %.2f, expected %s %.2f to %.2f" $name $side $along $rule_side $low $high]
      }
      set expected_layer [expr {$side in {left right} ? "M4" : "M5"}]
      if {$layer ne $expected_layer} {
        lappend faults "$name on $layer, expected $expected_layer"
      }
      break
    }
  }
  if {!$matched} {
    lappend faults "$name has no pin rule"
  }
}
report_check pin_sides [expr {[llength $faults] == 0}] \
  "$signal_pins signal pins, [llength $faults] misplaced [lrange $faults 0 5]"

# ROUTING LAYERS
set faults {}
set top_layer [[[ord::get_db_tech] findLayer $highest_layer] getRoutingLevel]
if {[[[ord::get_db_tech] findLayer $highest_routing_layer] getRoutingLevel] > $top_layer} {
  lappend faults "flow routes up to $highest_routing_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_layer} {
        lappend faults "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
report_check routing_layers [expr {[llength $faults] == 0}] \
  "signal $lowest_routing_layer to $highest_routing_layer, limit $highest_layer [lrange [lsort -unique $faults] 0 4]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers, scan inputs and one lockup latch
# to its scan_out port. Buffers that repair added on the way are followed.
proc scan_loads {net port} {
  set found {}
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    lappend found PORT
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output $port]
      }
    }
  }
  return $found
}

set segments [dict get $target segments]
set faults {}
set on_chain [dict create]
set lengths {}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains != $segments} {
  lappend faults "$chains scan inputs, expected $segments"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last_flop NULL
  set lockups 0
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net "scan_out\[$chain\]"]
    if {$loads eq "PORT"} {
      set ended 1
      break
    }
    if {[llength $loads] != 1} {
      lappend faults "chain $chain breaks at net [$net getName] with [llength $loads] scan loads"
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend faults "chain $chain passes [$inst getName] twice"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set last_flop $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {!$ended} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$lockups != 1} {
    lappend faults "chain $chain has $lockups lockup latches"
  }
  if {$last_flop ne "NULL"} {
    set data [[$last_flop findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]] > 0 || [string match -nocase *sync* [$last_flop getName]]} {
      lappend faults "chain $chain ends on [$last_flop getName], a synchronizer's first stage"
    }
  }
  lappend lengths $length
}
set flops 0
set missing {}
foreach inst $std_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    if {![string match SDFH* $master]} {
      lappend missing "[$inst getName] ($master)"
    } elseif {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing] > 0} {
  lappend faults "[llength $missing] flops not on a chain [lrange $missing 0 4]"
}
report_check scan [expr {[llength $faults] == 0}] \
  "$chains chains of [join $lengths {, }] flops, $flops flops in all [lrange $faults 0 4]"

# SPARES
proc group_of {name} {
  if {[regexp {^(spare_[^_]+(?:_r[0-9]+)?)_} $name -> group]} {
    return $group
  }
  return ""
}

set spare_area 0.0
set groups [dict create]
set group_place [dict create]
foreach inst $std_cells {
  set group [group_of [$inst getName]]
  if {$group eq ""} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  regexp {^([A-Z]+[0-9]*)x} [$master getName] -> kind
  dict lappend groups $group $kind
  set box [$inst getBBox]
  dict set group_place $group [list [microns [$box xMin]] [microns [$box yMin]]]
}
set faults {}
set share [expr {100.0 * $spare_area / [dict get $areas cells]}]
if {$share < $spare_share_min} {
  lappend faults [format "spares are %.2f%% of the cell area" $share]
}
dict for {group kinds} $groups {
  foreach kind {NAND2 NOR2 INV AOI22 AO22 XOR2} {
    if {$kind ni $kinds} {
      lappend faults "$group has no $kind"
    }
  }
  if {[llength [lsearch -all $kinds SDFH]] < 2} {
    lappend faults "$group has fewer than two flops"
  }
}

# Every 25 um square inside the core, tried at 2.5 um steps, must hold a group unless macros
# and their halos cover it.
proc covered_area {square} {
  global macro_boxes halo
  lassign $square x0 y0 x1 y1
  set area 0.0
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($x1, $bx1 + $halo) - max($x0, $bx0 - $halo)}]
    set dy [expr {min($y1, $by1 + $halo) - max($y0, $by0 - $halo)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * $dy}]
    }
  }
  return $area
}

set empty {}
set squares 0
set last_x [expr {$core_x1 - $spare_square}]
set last_y [expr {$core_y1 - $spare_square}]
for {set y $core_y0} {$y <= $last_y + 1e-6} {set y [expr {$y + 2.5}]} {
  for {set x $core_x0} {$x <= $last_x + 1e-6} {set x [expr {$x + 2.5}]} {
    set square [list $x $y [expr {$x + $spare_square}] [expr {$y + $spare_square}]]
    if {[covered_area $square] >= $spare_square * $spare_square - 1.0} {
      continue
    }
    incr squares
    set held 0
    dict for {group place} $group_place {
      lassign $place gx gy
      if {$gx >= $x && $gx < $x + $spare_square && $gy >= $y && $gy < $y + $spare_square} {
        set held 1
        break
      }
    }
    if {!$held} {
      lappend empty [format "(%.1f, %.1f)" $x $y]
    }
  }
}
if {[llength $empty] > 0} {
  lappend faults "[llength $empty] squares without a group [lrange $empty 0 4]"
}
if {$level eq "rsq_bank"} {
  foreach macro $macros {
    if {![string match *_low* [$macro getName]]} {
      continue
    }
    set pin [box_microns [[$macro findITerm wen_in] getBBox]]
    set near 0
    dict for {group place} $group_place {
      lassign $place gx gy
      if {abs($gx - [lindex $pin 0]) < 10.0 && abs($gy - [lindex $pin 1]) < 10.0 &&
          [llength [lsearch -all [dict get $groups $group] SDFH]] >= 6} {
        set near 1
      }
    }
    if {!$near} {
      lappend faults "no group with six flops beside the write port of [$macro getName]"
    }
  }
}
report_check spares [expr {[llength $faults] == 0}] \
  [format "%d groups, %.1f um2, %.2f%% of cells, %d squares of %.0f um tried %s" [dict size $groups] \
    $spare_area $share $squares $spare_square [lrange $faults 0 4]]

# THRESHOLD VOLTAGE MIX
set slvt 0
foreach inst $std_cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / [llength $std_cells]}]
report_check slvt_share [expr {$slvt_share <= $slvt_max}] \
  [format "%d of %d cells SLVT, %.1f%%" $slvt [llength $std_cells] $slvt_share]

if {$failures > 0} {
  puts "FAIL check_floorplan $level: $failures checks failed on $odb_file"
  exit 1
}
puts "PASS check_floorplan $level on $odb_file"
