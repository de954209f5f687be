# ECO ROUTE
# Sourced by the ECO stages of every level. The ECO's detailed route can stop with DRT-1231 (a
# pin without an access point) on a net that no change touched, as it did on the top's scan
# enable in one clean build and on a bank register's scan input in another. A second route in
# the same session does not mend it: the router keeps the failed attempt's partial routes in its
# own state, and the bank's retry started from 135 violations even with every signal wire of the
# database removed. The stage therefore runs again in a new session, from its own input, with
# the nets of the named pins unrouted along with the changed ones, at most three sessions in all.
# ECO_NO_ACCESS carries the session count and the pins to the new session, for the round that
# failed only (the first round, or ECO_ROUND of a later one).
#
# A route can also end with violations where hold buffers crowd the centre column (179 shorts
# after the first round of the mended top, on 234 nets). The signal nets named in the report
# lose their wires and are routed again, at most twice, before the violations count.
if {[info commands detailed_route_once] ne ""} {
  return
}
if {![info exists ::eco_stage_script]} {
  set ::eco_stage_script flow/eco.tcl
}

proc eco_round_key {} {
  return [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "first"}]
}

# The sessions so far and the pins without access that they met, for this round.
proc no_access_state {} {
  if {[info exists ::env(ECO_NO_ACCESS)]} {
    lassign $::env(ECO_NO_ACCESS) round sessions pins
    if {$round eq [eco_round_key]} {
      return [list $sessions $pins]
    }
  }
  return [list 1 {}]
}

# The nets of the pins that an earlier session of this round found without access: the
# stage removes their wires with those of the changed nets.
proc no_access_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [lindex [no_access_state] 1] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 $split-1]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $split+1 end]]] eq "NULL"} {
      error "ECO_NO_ACCESS names $pin, which the database lacks"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
      puts "eco: [$net getName] is routed again for $pin, which had no access point in an earlier session"
    }
  }
  return $nets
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
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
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
    set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::eco_route_output] {set pin}]
    lassign [no_access_state] sessions earlier
    if {[llength $pins] == 0 || $sessions >= 3} {
      error $message
    }
    set ::env(ECO_NO_ACCESS) [list [eco_round_key] [expr {$sessions + 1}] [concat $earlier $pins]]
    puts "eco: DRT-1231 on [join $pins {, }]; $::eco_stage_script runs again in session [expr {$sessions + 1}] with their nets unrouted"
    exit [catch {exec openroad -exit -no_init -threads $::env(THREADS) $::eco_stage_script >@ stdout 2>@ stderr}]
  }
}
