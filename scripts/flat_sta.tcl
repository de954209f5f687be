proc fail {message} {
    puts "flat_sta: FAIL $message"
    exit 1
}

proc env_or {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $value
}

set signoff_out [env_or SIGNOFF_OUT build/signoff]
# FLAT_REVISION=respin times the respin: each level's sign-off folder LEVEL_respin and the top's
# respin constraints.
set revision [env_or FLAT_REVISION base]
if {$revision eq "base"} {
    set suffix ""
} elseif {$revision eq "respin"} {
    set suffix _respin
} else {
    fail "FLAT_REVISION '$revision' is neither base nor respin"
}
set out_dir [env_or FLAT_OUT [env_or BUILD build]/flat_sta]
set modes {func shift}
set corners {SS FF}
set copies {u_bank0 rsq_bank u_bank1 rsq_bank u_bank2 rsq_bank u_bank3 rsq_bank u_seq rsq_seq}
set lib_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

# INPUTS
# Every level's final netlist and parasitics come from its own sign-off run.
set missing {}
foreach level {rsq_top rsq_bank rsq_seq} {
    if {![file readable $signoff_out/$level$suffix/layout/final.v]} {
        lappend missing $signoff_out/$level$suffix/layout/final.v
    }
    foreach corner $corners {
        if {![file readable $signoff_out/$level$suffix/parasitics/$corner.spef]} {
            lappend missing $signoff_out/$level$suffix/parasitics/$corner.spef
        }
    }
}
foreach mode $modes {
    if {![file readable constraints/rsq_top${suffix}_$mode.sdc]} {
        lappend missing constraints/rsq_top${suffix}_$mode.sdc
    }
}
if {[llength $missing] > 0} {
    puts "flat_sta: missing inputs, written by 'signoff run signoff/NAME.toml' for each level:"
    foreach file $missing {
        puts "flat_sta:   $file"
    }
    fail "[llength $missing] inputs missing"
}

# SESSIONS
# Each mode and corner is timed in a session of its own, as sign-off does, so no clock
# latency or view mixes corners.
if {![info exists ::env(FLAT_MODE)]} {
    file mkdir $out_dir
    set threads [env_or THREADS 4]
    set failed {}
    foreach mode $modes {
        foreach corner $corners {
            set log $out_dir/$mode.$corner.log
            set status [catch {exec env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REVISION=$revision SIGNOFF_OUT=$signoff_out FLAT_OUT=$out_dir \
                [info nameofexecutable] -threads $threads -no_splash -exit [info script] > $log 2>@1}]
            set lines [lsearch -all -inline -regexp [split [exec cat $log] "\n"] {^flat_sta: }]
            puts [join $lines "\n"]
            if {$status != 0 || [lindex $lines end] ne "flat_sta: PASS $mode/$corner"} {
                if {[lsearch -regexp $lines {^flat_sta: FAIL }] < 0} {
                    puts "flat_sta: FAIL $mode/$corner: the session ended without a verdict ($log)"
                }
                lappend failed "$mode/$corner"
            }
        }
    }
    if {[llength $failed] > 0} {
        fail "flat timing of [join $failed {, }] (logs in $out_dir)"
    }
    puts "flat_sta: PASS setup and hold met flat in every mode at both corners, every register clocked and those behind clock gates timed, port register clocks agree in func"
    exit 0
}

set mode $::env(FLAT_MODE)
set corner [env_or FLAT_CORNER SS]
set tag "$mode/$corner"
file mkdir $out_dir

# LIBRARIES
# The kit's clock gates condition their falling-only clock arc on ENA + !ENA * SE. Where case
# analysis makes that true (SE at 1 in the shift mode), OpenSTA disables the unconditional arc
# that carries the rising edge, and every register behind the gate goes untimed. A file that
# holds clock gates is therefore read from a copy in the run's folder without that condition,
# as the sign-off command reads it.
proc timer_liberty {file folder} {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
        set text [zlib gunzip $text]
    }
    set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
    if {$gates == 0} {
        return [list $file 0]
    }
    set kept {}
    set dropped 0
    set previous ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
            && [string trim $previous] eq "timing_type : combinational_fall;"} {
            incr dropped
        } else {
            lappend kept $line
        }
        set previous $line
    }
    if {$dropped != $gates} {
        error "$file holds $gates clock gates but $dropped falling clock arcs conditioned on ENA + !ENA * SE"
    }
    file mkdir $folder
    set copy $folder/[file tail [regsub {\.gz$} $file ""]]
    set channel [open $copy wb]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    return [list $copy $gates]
}

