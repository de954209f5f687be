source flow/common.tcl
read_db $build_dir/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and the M5 and M6 straps feed the top's own cells and stop half a micron short of the
# partitions, which own M1 to M6. The rows stop a micron short, so the first rail beside a
# partition still lies under the M5 straps. The M7 straps run over the whole die and are the top's
# supply pins. At a 10.8 um pitch the VSS strap in the west gap overhung the end of the M6
# pieces there and got no via, which left the gap's cells 40 mV from VSS, so the pitch is 5.4 um,
# which also doubles the vias down to each partition's M6 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set strap_width 0.544
set strap_spacing 0.224
set strap_pitch 5.4
set strap_offset 2.0
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset

# Every vertical strip of the top's rows between partitions and the core edge needs an M7 pair
# wholly over its M6 pieces. Where the regular pitch leaves a strip without one, a pair of its
# own goes in its middle.
set grid_halo 0.5
set block [ord::get_db_block]
set core [$block getCoreArea]
set edges [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core xMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
}
set edges [lsort -real -unique $edges]
set pair [expr {2 * $strap_width + $strap_spacing}]
set core_x0 [ord::dbu_to_microns [$core xMin]]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set x0 [expr {$left + $grid_halo}]
  set x1 [expr {$right - $grid_halo}]
  if {$x1 - $x0 < $pair || $x1 - $x0 > 20.0} {
    continue
  }
  set covered 0
  for {set x [expr {$core_x0 + $strap_offset}]} {$x < $x1} {set x [expr {$x + $strap_pitch}]} {
    if {$x >= $x0 && $x + $pair <= $x1} {
      set covered 1
    }
  }
  if {!$covered} {
    set offset [expr {0.5 * ($x0 + $x1 - $pair) - $core_x0}]
    add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
      -offset $offset -number_of_straps 1
    puts [format "pdn: M7 pair at %.3f um for the strip from %.3f to %.3f um" $offset $x0 $x1]
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen would set V6 cuts 34 nm apart, and the kit wants 45 nm between them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITION GRID
# Each partition presents its supply on M6 straps, joined here from the M7 straps above.
define_pdn_grid -name partitions -macro -cells {rsq_bank rsq_seq} -orient {R0 MX MY R180} \
  -halo [lrepeat 4 $grid_halo] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/4_pdn_$net.rpt
}
save_checkpoint 4_pdn
