# DERATED CHECK ARCS
# write_timing_model leaves the SDC's timing derates out of every arc (the written models are the
# same with the derates set to 1). Delay arcs are derated again at the level above, whose SDC
# derates every cell's delay arcs, the models' among them, but setup and hold arcs are checks,
# which that derate does not touch. So a view's input checks lacked the level's own on-chip
# variation: on the bank's slow view, its setup arcs were 11.0 to 30.4 ps (median 15.9) and its
# hold arcs 14.0 to 20.7 ps (median 16.3) under the margins that its session gives with the
# derates (scripts/model_margins.tcl on the views of 0c211c1), and on the top's slow view 9.3 to
# 47.9 ps and 10.7 to 34.5 ps (runs/2026-12-24-model-checks.rst).
#
# derate_model_checks rewrites each setup_rising and hold_rising scalar of a written Liberty
# with the margin that the session gives with its derates. At each such input pin the input
# delay is set to 0 against the arc's clock, so that the pin's slack is the clock's period less
# its uncertainty less the setup margin, or less the hold margin and the uncertainty. The
# session is timed with the SDC's derates and again with every derate unset. Without derates
# each arc must give its clock the same uncertainty as the other arcs of its kind to 0.05 ps, or
# the arc keeps the model's value and is named: such an arc (a reset pin under its own bound, a
# pin with arcs to two clocks) does not follow the method. The new margin is the model's plus
# the slack without derates less the slack with them.
#
# The hand-off views call it (flow/views_timing.tcl). The abstract stage does not: the top that
# is signed off was built and judged on the partitions' abstracts as write_timing_model leaves
# them, and a top rebuilt on derated abstracts did not route in its ECO stage in this revision
# (runs/2026-12-24-model-checks.rst).
#
# It changes the session's input delays and derates, so it runs after everything else that
# the session times.

proc read_model_checks {lib_file} {
  set stream [open $lib_file]
  set lines [split [read $stream] \n]
  close $stream
  set arcs {}
  set pin ""
  set direction ""
  set type ""
  set related ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> value]} {
      set direction $value
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> value]} {
      set related $value
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> value]} {
      set type $value
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> value table]} {
      set edge $value
      if {$direction eq "input" && $type in {setup_rising hold_rising} && $table ne "scalar"} {
        error "model checks: $pin $type $edge is a $table table in $lib_file, not a scalar"
      }
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      if {$direction eq "input" && $type in {setup_rising hold_rising}} {
        if {![string is double -strict $value] || $related eq "" || $pin eq ""} {
          error "model checks: unread value '$value' on pin '$pin' ($type $edge) in $lib_file"
        }
        lappend arcs [list $index $pin $related $type $edge $value]
      }
    }
    incr index
  }
  return [list $lines $arcs]
}

# Slack at each arc's pin for its kind and edge, in the session's time unit.
proc model_check_slacks {arcs} {
  set slacks {}
  foreach arc $arcs {
    lassign $arc index pin clock type edge value
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    lappend slacks [get_property [get_ports $pin] slack_${side}_$edge]
  }
  return $slacks
}

proc derate_model_checks {lib_file} {
  lassign [read_model_checks $lib_file] lines arcs
  if {[llength $arcs] == 0} {
    error "model checks: no setup or hold arcs in $lib_file"
  }
  # Pins with arcs to two clocks have one slack for both and keep the model's values.
  set clock_of [dict create]
  set two_clocks [dict create]
  foreach arc $arcs {
    lassign $arc index pin clock
    if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] ne $clock} {
      dict set two_clocks $pin 1
    }
    dict set clock_of $pin $clock
  }
  foreach pin [dict keys $clock_of] {
    if {![dict exists $two_clocks $pin]} {
      set_input_delay 0 -clock [get_clocks [dict get $clock_of $pin]] [get_ports $pin]
    }
  }
  set derated [model_check_slacks $arcs]
  unset_timing_derate
  set nominal [model_check_slacks $arcs]

  # Uncertainty that each arc implies without derates, and the most common one of each clock
  # and kind, to 0.01 ps.
  set implied {}
  set votes [dict create]
  foreach arc $arcs slack $nominal {
    lassign $arc index pin clock type edge value
    set period [get_property [get_clocks $clock] period]
    if {[dict exists $two_clocks $pin] || ![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend implied ""
      continue
    }
    set uncertainty [expr {$type eq "setup_rising" ? $period - $slack - $value : -$slack - $value}]
    lappend implied $uncertainty
    dict incr votes [list $clock $type [format %.2f $uncertainty]]
  }
  set common [dict create]
  foreach {key count} $votes {
    lassign $key clock type uncertainty
    if {![dict exists $common $clock $type] || $count > [lindex [dict get $common $clock $type] 1]} {
      dict set common $clock $type [list $uncertainty $count]
    }
  }

  set kept {}
  set changed 0
  set least ""
  set most ""
  foreach arc $arcs slack_derated $derated slack_nominal $nominal uncertainty $implied {
    lassign $arc index pin clock type edge value
    if {$uncertainty eq "" || ![string is double -strict $slack_derated] || abs($slack_derated) > 1e6
        || abs($uncertainty - [lindex [dict get $common $clock $type] 0]) > 0.05} {
      lappend kept "$pin $type $edge"
      continue
    }
    set added [expr {$slack_nominal - $slack_derated}]
    set margin [expr {$value + $added}]
    set line [lindex $lines $index]
    regsub {values\("[^"]+"\)} $line [format {values("%.5f")} $margin] line
    lset lines $index $line
    incr changed
    if {$least eq "" || $added < $least} { set least $added }
    if {$most eq "" || $added > $most} { set most $added }
  }
  if {$changed == 0} {
    error "model checks: no arc of $lib_file follows the method"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  foreach {clock kinds} $common {
    foreach {type entry} $kinds {
      puts [format "model checks: %s %s uncertainty %s ps at %d arcs" $clock $type {*}$entry]
    }
  }
  puts [format "model checks: %d of %d setup and hold arcs of %s derated, %.1f to %.1f ps added" \
    $changed [llength $arcs] [file tail $lib_file] $least $most]
  if {[llength $kept] > 0} {
    puts "model checks: [llength $kept] arcs keep the model's value: [join $kept {, }]"
  }
}
