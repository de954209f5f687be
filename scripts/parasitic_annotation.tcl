# Drivers that the read parasitics leave bare, as a dict: loaded lists those with loads, which
# lack parasitics, and unloaded counts those on no net or on a net without loads (spare cell
# outputs, unused inputs), which have no wire to extract. A report that cannot be read is an error.
proc bare_drivers {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set section ""
    set listed [dict create unannotated 0 partial 0]
    set unloaded 0
    set loaded {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
            set section unannotated
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set section partial
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$section eq ""} {
            error "unexpected line in the parasitic annotation report: $line"
        }
        dict incr listed $section
        if {$section eq "partial"} {
            lappend loaded "$name (partial)"
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [[sta::top_instance] find_pin $name]
        }
        if {$pin in {"" NULL} || [llength $pin] != 1} {
            error "the parasitic annotation report names $name, which is neither a pin nor a port"
        }
        if {[load_count $pin] == 0} {
            incr unloaded
        } else {
            lappend loaded $name
        }
    }
    if {![info exists unannotated] || ![info exists partial]
        || [dict get $listed unannotated] != $unannotated || [dict get $listed partial] != $partial} {
        error "the parasitic annotation report cannot be read: [string range $annotation 0 200]"
    }
    return [dict create loaded $loaded unloaded $unloaded]
}

proc load_count {pin} {
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load]} {
            incr count
        }
    }
    $iterator finish
    return $count
}
