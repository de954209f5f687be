# REGISTERS BY RTL NAME
# Flop instances carry the RTL register name with a cell-type suffix (sum_valid$_SDFF_PN0_), and
# the fadd lanes keep their hierarchy with a slash.
proc plain_name {name} {
  return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}]
}

proc find_register {name renamed} {
  if {[dict exists $renamed $name]} {
    return [[ord::get_db_block] findInst [dict get $renamed $name]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [plain_name [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no flop for register $name"
}

# SPARE GROUPS
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc group_of {inst} {
  regexp {^(spare_.+)_[a-z]+[0-9]*$} [$inst getName] -> group
  return $group
}

# A spare is free while every input it has besides the scan pins sits on its group's tie net.
proc is_free {inst} {
  set tie [[ord::get_db_block] findNet [group_of $inst]_low]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne $tie} {
      return 0
    }
  }
  return 1
}

proc free_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && ![string match *_tie [$inst getName]] && [is_free $inst]} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
  return $spares
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A net stands where its driver is, or its port.
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [inst_centre [[lindex [$net getITerms] 0] getInst]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# CONNECTIONS
# The spare gates are dont_touch, which ODB enforces on connections too, so the flag is lifted
# for each edit and set again.
proc wire {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# NET PINS
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [lsort [concat \
        [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
        [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
  }
  return $pins
}

# PLACEMENT CHECK
# Reads both databases afresh and compares every instance's master, origin, orientation and
# placement status.
proc placement_map {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set map {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set map [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  odb::dbDatabase_destroy $db
  return $map
}

proc compare_placement {base_file eco_file} {
  set base [placement_map $base_file]
  set eco [placement_map $eco_file]
  set faults 0
  dict for {name place} $base {
    if {![dict exists $eco $name]} {
      puts "eco: placement: $name removed"
      incr faults
    } elseif {[lindex [dict get $eco $name] 0] ne [lindex $place 0]} {
      puts "eco: placement: $name resized from [lindex $place 0] to [lindex [dict get $eco $name] 0]"
      incr faults
    } elseif {[dict get $eco $name] ne $place} {
      puts "eco: placement: $name moved from {$place} to {[dict get $eco $name]}"
      incr faults
    }
  }
  dict for {name place} $eco {
    if {![dict exists $base $name]} {
      puts "eco: placement: $name added"
      incr faults
    }
  }
  puts "eco: placement compared on [dict size $base] instances, $faults differences"
  return $faults
}
