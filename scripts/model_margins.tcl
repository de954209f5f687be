# Compares the setup and hold arcs that write_timing_model put on each input pin of a level's
# Liberty view with the check margins that the level's own session gives at that pin, with the
# SDC's on-chip variation derates and without them. Run with sta from the project's root:
#   VIEWS_DIR=build/views sta -no_splash -exit scripts/model_margins.tcl
# Each level and corner (slow and fast) runs in a session of its own. A session reads the level's
# views: the Verilog netlist, that corner's SPEF, the model SDC that views_timing.tcl wrote (the
# functional SDC less its input drivers) and, at the top, the partitions' Liberty views.
#
# At each input pin the pin's own input delay is set to 0 against the arc's clock, so the
# pin's setup slack is T - uncertainty - margin and its hold slack is -(margin + uncertainty),
# where margin is the model's setup or hold value. The margins with every derate unset, or
# with the SDC's derates, must equal the model's to 0.05 ps: that proves the method and the
# parse for that arc, and an arc that matches neither is named and left out. With the SDC's
# derates the margins are the ones a flat analysis applies. The check fails where a derated
# margin is over the model's by more than 1 ps: the view then passes at the level above what
# flat timing does not.

proc fail {message} {
    puts "model_margins: FAIL $message"
    exit 1
}

proc env_or {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $value
}

set views_dir [env_or VIEWS_DIR build/views]
set levels {rsq_bank rsq_seq rsq_top}
set views {slow fast}
set corner_of {slow SS typical TT fast FF}
set lib_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set method_tolerance 0.05
set limit 1.0

# SESSIONS
if {![info exists ::env(MARGINS_LEVEL)]} {
    set out_dir $views_dir/margins
    file mkdir $out_dir
    set failed {}
    foreach level $levels {
        foreach view $views {
            set log $out_dir/$level.$view.log
            set status [catch {exec env MARGINS_LEVEL=$level MARGINS_CORNER=$view VIEWS_DIR=$views_dir \
                [info nameofexecutable] -no_splash -exit [info script] > $log 2>@1}]
            set lines [lsearch -all -inline -regexp [split [exec cat $log] \n] {^model_margins: }]
            puts [join $lines \n]
            if {$status != 0 || [lindex $lines end] ne "model_margins: PASS $level $view"} {
                if {[lsearch -regexp $lines {^model_margins: FAIL }] < 0} {
                    puts "model_margins: FAIL $level $view: the session ended without a verdict ($log)"
                }
                lappend failed "$level $view"
            }
        }
    }
    if {[llength $failed] > 0} {
        fail "the views of [join $failed {, }] leave out margin that the derated session applies (logs in $out_dir)"
    }
    puts "model_margins: PASS every view's setup and hold arcs hold the derated margins"
    exit 0
}

set level $::env(MARGINS_LEVEL)
set view $::env(MARGINS_CORNER)
set corner [dict get $corner_of $view]
set dir $views_dir/$level

# MODEL ARCS
# Input pins, each with its related clock and its setup_rising and hold_rising scalars (rise
# and fall constraint). Any other timing_type on an input pin is counted and named, and so is
# a pin with arcs to two clocks.
set lib_file $dir/${level}_$view.lib
set sdc_file $dir/logs/${level}_${view}_model.sdc
foreach file [list $lib_file $sdc_file $dir/$level.v $dir/${level}_$view.spef] {
    if {![file readable $file]} {
        fail "$level $view: missing $file"
    }
}
set stream [open $lib_file]
set lines [split [read $stream] \n]
close $stream
set model [dict create]
set others [dict create]
set two_clocks [dict create]
set pin ""
set direction ""
set type ""
set related ""
set edge ""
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
        if {$direction eq "input" && $type ni {setup_rising hold_rising}} {
            dict incr others $type
        }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> value table]} {
        set edge $value
        if {$direction eq "input" && $type in {setup_rising hold_rising} && $table ne "scalar"} {
            fail "$level $view: $pin $type $edge is a $table table, not a scalar"
        }
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
        if {$direction eq "input" && $type in {setup_rising hold_rising}} {
            if {![string is double -strict $value] || $related eq "" || $pin eq ""} {
                fail "$level $view: unread arc value '$value' on pin '$pin' ($type $edge, clock '$related')"
            }
            if {[dict exists $model $pin clock] && [dict get $model $pin clock] ne $related} {
                dict set two_clocks $pin 1
            }
            dict set model $pin clock $related
            dict set model $pin $type $edge $value
        }
    }
}
if {[dict size $model] == 0} {
    fail "$level $view: no setup or hold arcs read from $lib_file"
}
# A pin with arcs to two clocks has one slack at the port for both, so it is left out.
foreach pin [dict keys $two_clocks] {
    dict unset model $pin
}
if {[dict size $two_clocks] > 0} {
    puts "model_margins: note: $level $view: [dict size $two_clocks] input pins with arcs to two clocks are not compared ([join [lsort [dict keys $two_clocks]] {, }])"
}
foreach {type count} $others {
    puts "model_margins: note: $level $view: $count input arcs of type $type are not compared"
}

