source flow/common.tcl
source flow/corners.tcl
load_stage 8_eco
read_built_sdc
set block [ord::get_db_block]

# DATABASE AND NETLIST
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_checkpoint 9_final
write_def $build_dir/9_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/9_final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $build_dir/9_final_pg.v
write_sdc -no_timestamp $build_dir/9_final.sdc

# GDS
# The staging and descriptor macros have no layout in the kit, so they stay empty black boxes.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lef_dir $platform_dir/lef
set stream [list $python flow/stream.py $build_dir/9_final.def $build_dir/9_final.gds --top $level \
  --tech $platform_dir/KLayout/asap7.lyt --lef $lef_dir/asap7_tech_1x_201209.lef \
  --allow-empty {fakeregfile_.*|fakeram7_.*}]
foreach vt {L R SL} {
  lappend stream --lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef \
    --gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  lappend stream --lef $lef_dir/$macro.lef
}
if {$level eq "rsq_top"} {
  foreach partition $partitions {
    lappend stream --lef $partition_build/$partition/$partition.lef --block $partition_build/$partition/9_final.gds
  }
}
exec {*}$stream >@ stdout 2>@ stderr

# PARASITICS
# ASAP7 has one set of extraction rules. The SPEF is read for each corner on its own, which
# the fast corner's hold needs to match sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_final.spef
}

# REPORTS
file delete $build_dir/9_final_latency.rpt
report_clock_latencies $build_dir/9_final_latency.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -group_path_count 5 > $build_dir/9_final_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -group_path_count 5 > $build_dir/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/9_final_electrical.rpt
lassign [timing_summary "final"] wns tns hold
set fillers [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]
puts "final: [llength [$block getInsts]] instances, $fillers of them fillers"
