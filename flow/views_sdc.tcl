source flow/views_common.tcl
set mode $::env(MODE)
set view $::env(CORNER)

# READ
# The SDC is read as sign-off reads it, one corner a session on the extracted parasitics with
# the clocks propagated, and written once for each corner. Each port delay counts from the
# register nearest that corner's mean clock arrival, which differs between corners. One file
# read at both corners on the top put setup 5.5 ps and shift-mode hold 9 ps off the sign-off
# figures.
open_view $view
set ::clock_tree_built 1
read_strict_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# WRITE
set sdc_file $view_dir/${level}_${mode}_$view.sdc
write_sdc -no_timestamp $sdc_file
set stream [open $sdc_file]
set written [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $written]} {
  error "views: $sdc_file still sources a file"
}
puts "views: $level $mode $view SDC written, [llength [split $written \n]] lines, no source"
