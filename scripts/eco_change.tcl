source flow/common.tcl
source flow/corners.tcl
source eco/common.tcl

set change $::env(CHANGE)
set start_file $::env(ECO_START)
set out_dir $::env(ECO_DIR)
set spare_limit [expr {[info exists ::env(ECO_SPARE_LIMIT)] ? $::env(ECO_SPARE_LIMIT) : 30}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
file mkdir $out_dir

read_db $start_file
read_corners
set_wire_models
set block [ord::get_db_block]

# LIBERTY FOR THE NETLIST COMPARISON
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    if {![string match *_250407.* $file]} {
      lappend liberty --liberty $file
    }
  }
}
lappend liberty --liberty $lib_dir/fakeregfile_128x64.lib --liberty $lib_dir/fakeram7_64x28.lib
set spare_types {}
foreach type {NAND2x1 NOR2x1 INVx1 AOI22x1 AO22x1 XOR2x1} {
  lappend spare_types --spare ${type}_ASAP7_75t_L
}
set compare [list --top $level --hold scan_en=0 --skip scan_out* {*}$liberty]

# The base's flops that hold registers of earlier changes keep their spare names.
set renamed {}
set rename_options {}
if {[info exists ::env(ECO_RENAMED)] && $::env(ECO_RENAMED) ne ""} {
  foreach line [split [string trim [read [set file [open $::env(ECO_RENAMED)]]]] \n] {
    if {$line ne ""} {
      lassign [split $line " "] register instance
      dict set renamed $register $instance
    }
  }
  close $file
  set rename_options [list --rename $::env(ECO_RENAMED)]
}

# PATCH
# The patch is what the synthesized changed RTL has beyond this database, mapped onto the spare
# types (scripts/eco_patch.py).
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/start.v
exec $python scripts/eco_patch.py --base $out_dir/start.v --target $::env(ECO_TARGET) {*}$compare {*}$spare_types \
  {*}$rename_options --patch $out_dir/patch.txt --work $out_dir/patch >@ stdout 2>@ stderr

set cuts {}
set registers {}
set gates {}
set targets {}
foreach line [split [string trim [read [set file [open $out_dir/patch.txt]]]] \n] {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cut      { dict set cuts [lindex $fields 1] [lrange $fields 2 end] }
    register { dict set registers [lindex $fields 1] [lindex $fields 2] }
    gate     { dict set gates [lindex $fields 1] [list [lindex $fields 2] [lrange $fields 3 end]] }
    target   { lappend targets [lrange $fields 1 end] }
  }
}
close $file
set used [expr {[dict size $gates] + [dict size $registers]}]
puts "eco: change $change takes [dict size $gates] gates and [dict size $registers] flops, $used of $spare_limit spare cells"
if {$used > $spare_limit} {
  error "change $change needs $used spare cells, more than $spare_limit"
}

# TARGET PINS
# A changed register takes the new logic at its D pin, and a changed output at the input of its
# port buffer, whose tie cell then drives nothing.
set target_pins {}
set new_register_nets {}
foreach target $targets {
  lassign $target kind name source
  switch $kind {
    new {
      dict set new_register_nets $name $source
    }
    register {
      dict lappend target_pins $source [list [find_register $name $renamed] D]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set buffer NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "NULL"} {
        error "output $name is not driven by a port buffer"
      }
      dict lappend target_pins $source [list $buffer A]
    }
  }
}

# PLACES
# Items are the patch's gates and new flops. Each goes to the free spare of its type nearest the
# centre of what it connects to, and the assignment is repeated until it settles.
set items {}
dict for {id gate} $gates {
  lassign $gate master pins
  dict set items $id [list $master $pins]
}
dict for {port register} $registers {
  set pins [list QN $port D [dict get $new_register_nets $register]]
  dict set items $port [list SDFHx1_ASAP7_75t_L $pins]
}

set anchors {}
dict for {source pins} $target_pins {
  foreach pin $pins {
    lappend anchors [inst_centre [lindex $pin 0]]
  }
}
if {[llength $anchors] == 0} {
  dict for {port nets} $cuts {
    lappend anchors [net_point [$block findNet [lindex $nets 0]]]
  }
}
set site [centroid $anchors]

# Of equal base nets, the one driven nearest the change is tapped.
set cut_nets {}
dict for {port nets} $cuts {
  set best NULL
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "patch names base net $name, which the database lacks"
    }
    if {$best eq "NULL" || [distance [net_point $net] $site] < [distance [net_point $best] $site]} {
      set best $net
    }
  }
  dict set cut_nets $port $best
}

