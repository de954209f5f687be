source flow/common.tcl
read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design rsq_bank

# CORE SIZE
# The core is sized for the finished bank, with the scan flops, the spares and an allowance for
# the tree, hold buffers and repair, so placement starts below the target and ends near it. The
# second pass planned 2,873 um2 of cells on a 15% allowance and ended at 2,999 um2 with taps
# (54.6% against 53%): the growth from the spared scan netlist to the routed bank was 20%.
set target_utilization 0.53
set growth 1.20
set spare_share 0.025
set tap_share 0.008
set areas [area_figures]
set final_cells [expr {([dict get $areas cells] + [scan_area_delta]) * (1.0 + $spare_share) * $growth}]
set core_area [expr {($final_cells + [dict get $areas macros]) / ($target_utilization - $tap_share)}]

set macro_width 8.36
set macro_height 33.6
set stack_height [expr {2 * $macro_height}]
set halo 2.0
set strip 15.0
set min_band 12.0
set row_height 0.27
set site_width 0.054

# Every partition has the same core height, so the top's rows line up across the banks and the
# sequencer. It must leave the south band below the macro stacks.
set partition_core_height 92.88
set core_height [expr {round($partition_core_height / $row_height) * $row_height}]
if {$core_height < $stack_height + $halo + $min_band} {
  error "core height $core_height um leaves no south band below the macro stacks"
}
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin 1.08
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
odb::dbDoubleProperty_create $block planned_utilization [expr {100.0 * $target_utilization}]
odb::dbDoubleProperty_create $block planned_cell_area $final_cells

# STAGING MACROS
# Two stacks flush with the north edge, the west one mirrored, so that both pin edges face the
# strip between them. Pair 0 is the west stack and pair 1 the east, each with its low macro
# below. The ingress band lies west of the stacks and the adder lanes east of them.
set macros [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {get_full_name $cell}]]
if {[llength $macros] != 4} {
  error "expected four staging macros, found [llength $macros]"
}
set block_width [expr {2 * $macro_width + $strip}]
set ingress_band [expr {max(10.0, 0.3 * ($core_width - $block_width))}]
set west_x [expr {$margin + $ingress_band}]
set east_x [expr {$west_x + $macro_width + $strip}]
set top_y [snap_down [expr {$margin + $core_height}] 0.048]
set west_x [snap_down $west_x 0.432]
set east_x [snap_down $east_x 0.432]

set slot 0
foreach macro $macros {
  set x [expr {$slot < 2 ? $west_x : $east_x}]
  set y [expr {$top_y - (1 + $slot % 2) * $macro_height}]
  place_on_grid [$block findInst $macro] $x $y [expr {$slot < 2 ? "MY" : "R0"}]
  incr slot
}

# The strip holds the macro pin logic and, later, the hold buffers.
set strip_box [list [expr {$west_x + $macro_width + $halo}] [expr {$top_y - $stack_height}] \
  [expr {$east_x - $halo}] $top_y]
set strip_blockage [odb::dbBlockage_create $block {*}[lmap value $strip_box {ord::microns_to_dbu $value}]]
$strip_blockage setMaxDensity 60

# PINS
# Partial writes enter from the core side. Spine and pass control leave from the east edge near
# the south corner, which is the corner nearest the die centre in every orientation.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
spread_pins [port_names pw_valid pw_ready pw_addr* pw_data*] left \
  [expr {0.1 * $die_height}] [expr {0.95 * $die_height}]
spread_pins [port_names ctl_* sts_*] right 2.0 [expr {0.12 * $die_height}]
spread_pins [port_names sp_out* sp_credit* sp_in*] right \
  [expr {0.14 * $die_height}] [expr {0.75 * $die_height}]
spread_pins [port_names clk rst_n scan_* eco_*] bottom \
  [expr {0.7 * $die_width}] [expr {$die_width - 2.0}]

# TAPS
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $platform_dir/openRoad/tapcell.tcl

set areas [area_figures]
puts [format "floorplan: core %.2f x %.2f um, planned cells %.0f um2, macros %.0f um2, utilization now %.1f%%" \
  $core_width $core_height $final_cells [dict get $areas macros] [dict get $areas utilization]]
save_checkpoint 2_floorplan
