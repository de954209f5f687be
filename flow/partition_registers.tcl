source flow/common.tcl

# PARTITION REGISTER ARRIVALS
# The top's ECO stage runs this once for each partition and corner. It writes the number of the
# partition's registers and their mean clock arrival behind its clk port, as the SDC's helper
# counts them for a port reference: every register with an active clock edge, clock gates and
# macros left out, each at the midpoint of its early and late arrival. Flat timing counts the
# core ports' delays from the register nearest the mean over the whole die, the partitions'
# registers included, and the top's later ECO rounds estimate that mean from these figures
# (flow/eco_top.tcl, FLAT PORT REFERENCE).
set view $::env(CORNER)
set corner [dict get {slow SS fast FF} $view]
set output $::env(REGISTERS_OUT)
read_db $build_dir/9_final.odb
read_timing $corner

# The SDC that the partition's views were written from, without its driving cells
# (flow/abstract.tcl). The clk port then has no input slew, so each arrival here is at most the
# one behind the top's clock gate, and the estimated flat mean lies no later than the true one.
set sdc $build_dir/abstract_$view.sdc
if {![file readable $sdc]} {
  error "partition_registers: $sdc is missing; the partition's abstract stage writes it"
}
set ::clock_tree_built 1
read_strict_sdc $sdc
read_spef $build_dir/9_final.spef
set_propagated_clock [all_clocks]

lassign [::clock_arrival::measure clk] name pins means
if {[dict size $pins] == 0 || [dict size $means] != 1} {
  error "partition_registers: $level has no propagated clk registers at the $view corner"
}
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set file [open $output w]
puts $file [format "%s %s registers %d mean %.3f ps" $level $view [dict size $pins] $mean]
close $file
puts [format "partition_registers: %s %s corner: %d registers, mean clock arrival %.1f ps" \
  $level $view [dict size $pins] $mean]
