source flow/views_common.tcl
set view $::env(CORNER)

# CORNER
# One corner a session, so that no view takes another corner's clock-to-output.
open_view $view

# CONSTRAINTS
# The model is built on the written functional SDC less its input drivers, which
# write_timing_model would otherwise add to every arc.
set stream [open $view_dir/${level}_func_$view.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*set_driving_cell\s}]
close $stream
set model_sdc $view_dir/logs/${level}_${view}_model.sdc
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $model_sdc

# MODEL
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
puts "views: $level $view timing model written"