# The macros have a typical view only, which both corners use.
set gate_cells 0
foreach vt {LVT RVT SLVT} {
    set files [lsearch -all -inline -not -glob [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] *_250407.*]
    if {[llength $files] != 5} {
        fail "$tag: expected 5 $vt Liberty files at $corner in $lib_dir, found [llength $files]"
    }
    foreach file $files {
        if {[catch {timer_liberty $file $out_dir/liberty} result]} {
            fail "$tag: cannot mend the clock gates' arcs: $result"
        }
        lassign $result file gates
        incr gate_cells $gates
        read_liberty $file
    }
}
if {$gate_cells == 0} {
    fail "$tag: no clock gate cell in the Liberty files of $lib_dir"
}
puts "flat_sta: $tag $gate_cells clock gate cells read without the SE condition on the falling clock arc"
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# NETLISTS AND PARASITICS
proc read_or_fail {what command} {
    global tag
    if {[catch {uplevel #0 $command} message]} {
        fail "$tag: cannot read $what: $message"
    }
}

foreach level {rsq_bank rsq_seq rsq_top} {
    read_or_fail "the $level netlist" [list read_verilog $signoff_out/$level$suffix/layout/final.v]
}
read_or_fail "the netlists as one design" {link_design rsq_top}
read_or_fail "the rsq_top parasitics" [list read_spef $signoff_out/rsq_top$suffix/parasitics/$corner.spef]
foreach {instance level} $copies {
    if {[get_cells -quiet $instance] eq ""} {
        fail "$tag: rsq_top has no instance $instance"
    }
    read_or_fail "the $level parasitics of $instance" [list read_spef -path $instance $signoff_out/$level$suffix/parasitics/$corner.spef]
}

# CONSTRAINTS
# The top's SDC measures port budgets from the built tree, so clocks are propagated. The staging
# and descriptor macros get the 10% derate of a typical-only view here, since in the partitions'
# own runs it comes from their SDCs, which the flat run does not read.
set ::clock_tree_built 1
read_or_fail "constraints/rsq_top${suffix}_$mode.sdc" [list read_sdc constraints/rsq_top${suffix}_$mode.sdc]
set_propagated_clock [all_clocks]
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT REFERENCES
# The register that each clock's port delays count from here, with its clock arrival and the
# mean over all the die's registers (each the midpoint of early and late), as the top's later
# ECO rounds estimate them (flow/eco_top.tcl, FLAT PORT REFERENCE).
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    puts [format "flat_sta: %s port delays of %s count from %s at %.1f ps; mean of %d registers %.1f ps" \
        $tag $clock [get_full_name $pin] [expr {[lindex [dict values $arrival] 0] * 1e12}] \
        [dict size $pins] [expr {[lindex [dict values $means] 0] * 1e12}]]
}

# ANNOTATION
# Drivers without loads need no parasitics, so only a bare driver with loads is a fault.
source [file join [file dirname [info script]] parasitic_annotation.tcl]
if {[catch {bare_drivers} bare]} {
    fail "$tag: $bare"
}
set missing_parasitics [dict get $bare loaded]
set unloaded [dict get $bare unloaded]
if {[llength $missing_parasitics] > 0} {
    puts "flat_sta: $tag drivers with loads and no parasitics:"
    foreach name [lrange $missing_parasitics 0 39] {
        puts "flat_sta:   $name"
    }
}

# TIMING
set report $out_dir/$mode.$corner.paths.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e-3 || abs($hold) > 1e-3} {
    fail "$tag: no constrained path found (setup $setup, hold $hold)"
}
set setup_ns [expr {$setup * 1e9}]
set hold_ns [expr {$hold * 1e9}]
puts [format "flat_sta: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $tag $setup_ns [expr {$setup_tns * 1e9}] $hold_ns [expr {$hold_tns * 1e9}]]

proc worst_path {min_max} {
    set ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
        return "none"
    }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    return [format "%.3f ns from %s to %s" [expr {[$end slack] * 1e9}] [get_full_name $start] [get_full_name [$end pin]]]
}

