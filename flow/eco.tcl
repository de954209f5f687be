source flow/common.tcl
source flow/corners.tcl
source flow/eco_route.tcl
load_stage 8_route
read_built_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The repairs read the same extraction as the finishing stage, one SPEF for each corner.
set env(EXTRACT_ODB) $build_dir/8_route.odb
set env(EXTRACT_SPEF) $build_dir/8_eco_before.spef
exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl > $build_dir/8_eco_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco_before.spef
}
lassign [timing_summary "routed"] wns tns hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/8_eco_before_electrical.rpt
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $slew_misses slew and capacitance misses before repair"

# REPAIR
# Only what the extracted routing misses is mended, so a clean database passes unchanged.
proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [placement_of $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [pins_of $net]
  }
}

# Register clock pins over 55 ps at the slow corner (60 ps at the typical one is the limit) get a
# leaf buffer of their own.
source flow/clock_leaves.tcl
set slow_leaves [slow_clock_sinks 55]
puts "eco: [dict size $slow_leaves] clock nets with register clock pins over 55 ps"

# A net that the detailed router left with a violation loses its wires and is routed again
# from its global route.
set drc_nets {}
set file [open $build_dir/8_route_drc.rpt]
foreach line [split [read $file] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "8_route_drc.rpt names net $name, which the database lacks"
    }
    dict set drc_nets $name $net
  }
}
close $file
puts "eco: [dict size $drc_nets] nets with routing violations"

# Hold is repaired to a margin of 15 ps. On the second pass the flow's fast-corner hold, on its
# own extraction of the routed databases, read 6.8 ps (sequencer) and 8.9 ps (top) better than
# the sign-off's on the same databases, and flat timing found hold inside a partition a few ps
# worse than alone. The margin covers both.
set hold_margin 15
if {$wns < 0 || $hold < 1e-3 * $hold_margin || $slew_misses > 0 || [dict size $slow_leaves] > 0 || [dict size $drc_nets] > 0} {
  remove_fillers
  global_route -start_incremental
  split_clock_leaves $slow_leaves BUFx4_ASAP7_75t_L

  # Synthesis leaves one tie cell per module, and a tie net is constant, so no repair buffers
  # it. A tie net of a hundred loads across an adder lane broke the slew limit, so each load
  # gets a tie cell of its own beside it.
  foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {$wns < 0} {
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  unset_dont_use {HB*_ASAP7_75t_L}
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use {HB*_ASAP7_75t_L}

  # Unchanged cells are locked for the legalizer, so only new and resized cells move.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # A net whose pins changed, or one of whose cells is new, resized or moved, loses its old wires
  # and is routed again.
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $places_before $inst_name] || [dict get $places_before $inst_name] ne [placement_of $inst]} {
        set changed 1
      }
    }
    if {$changed} {
      dict set touched $name $net
    }
  }
  set touched [dict merge $touched $drc_nets [no_access_nets]]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets routed again"
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build_dir/8_eco_drc.rpt
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose

  set file [open $build_dir/8_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set file [open $build_dir/8_route_drc.rpt]
  set routed_violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > $routed_violations} {
    error "the ECO route leaves $violations violations, the route left $routed_violations; see 8_eco_drc.rpt"
  }
  if {![design_is_routed]} {
    error "the ECO leaves unrouted nets"
  }
} else {
  puts "eco: the routed database meets setup, hold and slew, so nothing is changed"
}

# REPORT
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
puts "eco: $added cells added; the finishing stage extracts and reports the result"
save_checkpoint 8_eco