set place {}
dict for {id item} $items {
  dict set place $id $site
}
set free [free_spares]
for {set round 0} {$round < 6} {incr round} {
  set taken {}
  set assigned {}
  dict for {id item} $items {
    lassign $item master pins
    set points {}
    foreach {pin ref} $pins {
      if {[dict exists $cut_nets $ref]} {
        lappend points [net_point [dict get $cut_nets $ref]]
        continue
      }
      dict for {other other_item} $items {
        if {$other ne $id && ($other eq $ref || $ref in [lindex $other_item 1])} {
          lappend points [dict get $place $other]
        }
      }
      if {[dict exists $target_pins $ref]} {
        foreach target_pin [dict get $target_pins $ref] {
          lappend points [inst_centre [lindex $target_pin 0]]
        }
      }
    }
    set want [expr {[llength $points] > 0 ? [centroid $points] : $site}]
    set best NULL
    foreach inst [dict get $free $master] {
      if {$inst in $taken} {
        continue
      }
      if {$best eq "NULL" || [distance [inst_centre $inst] $want] < [distance [inst_centre $best] $want]} {
        set best $inst
      }
    }
    if {$best eq "NULL"} {
      error "no free $master spare left for $id"
    }
    lappend taken $best
    dict set assigned $id $best
    dict set place $id [inst_centre $best]
  }
}
dict for {id inst} $assigned {
  puts [format "eco: %-6s %-20s %-24s at (%.1f, %.1f)" $id [lindex [dict get $items $id] 0] [$inst getName] \
    {*}[inst_centre $inst]]
}

# CONNECTIONS
set pins_before [net_pins $block]
global_route -start_incremental

proc patch_net {ref} {
  global cut_nets assigned registers block change
  if {$ref in {0 1}} {
    error "the patch ties a pin to $ref"
  }
  if {[dict exists $cut_nets $ref]} {
    return [dict get $cut_nets $ref]
  }
  if {[dict exists $registers $ref]} {
    return [[[dict get $assigned $ref] findITerm QN] getNet]
  }
  set name eco_${change}_[string trim $ref _]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

dict for {id item} $items {
  lassign $item master pins
  set inst [dict get $assigned $id]
  foreach {pin ref} $pins {
    if {$pin eq "QN"} {
      continue
    }
    wire $inst $pin [patch_net $ref]
  }
}
dict for {source pins} $target_pins {
  foreach pin $pins {
    wire [lindex $pin 0] [lindex $pin 1] [patch_net $source]
  }
}

# HOLD DELAY
# ECO_PORT_DELAY names an output and an even count of spare inverters put in series ahead of its
# port buffer. The top held change B's status bits constant in the base, so it has no hold
# buffers on them, and its netlist stays as it is in the respin. The delay is made here instead.
if {[info exists ::env(ECO_PORT_DELAY)] && $::env(ECO_PORT_DELAY) ne ""} {
  lassign $::env(ECO_PORT_DELAY) port count
  if {$count < 2 || $count % 2 != 0} {
    error "ECO_PORT_DELAY gives $count inverters for $port, which is not an even count"
  }
  set buffer NULL
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "output $port is not driven by a port buffer"
  }
  set taken [dict values $assigned]
  set candidates {}
  foreach inst [dict get $free INVx1_ASAP7_75t_L] {
    if {$inst ni $taken} {
      lappend candidates [list $inst [distance [inst_centre $inst] [inst_centre $buffer]]]
    }
  }
  if {[llength $candidates] < $count} {
    error "only [llength $candidates] free INVx1 spares for the delay on $port"
  }
  set chain [lreverse [lmap pair [lrange [lsort -real -index 1 $candidates] 0 $count-1] {lindex $pair 0}]]

  set net [[$buffer findITerm A] getNet]
  set index 0
  foreach inst $chain {
    wire $inst A $net
    set net [odb::dbNet_create $block eco_${change}_delay[incr index]]
    wire $inst Y $net
    puts [format "eco: delay  INVx1_ASAP7_75t_L    %-24s at (%.1f, %.1f)" [$inst getName] {*}[inst_centre $inst]]
  }
  wire $buffer A $net
  incr used $count
  puts "eco: $port delayed through $count spare inverters, $used of $spare_limit spare cells in all"
  if {$used > $spare_limit} {
    error "change $change needs $used spare cells with its delay, more than $spare_limit"
  }
}

set file [open $out_dir/renamed.txt w]
dict for {register instance} $renamed {
  puts $file "$register $instance"
}
dict for {port register} $registers {
  puts $file "$register [[dict get $assigned $port] getName]"
  puts "eco: register $register on [[dict get $assigned $port] getName]"
}
close $file

# FUNCTION CHECK
# The changed database must now equal the synthesized changed RTL, register by register, on
# vectors drawn afresh.
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/connected.v
exec $python scripts/eco_patch.py --check --seed check --bits 8192 --base $out_dir/connected.v \
  --target $::env(ECO_TARGET) {*}$compare --rename $out_dir/renamed.txt >@ stdout 2>@ stderr

# CHANGED NETS
set pins_after [net_pins $block]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    lappend changed $name
  }
}
set file [open $out_dir/changed_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
puts "eco: [llength $changed] nets changed their pins"
write_db $out_dir/connected.odb

# ROUTE
# Only the changed nets lose their wires. Fill stays in place: the change adds no cell.
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out_dir/eco_drc.rpt
set file [open $out_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "the change leaves $violations routing violations; see eco_drc.rpt"
}
if {![design_is_routed]} {
  error "the change leaves unrouted nets"
}
check_placement -verbose

# OUTPUTS
write_db $out_dir/eco.odb
set moved [compare_placement $start_file $out_dir/eco.odb]
if {$moved > 0} {
  error "change $change: $moved instances added, removed, moved or resized"
}
puts "eco: change $change done, $used spare cells"
