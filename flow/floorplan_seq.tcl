source flow/common.tcl
read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design rsq_seq

# CORE SIZE
# Sized for the finished sequencer as the bank is. The core is exactly as tall as the bank's, so
# the sequencer stands beside the two south banks with the crossbar north of it, and the width
# takes the area that the netlist needs. The second pass planned 3,828 um2 of cells on a 15%
# allowance and ended at 4,029 um2 with taps (56.4% against 54%): its growth was 21%.
set target_utilization 0.54
set growth 1.21
set spare_share 0.025
set tap_share 0.008
set areas [area_figures]
set final_cells [expr {([dict get $areas cells] + [scan_area_delta]) * (1.0 + $spare_share) * $growth}]
set core_area [expr {($final_cells + [dict get $areas macros]) / ($target_utilization - $tap_share)}]

set row_height 0.27
set site_width 0.054
set bank_core_height 92.88
set core_height [expr {round($bank_core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin 1.08
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
odb::dbDoubleProperty_create $block planned_utilization [expr {100.0 * $target_utilization}]
odb::dbDoubleProperty_create $block planned_cell_area $final_cells

# DESCRIPTOR MACROS
# Both macros stand one above the other in the middle of the north half, with their pin edges
# facing west toward the write stage and the step generators. The upper macro's first output
# pin lies 48 nm above its lower edge, and abutted, the router could not reach it without
# breaking the M4 spacing to the lower macro's obstruction. A gap of 10 M4 tracks clears it.
set macros [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_64x28" *] {get_full_name $cell}]]
if {[llength $macros] != 2} {
  error "expected two descriptor macros, found [llength $macros]"
}
set macro_width 14.63
set macro_height 6.0
set halo 2.0
set stack_gap 0.48
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set macro_x [expr {$margin + 0.5 * ($core_width - $macro_width) + 4.0}]
set macro_y [expr {$margin + 0.75 * $core_height - $macro_height}]
set slot 0
foreach macro $macros {
  place_on_grid [$block findInst $macro] $macro_x [expr {$macro_y + $slot * ($macro_height + $stack_gap)}] R0
  incr slot
}

# Every macro input needs about 50 ps of hold, and the flops that feed them are close, so the
# band in front of the pin edges is kept half empty in global placement for the hold buffers.
set stack [[$block findInst [lindex $macros 0]] getBBox]
set band_x1 [expr {[ord::dbu_to_microns [$stack xMin]] - $halo}]
set band_y0 [expr {[ord::dbu_to_microns [$stack yMin]] - $halo}]
set band_box [list [expr {$band_x1 - 10.0}] $band_y0 $band_x1 [expr {$band_y0 + 2 * $macro_height + $stack_gap + 2 * $halo}]]
set band_blockage [odb::dbBlockage_create $block {*}[lmap value $band_box {ord::microns_to_dbu $value}]]
$band_blockage setMaxDensity 50

# PINS
# The top places the sequencer with its north edge just above the channels between the banks.
# From the north corners down, each side edge holds the pass control of the north bank, the
# command ports where the channel meets the edge, and the pass control of the south bank beside
# the south bank's own control pins. The drain head faces the crossbar north, and events, scan,
# gate enables and status face the top's control south. The clock enters at the middle of the
# north edge: the top's root gate for the sequencer stands at this pin, where the die-port
# command valids that wake the gate meet, since the commands arrive at both die edges at the
# channels' height, just above the sequencer's north edge.
set west_commands [concat [bus_bits cmd_valid 0 1] [bus_bits cmd_ready 0 1] [bus_bits cmd_data 0 127]]
set east_commands [concat [bus_bits cmd_valid 2 3] [bus_bits cmd_ready 2 3] [bus_bits cmd_data 128 255]]
set command_top [expr {$die_height - 6.0}]
set command_bottom [expr {$die_height - 26.0}]
set south_control_bottom [expr {$command_bottom - 10.0}]
spread_pins [port_names ctl0_* sts0_*] left [expr {$command_top + 0.5}] [expr {$die_height - 1.5}]
spread_pins [port_names ctl2_* sts2_*] right [expr {$command_top + 0.5}] [expr {$die_height - 1.5}]
spread_pins $west_commands left $command_bottom $command_top
spread_pins $east_commands right $command_bottom $command_top
spread_pins [port_names ctl1_* sts1_*] left $south_control_bottom [expr {$command_bottom - 0.5}]
spread_pins [port_names ctl3_* sts3_*] right $south_control_bottom [expr {$command_bottom - 0.5}]
set heads [port_names drn_head_*]
set half [expr {[llength $heads] / 2}]
spread_pins [lrange $heads 0 [expr {$half - 1}]] top [expr {0.25 * $die_width}] [expr {0.46 * $die_width}]
spread_pins [lrange $heads $half end] top [expr {0.54 * $die_width}] [expr {0.75 * $die_width}]
spread_pins clk top [expr {0.5 * $die_width}] [expr {0.5 * $die_width}]
spread_pins [port_names rst_n en_* seq_idle chain_done err* evt* scan_*] bottom 2.0 [expr {$die_width - 2.0}]

# TAPS
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $platform_dir/openRoad/tapcell.tcl

set areas [area_figures]
puts [format "floorplan: core %.2f x %.2f um, planned cells %.0f um2, macros %.0f um2, utilization now %.1f%%" \
  $core_width $core_height $final_cells [dict get $areas macros] [dict get $areas utilization]]
save_checkpoint 2_floorplan
