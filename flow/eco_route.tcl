# ECO ROUTE
# Sourced by the ECO stages of every level. The ECO's detailed route can stop with DRT-1231 (a
# pin without an access point) on a net that no change touched, as it did on the top's scan
# enable in one clean build and on a bank register's scan input in another. That net loses its
# wires as well, and the route runs again, at most three times in all.
#
# A route can also end with violations where hold buffers crowd the centre column (179 shorts
# after the first round of the mended top, on 234 nets). The signal nets named in the report
# lose their wires and are routed again, at most twice, before the violations count.
if {[info commands detailed_route_once] ne ""} {
  return
}
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  set report [lindex $args [lsearch -exact $args -output_drc]+1]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable ::eco_route_output [list detailed_route_once {*}$args]} message]} {
      set nets {}
      if {[lsearch -exact $args -output_drc] >= 0 && [file exists $report]} {
        set file [open $report]
        foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
          set net [$block findNet [string map {\\ {}} $name]]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
        close $file
      }
      if {[dict size $nets] == 0 || $attempt == 3} {
        return
      }
      global_route -start_incremental
      dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
      }
      global_route -end_incremental
      puts "eco: [dict size $nets] nets with routing violations lose their wires and are routed again"
      continue
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::eco_route_output]
    if {$attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 $split-1]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $split+1 end]]] eq "NULL"} {
        error "DRT-1231 names $pin, which the database lacks"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] loses its wires for $pin, which had no access point"
      }
    }
  }
}