puts "flat_sta: $tag worst setup [worst_path max]"
puts "flat_sta: $tag worst hold [worst_path min]"
puts "flat_sta: $tag [llength $missing_parasitics] drivers with loads and no parasitics, $unloaded without loads"
set faults {}
if {$setup_ns < 0} {
    lappend faults "setup"
}
if {$hold_ns < 0} {
    lappend faults "hold"
}
if {[llength $missing_parasitics] > 0} {
    lappend faults "parasitics"
}

# CLOCKED REGISTERS
# A register that takes no clock edge drops out of the slack above without a word, so every
# register and macro clock pin must take both edges of a clock. Each level must have registers
# behind clock gates that end timed paths, and every register there with an input that is not
# constant must end one (spare flops have constant inputs only).
proc cell_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [string last / $name]-1]
}

proc level_of {cell} {
    set slash [string first / $cell]
    if {$slash < 0} {
        return rsq_top
    }
    return [string range $cell 0 $slash-1]
}

proc both_edges {pin} {
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            return 0
        }
    }
    return 1
}

# 1 when an input other than a clock pin ends a timed path, else 0 when one of them varies and
# -1 when all are constant or unconnected.
proc data_timing {instance} {
    set varying 0
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock] || [$pin net] eq "NULL"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            $iterator finish
            return 1
        }
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            set varying 1
        }
    }
    $iterator finish
    return [expr {$varying ? 0 : -1}]
}

proc register_clocks {levels} {
    global tag
    set clock_pins [dict create]
    foreach pin [get_pins -hierarchical -quiet -filter is_register_clock *] {
        dict lappend clock_pins [cell_of $pin] $pin
    }
    set gated [dict create]
    set gate_outputs [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] \
        -filter "direction == output"]
    if {[llength $gate_outputs] > 0} {
        foreach pin [get_fanout -from $gate_outputs -flat -trace_arcs all] {
            dict set gated [get_full_name $pin] 1
        }
    }
    foreach level $levels {
        foreach count {registers clocked behind timed constant} {
            set figures($level,$count) 0
        }
        set figures($level,unclocked) {}
        set figures($level,untimed) {}
    }
    dict for {cell pins} $clock_pins {
        set level [level_of $cell]
        if {$level ni $levels} {
            set level rsq_top
        }
        incr figures($level,registers)
        set clocked 1
        set behind 0
        foreach pin $pins {
            if {![both_edges $pin]} {
                set clocked 0
            }
            if {[dict exists $gated [get_full_name $pin]]} {
                set behind 1
            }
        }
        if {$clocked} {
            incr figures($level,clocked)
        } else {
            lappend figures($level,unclocked) $cell
        }
        if {$behind} {
            incr figures($level,behind)
            switch -- [data_timing [[lindex $pins 0] instance]] {
                1 {incr figures($level,timed)}
                0 {lappend figures($level,untimed) $cell}
                default {incr figures($level,constant)}
            }
        }
    }
    set faults 0
    foreach level $levels {
        puts [format "flat_sta: %s clocks %s: %d registers, %d clocked on both edges, %d behind clock gates (%d ending timed paths, %d with constant inputs only)" \
            $tag $level $figures($level,registers) $figures($level,clocked) $figures($level,behind) \
            $figures($level,timed) $figures($level,constant)]
        set problems {}
        if {$figures($level,registers) == 0} {
            lappend problems "no registers"
        }
        if {[llength $figures($level,unclocked)] > 0} {
            lappend problems "[llength $figures($level,unclocked)] registers not clocked on both edges, such as [join [lrange $figures($level,unclocked) 0 9] {, }]"
        }
        if {$figures($level,timed) == 0} {
            lappend problems "no timed path ends at a register behind a clock gate"
        }
        if {[llength $figures($level,untimed)] > 0} {
            lappend problems "[llength $figures($level,untimed)] registers behind clock gates with a varying input and no timed path, such as [join [lrange $figures($level,untimed) 0 9] {, }]"
        }
        foreach problem $problems {
            puts "flat_sta: FAIL $tag clocks $level: $problem"
            incr faults
        }
    }
    return $faults
}

if {[catch {register_clocks [concat rsq_top [dict keys $copies]]} clock_faults]} {
    puts "flat_sta: FAIL $tag clocks: $clock_faults"
    lappend faults "clocks"
} elseif {$clock_faults > 0} {
    lappend faults "clocks"
}

