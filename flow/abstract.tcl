source flow/common.tcl

# CORNER
# Each view is written in a session of its own, so that the fast and typical views never take
# the slow corner's clock-to-output.
set view $::env(CORNER)
set corner [dict get {slow SS fast FF typical TT} $view]
read_db $build_dir/9_final.odb
read_timing $corner

# CONSTRAINTS
# The views are written without the input driving cell, which write_timing_model would
# otherwise count into every input arc. The top applies its own drivers.
set source [open $::env(FUNC_SDC)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build_dir/abstract_$view.sdc
set output [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $output
set ::clock_tree_built 1
read_strict_sdc $view_sdc
read_spef $build_dir/9_final.spef
set_propagated_clock [all_clocks]

# CLOCK INSERTION
# The top balances each partition's clock feed against the mean clock arrival, at this corner,
# of the partition's port registers: those that an input port other than clk and scan reaches,
# and those that reach an output port other than scan. Scan pins do not count.
set flops [dict create]
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  dict set flops [string range $name 0 [string last / $name]-1] $pin
}
set starts [lmap port [all_inputs] {expr {[regexp {^(clk|scan_)} [get_full_name $port]] ? [continue] : $port}}]
set ends [lmap port [all_outputs] {expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
set reached [concat [get_fanout -from $starts -endpoints_only -flat] [get_fanin -to $ends -startpoints_only -flat]]
set port_flops [dict create]
foreach pin $reached {
  set name [get_full_name $pin]
  set cell [string range $name 0 [string last / $name]-1]
  if {[dict exists $flops $cell] && ![regexp {/(SI|SE)$} $name]} {
    dict set port_flops $cell [dict get $flops $cell]
  }
}
if {[dict size $port_flops] == 0} {
  error "abstract: $level has no port registers on clk"
}
set sum 0.0
foreach pin [dict values $port_flops] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "abstract: no clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + $arrival}]
}
set insertion [expr {$sum / [dict size $port_flops]}]
set output [open $build_dir/${level}_${view}_insertion.txt w]
puts $output [format "%.1f ps mean clock arrival at %d port registers, %s corner" $insertion [dict size $port_flops] $view]
close $output
puts [format "abstract: %s %s insertion %.1f ps at %d port registers" $level $view $insertion [dict size $port_flops]]

# TIMING VIEW
write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib

# PHYSICAL VIEW
# Every layer up to M6 is taken by the partition, so the obstructions cover them whole. The
# supply pins are the M6 straps.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
puts "abstract: $level $view view written"