# CLOCKS
# Period and uncertainties of each clock, from the model SDC.
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
set clocks [dict create]
foreach {all name period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+) } $sdc_text] {
    dict set clocks $name period $period
}
foreach {all side value name} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $sdc_text] {
    dict set clocks $name $side $value
}
foreach name [dict keys $clocks] {
    foreach key {period setup hold} {
        if {![dict exists $clocks $name $key]} {
            fail "$level $view: the model SDC gives clock $name no $key"
        }
    }
}

# SESSION
foreach vt {LVT RVT SLVT} {
    set libs [lsearch -all -inline -not -glob [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] *_250407.*]
    if {[llength $libs] != 5} {
        fail "$level $view: expected 5 $vt Liberty files at $corner in $lib_dir, found [llength $libs]"
    }
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}
if {$level eq "rsq_top"} {
    foreach partition {rsq_bank rsq_seq} {
        read_liberty $views_dir/$partition/${partition}_$view.lib
    }
}
if {[catch {
    read_verilog $dir/$level.v
    link_design $level
    read_spef $dir/${level}_$view.spef
    read_sdc $sdc_file
} message]} {
    fail "$level $view: cannot read the views: $message"
}
foreach pin [dict keys $model] {
    set clock [dict get $model $pin clock]
    if {![dict exists $clocks $clock]} {
        fail "$level $view: $pin is related to $clock, which the model SDC does not create"
    }
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
}

# Margins at every pin, in ps: setup and hold, rise and fall.
proc margins {} {
    global model clocks
    set result [dict create]
    foreach pin [dict keys $model] {
        set clock [dict get $model $pin clock]
        set port [get_ports $pin]
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict set result $pin setup_rising $edge [expr {[dict get $clocks $clock period] - [dict get $clocks $clock setup] - $slack}]
            }
            set slack [get_property $port slack_min_$edge]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict set result $pin hold_rising $edge [expr {-$slack - [dict get $clocks $clock hold]}]
            }
        }
    }
    return $result
}

# Differences, session minus model, for each check type.
proc differences {margins} {
    global model
    set result [dict create setup_rising {} hold_rising {}]
    foreach pin [dict keys $model] {
        foreach type {setup_rising hold_rising} {
            foreach edge {rise fall} {
                if {![dict exists $model $pin $type $edge]} {
                    continue
                }
                if {![dict exists $margins $pin $type $edge]} {
                    fail "[set ::level] [set ::view]: the session times no $type path from $pin ($edge), which the model has"
                }
                dict lappend result $type [list [expr {[dict get $margins $pin $type $edge] - [dict get $model $pin $type $edge]}] "$pin $edge"]
            }
        }
    }
    return $result
}

set derated [differences [margins]]
unset_timing_derate
set nominal [differences [margins]]

# An arc is compared when the model's value is the session's margin either with the derates or
# without them, to 0.05 ps: that proves the method and the parse for it. Any other arc (an
# exception, or a path that the model treats otherwise) is named and left out.
set unsound {}
foreach type {setup_rising hold_rising} {
    set kept {}
    foreach entry [dict get $nominal $type] derated_entry [dict get $derated $type] {
        lassign $entry difference where
        if {abs($difference) > $method_tolerance && abs([lindex $derated_entry 0]) > $method_tolerance} {
            lappend unsound [format "%s %s (%.1f ps)" $type $where $difference]
        } else {
            lappend kept $derated_entry
        }
    }
    dict set derated $type $kept
}
if {[llength $unsound] > 0} {
    puts "model_margins: note: $level $view: [llength $unsound] arcs are the model's neither with derates nor without and are not compared: [join [lrange $unsound 0 7] {; }][expr {[llength $unsound] > 8 ? {; ...} : {}}]"
}
if {[llength [dict get $derated setup_rising]] + [llength [dict get $derated hold_rising]] == 0} {
    fail "$level $view: no arc of the model is the session's margin, so nothing is compared"
}
set faults {}
foreach type {setup_rising hold_rising} {
    set entries [lsort -real -index 0 [dict get $derated $type]]
    set count [llength $entries]
    if {$count == 0} {
        puts "model_margins: note: $level $view: no $type arcs"
        continue
    }
    lassign [lindex $entries end] worst where
    puts [format "model_margins: %s %s %s: %d arcs, derated margin over the model's by %.1f ps least, %.1f median, %.1f most (%s)" \
        $level $view $type $count [lindex $entries 0 0] [lindex $entries [expr {$count / 2}] 0] $worst $where]
    if {$worst > $limit} {
        lappend faults $type
    }
}
if {[llength $faults] > 0} {
    fail "$level $view: the view's [join $faults { and }] arcs lack the SDC's derates by more than $limit ps"
}
puts "model_margins: PASS $level $view"
