source flow/common.tcl
source flow/corners.tcl
load_stage 5_place
set ::clock_tree_built 0
read_strict_sdc $::env(FUNC_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SCAN ENABLE
# The functional constraints hold scan_en at 0, so every repair so far has left its net alone,
# although it reaches every flop and clock gate and switches in the shift mode. It is buffered
# here with the case analysis lifted for the one repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# MACRO CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which clocks them well ahead of
# the registers. They are taken off the clock net here and hung on register leaves below.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# SPARE FLOPS
# The spare flops are left with an open clock pin by the spares step, so they join the ungated
# clock here and the tree treats them as ordinary sinks.
set spare_flops 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match SDFH* [[$inst getMaster] getName]] && [$clock_pin getNet] eq "NULL"} {
    $clock_pin connect $clock_net
    incr spare_flops
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off, $spare_flops open flop clock pins joined"

# CLOCK TREE
# The tree builder counts clock gates as macro sinks and by default groups them over a macro's
# height (67 um), which strung gates from both sides of a macro stack on one net. Groups are
# held to 15 um, the reach of one leaf buffer.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 15 \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# MACRO CLOCK LEAVES
# A leaf of the ungated tree drives registers and reaches the clk port through buffers alone.
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers [llength [lsearch -all [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] SDFH*]]
  if {$registers > 0 && [ungated $inst]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "no leaf of the ungated clock tree found"
}

# Each macro's two clock pins load about 50 fF, a hundred times a register's, so each macro
# gets a leaf buffer of its own beside its pins, a sibling of the nearest ungated leaf. A
# BUFx16f drives that load in about the time a leaf BUFx8 drives its registers, which keeps
# the macro on the registers' arrival.
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
# The macros are taken in order of name, so that the buffers are made in the same order in every
# run: sorting the database handles ordered them by address, which changes from run to run, and
# the netlist order that follows changed the global route of a clean build.
set macros [dict create]
foreach iterm $macro_clock_pins {
  dict set macros [[$iterm getInst] getName] [$iterm getInst]
}
foreach macro [lmap name [lsort [dict keys $macros]] {dict get $macros $name}] {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block clknet_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]]
  $net setSigType CLOCK
  set feed [[$best findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName] clocked by $name beside its pins, fed from [$feed getName]"
}
global_connect

# LEGALIZE
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# TREE REPORT
read_built_sdc
estimate_parasitics -placement
report_cts -out_file $build_dir/6_cts_tree.rpt
file delete $build_dir/6_cts_latency.rpt
report_clock_latencies $build_dir/6_cts_latency.rpt
timing_summary "tree built"

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one, both with the tree's
# propagated clocks. Margins are in ps, the unit of the libraries. Hold is repaired here to
# zero only, since global route moves it by up to 70 ps and its own repair holds the margin.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold repair may use the kit's delay cells (HB*), which the placement barred with the other
# weak cells. One of them does the work of three buffers at the macro inputs.
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 0
set_dont_use {HB*_ASAP7_75t_L}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK RULE
# Trunk nets, which drive buffers and gates rather than registers, get double spacing on the
# clock layers to keep coupling off the long runs. Leaf nets keep the default rule.
set tech [ord::get_db_tech]
create_ndr -name clock_trunk \
  -spacing [concat {*}[lmap layer $clock_layers {list $layer [ord::dbu_to_microns [expr {2 * [[$tech findLayer $layer] getSpacing]}]]}]] \
  -width [concat {*}[lmap layer $clock_layers {list $layer [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]}]]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
  if {[llength $sinks] > 0 && [llength [lsearch -all -not -regexp [lmap master $sinks {$master getName}] {^(BUF|ICG)}]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on the clock_trunk rule"

# REPORTS
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -group_path_count 5 > $build_dir/6_cts_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -group_path_count 5 > $build_dir/6_cts_hold.rpt
report_clock_latencies $build_dir/6_cts_latency.rpt
lassign [timing_summary "cts"] wns tns hold
set areas [area_figures]
puts [format "cts: cells %.1f um2, utilization %.1f%%" [dict get $areas cells] [dict get $areas utilization]]
save_checkpoint 6_cts