# PORT REGISTER CLOCKS
# Budgets count from the mean clock arrival at a level's port registers, so in the functional
# mode those means may differ between the top and any partition copy by no more than the
# allowance for skew between two partitions (60 ps). Scan ports, scan inputs and flops on pclk
# do not count, and the late rising arrival at each clock pin is used.
proc arrival_figures {clock_pins} {
    set arrivals {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clk arrival at [get_full_name $pin]"
        }
        lappend arrivals [expr {[sta::time_ui_sta $arrival] * 1e9}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc port_clock_figures {level starts ends flops} {
    set reached {}
    if {[llength $starts] > 0} {
        set reached [get_fanout -from $starts -endpoints_only -flat]
    }
    if {[llength $ends] > 0} {
        lappend reached {*}[get_fanin -to $ends -startpoints_only -flat]
    }
    set port_flops [dict create]
    foreach pin $reached {
        set cell [cell_of $pin]
        if {[level_of $cell] eq $level && [dict exists $flops $cell] && ![regexp {/(SI|SE)$} [get_full_name $pin]]} {
            dict set port_flops $cell [dict get $flops $cell]
        }
    }
    if {[dict size $port_flops] == 0} {
        error "$level has no port registers on clk"
    }
    set level_pins [dict values [dict filter $flops script {cell pin} {expr {[level_of $cell] eq $level}}]]
    return [concat [arrival_figures [dict values $port_flops]] [lindex [arrival_figures $level_pins] 1]]
}

if {$mode eq "func"} {
    set skew_limit [env_or FLAT_SKEW_LIMIT 60]
    set levels [concat rsq_top [dict keys $copies]]
    set means {}
    set status [catch {
        if {![string is double -strict $skew_limit]} {
            error "FLAT_SKEW_LIMIT '$skew_limit' is not a number of ps"
        }
        set flops [dict create]
        foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
            dict set flops [cell_of $pin] $pin
        }

        # boundary pins without clock and scan ports
        set starts [dict create]
        set ends [dict create]
        foreach level $levels {
            dict set starts $level {}
            dict set ends $level {}
        }
        foreach port [all_inputs] {
            if {![regexp {^(clk|pclk|scan_)} [get_full_name $port]]} {
                dict lappend starts rsq_top $port
            }
        }
        foreach port [all_outputs] {
            if {![regexp {^scan_} [get_full_name $port]]} {
                dict lappend ends rsq_top $port
            }
        }
        foreach instance [dict keys $copies] {
            foreach pin [get_pins -quiet $instance/*] {
                if {[regexp {^(clk|scan_)} [string range [get_full_name $pin] [string length $instance/] end]]} {
                    continue
                }
                if {[get_property $pin direction] eq "input"} {
                    dict lappend starts $instance $pin
                } else {
                    dict lappend ends $instance $pin
                }
            }
        }

        foreach level $levels {
            lassign [port_clock_figures $level [dict get $starts $level] [dict get $ends $level] $flops] \
                count mean least most insertion
            puts [format "flat_sta: %s clock %s: %d port registers, arrival mean %.3f min %.3f max %.3f ns, insertion %.3f ns" \
                $tag $level $count $mean $least $most $insertion]
            lappend means $level $mean
        }
    } message]
    if {$status != 0} {
        puts "flat_sta: FAIL $tag port clocks: $message"
        lappend faults "port clocks"
    } else {
        set ranked [lsort -real -stride 2 -index 1 $means]
        lassign [lrange $ranked 0 1] early_level early
        lassign [lrange $ranked end-1 end] late_level late
        set spread [format "%.3f ns (%s %.3f ns, %s %.3f ns), limit %.3f ns" [expr {$late - $early}] \
            $late_level $late $early_level $early [expr {$skew_limit * 1e-3}]]
        if {$late - $early > $skew_limit * 1e-3} {
            puts "flat_sta: FAIL $tag port clocks: means differ by $spread"
            lappend faults "port clocks"
        } else {
            puts "flat_sta: PASS $tag port clocks: means differ by $spread"
        }
    }
}

if {[llength $faults] > 0} {
    fail "$tag: [join $faults {, }] ($report)"
}
puts "flat_sta: PASS $tag"
