source flow/common.tcl
load_checkpoint 4_pdn
read_strict_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $lowest_routing_layer-$highest_routing_layer \
  -clock $lowest_routing_layer-$highest_routing_layer

# CONSTRAINT CHECK
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup found unconstrained or unclocked paths"
}

# PORT BUFFERS
# Each switching port gets a buffer of its own, so the top sees one small pin load and one
# driver. The scan ports get theirs when the chains are stitched.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
set density 0.62
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design

# The legalizer takes partial blockages for hard ones, so the blockages in front of the macro
# pins, which have done their work in global placement, are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SPARES AND SCAN CHAINS
source flow/spares.tcl
source flow/scan_chains.tcl

tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup found unconstrained or unclocked paths after stitching"
}

# The chain nets are left to the repair after the tree. A second repair_design in this session,
# after the stitcher's odb edits, crashed in findFlatDbNet (signal 11) on one netlist.

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# TIMING
estimate_parasitics -placement
# The margin is in the libraries' time unit, ps, like every other stage's.
if {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 10
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -group_path_count 5 > $build_dir/5_place_paths.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set areas [area_figures]
puts [format "placed: WNS %.3f ns, TNS %.3f ns, cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [expr {$wns * 1e9}] [expr {$tns * 1e9}] [dict get $areas cells] [dict get $areas taps] \
  [dict get $areas macros] [dict get $areas utilization]]
report_checks -path_delay max -digits 3
save_checkpoint 5_place
write_def $build_dir/5_place.def
