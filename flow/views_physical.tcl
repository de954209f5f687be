source flow/views_common.tcl
open_view

# LEF
# The same abstract as the partitions' own. Every layer the level uses is covered whole, and the
# supply pins are the top layer's straps.
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

# NETLISTS
# The logical netlist leaves out fillers, decaps and taps, and keeps the tie cells, which drive
# nets. The physical netlist keeps every instance and adds the supply pins.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $view_dir/$level.v
write_verilog -include_pwr_gnd $view_dir/${level}_physical.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the one extraction stands for every corner and the
# corners differ only in their cell libraries. Extraction rewrites the wires it reads, so it comes
# last and the database is not saved.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${level}_slow.spef
foreach view {typical fast} {
  file copy -force $view_dir/${level}_slow.spef $view_dir/${level}_$view.spef
}
puts "views: $level LEF, netlists and parasitics written, [llength $physical_masters] physical-only masters left out of $level.v"
