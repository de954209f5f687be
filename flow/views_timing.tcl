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
# Timing is brought up to date first. Written in a session that had not yet timed the design,
# the bank's fast model put every clock-to-output arc 6.8 ps earlier than the abstract stage's
# model, which the sign-off runs read (ctl_ready: 192.1 against 198.9 ps at the smallest load),
# and the top's hold read from the views came out 6.5 ps under its sign-off figure. With the
# update the model equals the abstract stage's (before its check arcs are derated below).
sta::worst_slack_cmd max
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
# The setup and hold arcs take the level's own derates (flow/model_checks.tcl), which the
# abstracts that the top's sign-off reads do not, so the partitions' views differ from those
# abstracts in their setup and hold arcs alone.
source flow/model_checks.tcl
derate_model_checks $view_dir/${level}_$view.lib
puts "views: $level $view timing model written"
