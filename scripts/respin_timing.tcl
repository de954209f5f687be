source flow/common.tcl
source flow/corners.tcl

read_db $::env(TIMING_ODB)
read_corners
set_wire_models
read_built_sdc
set report $::env(TIMING_REPORT)
set label $::env(TIMING_LABEL)

# PARASITICS
# Without a SPEF every net is estimated from placement, as the flow does before routing.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# NETS OF THE CHANGE
set through {}
if {[info exists ::env(TIMING_NETS)] && $::env(TIMING_NETS) ne ""} {
  foreach name [split [string trim [read [set file [open $::env(TIMING_NETS)]]]] \n] {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net ne ""} {
      lappend through $net
    }
  }
  close $file
}

# SLACK BY CORNER
# Slacks come in the SDC's unit (ps) and are reported in ns.
set output [open $report w]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set worst [worst_slack -$delay -corner $corner]
    set line [format "timing: %s, %s, %s corner, %s WNS %.3f ns" $label $parasitics $corner $check [expr {$worst / 1000.0}]]
    if {[llength $through] > 0} {
      set paths [find_timing_paths -through $through -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] > 0} {
        append line [format ", through the change %.3f ns" [expr {[get_property [lindex $paths 0] slack] / 1000.0}]]
      }
    }
    puts $line
    puts $output $line
  }
}
puts $output ""
close $output
foreach corner {slow fast} {
  if {[llength $through] > 0} {
    tee -append -file $report [list report_checks -through $through -path_delay max -corner $corner -format full \
      -fields {slew cap fanout} -digits 3]
    tee -append -file $report [list report_checks -through $through -path_delay min -corner $corner -format full \
      -fields {slew cap fanout} -digits 3]
  } else {
    tee -append -file $report [list report_checks -path_delay max -corner $corner -format full -digits 3]
  }
}
