proc fail {message} {
    puts "power: FAIL $message"
    exit 1
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(POWER_CORNER)
set copies {rsq_top {} rsq_bank {u_bank0 u_bank1 u_bank2 u_bank3} rsq_seq {u_seq}}
set macros {fakeregfile_128x64 fakeram7_64x28}

# The kit's combinational files carry timing groups on output ports, which sta warns about.
suppress_msg 1212

# LIBRARIES
# The same views as the flow's read_timing at this corner, without the partitions' own Liberty,
# since the partitions are read as netlists.
foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {![string match *_250407.* $file]} {
            read_liberty $file
        }
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN
foreach netlist $::env(POWER_NETLISTS) {
    if {[catch {read_verilog $netlist} message]} {
        fail "$netlist: $message"
    }
}
if {![link_design rsq_top]} {
    fail "rsq_top does not link"
}
foreach {level instances} $copies {
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level} {
            fail "$instance is not an instance of $level"
        }
    }
}
# A read that only warns fails as well, since a constraint that matches nothing or a net of the
# parasitics that the netlist lacks only warns. with_output_to_variable is not used, because it
# runs its body in a scope of its own and returns an error as its result.
proc read_cleanly {what command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$status} {
        fail "$what: $message"
    }
    if {[regexp -nocase {warning|error} $messages]} {
        fail "$what does not read cleanly"
    }
}

set sdc $::env(POWER_SDC)
read_cleanly $sdc [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# PARASITICS
# The top's file comes first, so that each partition's file joins its boundary nets to the top's.
set spef_files [dict create {*}[string map {= " "} $::env(POWER_SPEF)]]
foreach level [dict keys $spef_files] {
    if {![dict exists $copies $level]} {
        fail "parasitics given for $level, which is no level of rsq_top"
    }
}
foreach level {rsq_top rsq_bank rsq_seq} {
    if {![dict exists $spef_files $level]} {
        continue
    }
    set file [dict get $spef_files $level]
    set instances [dict get $copies $level]
    if {$instances eq {}} {
        read_cleanly "$file for $level" [list read_spef $file]
    }
    foreach instance $instances {
        read_cleanly "$file for $instance" [list read_spef -path $instance $file]
    }
    puts "power: note $level parasitics from $file"
}
if {[dict size $spef_files] == 0} {
    with_output_to_variable parasitics {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $parasitics -> bare]} {
        fail "the parasitics annotation report cannot be read"
    }
    puts "power: note $bare net drivers without parasitics, their loads taken from pin capacitance alone"
} else {
    source [file join [file dirname [info script]] parasitic_annotation.tcl]
    if {[catch {bare_drivers} bare]} {
        fail $bare
    }
    set bare_loaded [dict get $bare loaded]
    if {[llength $bare_loaded] > 0} {
        fail "[llength $bare_loaded] drivers with loads have no parasitics, for example [lrange $bare_loaded 0 2]"
    }
    puts "power: note every driver with loads has parasitics, [dict get $bare unloaded] drivers without loads have none"
}

# ACTIVITY
if {[catch {read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)} message]} {
    fail "$::env(POWER_VCD): $message"
}
with_output_to_variable annotation {
    report_activity_annotation -report_unannotated
}
set unannotated_file [file rootname $::env(POWER_VCD)].unannotated.txt
set stream [open $unannotated_file w]
puts $stream $annotation
close $stream
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "the activity annotation report cannot be read ($unannotated_file)"
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "power: annotation %d of %d pins from the activity file (%.2f%%), the rest listed in %s" \
    $annotated [expr {$annotated + $unannotated}] $coverage $unannotated_file]
if {$coverage < $::env(POWER_COVERAGE)} {
    fail [format "activity for %.2f%% of the pins, below %s%%" $coverage $::env(POWER_COVERAGE)]
}

# POWER
# design_power returns the total, then the sequential, combinational, clock, macro and pad
# groups, each as internal, switching, leakage and total.
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
foreach {group index} {sequential 4 combinational 8 clock 12 macro 16 pad 20} {
    set figure($group) [expr {1e3 * [lindex $groups [expr {$index + 3}]]}]
    puts [format "power: figure %s_mw %.6f" $group $figure($group)]
}
if {$figure(pad) != 0.0} {
    fail "pad group holds [format %.6f $figure(pad)] mW"
}
set cells_mw [expr {$figure(sequential) + $figure(combinational) + $figure(clock)}]

# The macros are summed one by one as well, to be sure that the macro group holds exactly them.
set macro_mw 0.0
foreach instance [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    if {[get_property $instance ref_name] in $macros} {
        set power [sta::instance_power $instance $scene]
        set macro_mw [expr {$macro_mw + 1e3 * [lindex $power 3]}]
        set owner [lindex [split [get_full_name $instance] /] 0]
        lappend owned($owner) [lindex $power 3]
    }
}
if {abs($macro_mw - $figure(macro)) > 1e-6 + 1e-3 * $figure(macro)} {
    fail [format "macro instances give %.6f mW, the macro group %.6f mW" $macro_mw $figure(macro)]
}

# LEVELS
# Four staging macros sit in each bank and two descriptor macros in the sequencer.
set expected {u_bank0 4 u_bank1 4 u_bank2 4 u_bank3 4 u_seq 2}
foreach owner [lsort [array names owned]] {
    if {![dict exists $expected $owner] || [llength $owned($owner)] != [dict get $expected $owner]} {
        fail "[llength $owned($owner)] macros under $owner"
    }
}
if {[llength [array names owned]] != [dict size $expected]} {
    fail "macros found under [lsort [array names owned]] alone"
}
set partitions_mw 0.0
foreach {level instances} $copies {
    if {$level eq "rsq_top"} {
        continue
    }
    set level_mw 0.0
    foreach instance $instances {
        set total [lindex [sta::instance_power [get_cells $instance] $scene] 3]
        if {[info exists owned($instance)]} {
            foreach power $owned($instance) {
                set total [expr {$total - $power}]
            }
        }
        set level_mw [expr {$level_mw + 1e3 * $total}]
    }
    puts [format "power: figure %s_mw %.6f" $level $level_mw]
    set partitions_mw [expr {$partitions_mw + $level_mw}]
}
puts [format "power: figure rsq_top_mw %.6f" [expr {$cells_mw - $partitions_mw}]]
puts [format "power: figure all_mw %.6f" $cells_mw]
puts "power: done"
