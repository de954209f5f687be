# Times the hand-off views in OpenSTA and compares them with the sign-off runs: for each level
# and corner, the written Verilog netlist, that corner's SPEF and functional SDC and, at the top,
# the partitions' Liberty views, against the setup and hold figures of the level's sign-off
# report. Run with sta from the project's root:
#   VIEWS_DIR=build/views SIGNOFF_OUT=build/signoff sta -no_splash -exit scripts/views_sta.tcl
# VIEWS_REVISION=respin reads VIEWS_DIR as the respin's views and each level's LEVEL_respin
# sign-off folder. The shift mode is not compared: the sign-off command reads its own copy of
# the kit's sequential Liberty, in which a clock gate held by its test enable passes the rising
# edge, and the kit's own file does not, so the views drop the gated registers from shift
# timing (doc/integration.rst).
# The partitions' views carry their own derates in their setup and hold arcs
# (flow/model_checks.tcl), and the abstracts that the top's sign-off reads do not, so at the top
# the comparison shows how far the sign-off's figures rest on those arcs.

package require json

proc fail {message} {
    puts "views_sta: FAIL $message"
    exit 1
}

proc env_or {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $value
}

set views_dir [env_or VIEWS_DIR build/views]
set signoff_out [env_or SIGNOFF_OUT build/signoff]
set revision [env_or VIEWS_REVISION base]
if {$revision ni {base respin}} {
    fail "VIEWS_REVISION '$revision' is neither base nor respin"
}
set suffix [expr {$revision eq "respin" ? "_respin" : ""}]
set levels {rsq_bank rsq_seq rsq_top}
set views {slow typical fast}
set corner_of {slow SS typical TT fast FF}
# The views and the sign-off read the same extraction rules on the same layout, so both
# figures agree to the report's rounding; 1 ps allows for it.
set tolerance_ns 0.001
set lib_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

# SESSIONS
# One session for each level and corner, so that no corner's latency reaches another.
if {![info exists ::env(VIEWS_LEVEL)]} {
    set out_dir $views_dir/compare
    file mkdir $out_dir
    set failed {}
    foreach level $levels {
        foreach view $views {
            set log $out_dir/$level.$view.log
            set status [catch {exec env VIEWS_LEVEL=$level VIEWS_CORNER=$view VIEWS_DIR=$views_dir \
                SIGNOFF_OUT=$signoff_out VIEWS_REVISION=$revision \
                [info nameofexecutable] -no_splash -exit [info script] > $log 2>@1}]
            set lines [lsearch -all -inline -regexp [split [exec cat $log] \n] {^views_sta: }]
            puts [join $lines \n]
            if {$status != 0 || [lindex $lines end] ne "views_sta: PASS $level $view"} {
                if {[lsearch -regexp $lines {^views_sta: FAIL }] < 0} {
                    puts "views_sta: FAIL $level $view: the session ended without a verdict ($log)"
                }
                lappend failed "$level $view"
            }
        }
    }
    if {[llength $failed] > 0} {
        fail "views of [join $failed {, }] differ from sign-off or could not be timed (logs in $out_dir)"
    }
    puts "views_sta: PASS the $revision views time as sign-off did at every level and corner in the functional mode"
    exit 0
}

set level $::env(VIEWS_LEVEL)
set view $::env(VIEWS_CORNER)
set corner [dict get $corner_of $view]
set dir $views_dir/$level

# SIGN-OFF FIGURES
# The worst setup and hold of the functional mode at this corner: register paths and output
# ports are separate items of the report, and the views' worst slack covers both.
set report_file $signoff_out/$level$suffix/report.json
if {![file readable $report_file]} {
    fail "$level $view: no sign-off report $report_file"
}
set stream [open $report_file]
set report [json::json2dict [read $stream]]
close $stream
set items {}
if {[catch {dict get $report checks slack items} items]} {
    fail "$level $view: $report_file has no slack check"
}
set signoff {}
foreach side {setup hold} {
    set values {}
    foreach item $items {
        if {[dict get $item name] in [list $side/func/$corner output_$side/func/$corner]} {
            if {![regexp {^(-?[0-9.eE+-]+) ns} [dict get $item text] -> value]} {
                fail "$level $view: unread sign-off item [dict get $item name]: [dict get $item text]"
            }
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        fail "$level $view: $report_file has no $side/func/$corner item"
    }
    dict set signoff $side [tcl::mathfunc::min {*}$values]
}

# VIEWS
set files [list $dir/$level.v $dir/${level}_$view.spef $dir/${level}_func_$view.sdc]
if {$level eq "rsq_top"} {
    foreach partition {rsq_bank rsq_seq} {
        lappend files $views_dir/$partition/${partition}_$view.lib
    }
}
foreach file $files {
    if {![file readable $file]} {
        fail "$level $view: missing view $file"
    }
}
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
    read_sdc $dir/${level}_func_$view.sdc
} message]} {
    fail "$level $view: cannot read the views: $message"
}

# COMPARISON
set faults {}
foreach side {setup hold} min_max {max min} {
    set slack [sta::worst_slack_cmd $min_max]
    if {![string is double -strict $slack] || abs($slack) > 1e-3} {
        fail "$level $view: no constrained $side path in the views ($slack)"
    }
    set slack_ns [expr {$slack * 1e9}]
    set other [dict get $signoff $side]
    set verdict [expr {abs($slack_ns - $other) <= $tolerance_ns ? "agrees" : "differs"}]
    puts [format "views_sta: %s %s func %s %+.4f ns, sign-off %+.4f ns, %s" $level $view $side $slack_ns $other $verdict]
    if {$verdict eq "differs"} {
        lappend faults $side
    }
}
if {[llength $faults] > 0} {
    fail "$level $view: [join $faults { and }] differ from sign-off by more than $tolerance_ns ns"
}
puts "views_sta: PASS $level $view"
