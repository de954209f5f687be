proc fail {message} {
    puts "scan_shift: FAIL $message"
    exit 1
}

if {![info exists ::env(LEVEL)]} {
    fail "LEVEL is not set"
}
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database $build/$level/5_place.odb
if {[info exists ::env(SCAN_ODB)] && $::env(SCAN_ODB) ne ""} {
    set database $::env(SCAN_ODB)
}
set out_dir $build/$level/scan_shift
set partitions {rsq_bank rsq_seq}
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

if {![file readable $database]} {
    fail "placed database $database not found"
}
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
}

# NETLIST
write_verilog $out_dir/$level.v

# SCAN ENABLE TREE
# Repair can buffer scan_en, so every net reached from the port through buffers counts.
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}
proc is_inverter {master} {
    return [regexp {^INV} [$master getName]]
}
proc is_scan_flop {master} {
    return [regexp {^SDF} [$master getName]]
}
proc is_lockup {master} {
    return [regexp {^DLL} [$master getName]]
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    fail "$level has no connected scan_en port"
}
set enable_nets [list [$enable_port getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $enable_nets} {
                    lappend enable_nets [$output getNet]
                }
            }
        }
    }
}

# FLOPS AND GATES
set flops {}
set problems {}
set faults [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[is_scan_flop $master]} {
        lappend flops $name
        if {[[$inst findITerm SE] getNet] ni $enable_nets} {
            dict lappend faults "scan flops have SE off scan_en" $name
        }
        if {[[$inst findITerm CLK] getNet] eq "NULL"} {
            dict lappend faults "scan flops have no clock" $name
        }
    } elseif {[regexp {^DFF|^DHL} [$master getName]]} {
        dict lappend faults "flops have no scan input" $name
    } elseif {[regexp {^ICG} [$master getName]]} {
        if {[[$inst findITerm SE] getNet] ni $enable_nets} {
            dict lappend faults "clock gates have SE off scan_en, so their flops cannot shift" $name
        }
    }
}
dict for {fault names} $faults {
    lappend problems "[llength $names] $fault, for example [lrange $names 0 2]"
}

# PARTITION CHAINS
# At the top a partition's chain segment is taken from the table that its own run wrote.
set segments [dict create]
foreach partition $partitions {
    set used 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            set used 1
        }
    }
    if {!$used} {
        continue
    }
    set table $build/$partition/scan_shift/chains.txt
    if {![file readable $table]} {
        fail "$level holds $partition, but $table is missing: run make scan_shift LEVEL=$partition first"
    }
    set channel [open $table]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) flops (\d+) inversions (\d+) latches (\d+)$} $line -> chain length inversions latches]} {
            dict set segments $partition $chain [list $length $inversions $latches]
        } elseif {[string trim $line] ne ""} {
            fail "cannot read '$line' in $table"
        }
    }
    close $channel
}

# CHAIN TRACE
# From a net, the path runs through buffers and inverters to exactly one next element: a scan
# flop's SI, a lockup latch's D, a partition's scan input or a scan_out port.
proc next_elements {net} {
    set found {}
    set inverted 0
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier item]
        lassign $item net parity
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[is_lockup $master] && $pin eq "D"} {
                lappend found [list latch $inst $parity]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list partition $inst $parity $bit]
            } elseif {[is_buffer $master] || [is_inverter $master]} {
                set step [is_inverter $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [list [$output getNet] [expr {$parity ^ $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# The tie cell behind a net, through buffers and inverters, if there is one.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^TIE} [$master getName]]} {
            return [$inst getName]
        }
        if {[is_buffer $master] || [is_inverter $master]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [tie_driver [$input getNet]]
            }
        }
    }
    return ""
}

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        set chain_count [expr {max($chain_count, $bit + 1)}]
    }
}
if {$chain_count == 0} {
    fail "$level has no scan_in port"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_out\[$chain\] is missing or not connected"
    } elseif {[set tie [tie_driver [$port getNet]]] ne ""} {
        lappend problems "scan_out\[$chain\] is driven by tie cell $tie"
    }
}

set on_chain [dict create]
set chains {}
set order [open $out_dir/chain_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length 0
    set inversions 0
    set latches 0
    set state ok
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        lappend problems "chain $chain: scan_in\[$chain\] is not connected"
        set state broken
    }
    while {$state eq "ok"} {
        set found [next_elements $net]
        if {[llength $found] == 0} {
            set tie [tie_driver $net]
            if {$length == 0} {
                lappend problems "chain $chain: scan_in\[$chain\] reaches no scan flop, lockup latch or scan_out"
            } else {
                lappend problems "chain $chain: ends after $length flops at net [$net getName][expr {$tie ne "" ? ", driven by tie cell $tie" : ""}]"
            }
            set state broken
            break
        }
        if {[llength $found] > 1} {
            lappend problems "chain $chain: forks after $length flops at net [$net getName] into [llength $found] scan elements"
            set state broken
            break
        }
        lassign [lindex $found 0] kind element parity bit
        set inversions [expr {$inversions + $parity}]
        switch $kind {
            port {
                if {$element ne "scan_out\[$chain\]"} {
                    lappend problems "chain $chain: leaves at $element"
                    set state broken
                } else {
                    set state done
                }
            }
            flop {
                set name [$element getName]
                if {[dict exists $on_chain $name]} {
                    lappend problems "chain $chain: flop $name is already on chain [dict get $on_chain $name]"
                    set state broken
                    break
                }
                dict set on_chain $name $chain
                puts $order "$chain $length $name"
                incr length
                incr inversions
                set net [[$element findITerm QN] getNet]
            }
            latch {
                incr latches
                set net [[$element findITerm Q] getNet]
            }
            partition {
                set partition [[$element getMaster] getName]
                if {![dict exists $segments $partition $bit]} {
                    lappend problems "chain $chain: $partition has no chain $bit in its table"
                    set state broken
                    break
                }
                lassign [dict get $segments $partition $bit] part_length part_inversions part_latches
                incr length $part_length
                incr inversions $part_inversions
                incr latches $part_latches
                set net [[$element findITerm "scan_out\[$bit\]"] getNet]
            }
        }
        if {$state eq "ok" && $net eq "NULL"} {
            lappend problems "chain $chain: output of a $kind after $length flops is not connected"
            set state broken
        }
    }
    lappend chains [list $chain $state $length [expr {$inversions % 2}] $latches]
    puts "scan_shift: chain $chain traced: $state, $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}], $latches lockup latches"
}

close $order

set off_chain [lmap name $flops {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
if {[llength $off_chain] > 0} {
    lappend problems "[llength $off_chain] of [llength $flops] scan flops are on no chain, for example [lrange $off_chain 0 2]"
}

set table [open $out_dir/chains.txt w]
foreach item $chains {
    lassign $item chain state length parity latches
    if {$state eq "done"} {
        puts $table "chain $chain flops $length inversions $parity latches $latches"
    }
}
close $table

# SHIFT BENCH
# Every chain gets its own pseudo-random stream for longer than the longest path, so each bit
# that leaves must equal the bit that entered its chain exactly length cycles before. A chain
# that could not be traced is still shifted, over as many cycles as the level has flops.
set cycles 64
foreach item $chains {
    lassign $item chain state length
    set cycles [expr {max($cycles, ($state eq "done" ? $length : [llength $flops]) + 64)}]
}
foreach {partition table} $segments {
    foreach {bit segment} $table {
        set cycles [expr {max($cycles, [lindex $segment 0] + 64)}]
    }
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base $name
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "inputs" : "outputs"}]
    set width [expr {[dict exists [set $direction] $base] ? [dict get [set $direction] $base] : 0}]
    dict set $direction $base [expr {max($width, $index + 1)}]
}

set bench [open $out_dir/scan_shift_tb.v w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_tb;"
set connections {}
dict for {name width} $inputs {
    puts $bench "    reg [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$name = 0;"
    lappend connections "        .$name\($name\)"
}
dict for {name width} $outputs {
    puts $bench "    wire [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    lappend connections "        .$name\($name\)"
}
foreach clock {clk pclk} {
    if {[dict exists $inputs $clock]} {
        puts $bench "    always #5 $clock = ~$clock;"
    }
}
puts $bench "    reg \[15:0\] stream \[0:$chain_count-1\];"
puts $bench "    integer cycle;"
puts $bench "    integer chain;"
puts $bench "    $level dut (\n[join $connections ",\n"]\n    );"
puts $bench [string map [list CYCLES $cycles] {
    // Both clocks rise at 5 ns in every 10 ns. Outputs are sampled and inputs driven 1 ns
    // before each rising edge, in the low phase, so a lockup latch at the end is open.
    initial begin
        scan_en = 1'b1;
        for (chain = 0; chain < $bits(scan_in); chain = chain + 1)
            stream[chain] = 16'hace1 + 16'h1f35 * chain;
        #14;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < $bits(scan_in); chain = chain + 1) begin
                stream[chain] = {stream[chain][14:0], stream[chain][15] ^ stream[chain][14] ^ stream[chain][12] ^ stream[chain][3]};
                scan_in[chain] = stream[chain][0];
            end
            $display("shift %0d %b %b", cycle, scan_in, scan_out);
            #10;
        end
        $display("shift done");
        $finish;
    end
endmodule}]
close $bench

# SIMULATION
# The kit ships RVT models only and the flavours share their function, so the netlists are
# renamed to RVT in copies. Flop and latch outputs get 10 ps, because with zero delays a flop
# behind more clock buffers would take its neighbour's new value in the same time step.
set sources {}
set netlists [list $out_dir/$level.v]
foreach partition [dict keys $segments] {
    lappend netlists $build/$partition/scan_shift/$partition.v
}
set index 0
foreach netlist $netlists {
    if {![file readable $netlist]} {
        fail "netlist $netlist not found"
    }
    incr index
    exec sed -E {s/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g} $netlist > $out_dir/netlist$index.v
    lappend sources $out_dir/netlist$index.v
}
foreach model {asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020
               asap7sc7p5t_SIMPLE_RVT_TT_201020 empty} {
    set file $cell_dir/$model.v
    if {![file readable $file]} {
        fail "cell model $file not found"
    }
    lappend sources $file
}
set sequential $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v
if {![file readable $sequential]} {
    fail "cell model $sequential not found"
}
exec sed -E {s/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #0.01 (\2, int_fwire_\3);/} $sequential > $out_dir/sequential_cells.v
if {[catch {exec grep -c {buf #0.01} $out_dir/sequential_cells.v} delayed] || $delayed < 10} {
    fail "the output delay could not be added to the flop models of $sequential"
}
lappend sources $out_dir/sequential_cells.v tb/models/fakeregfile_128x64.v tb/models/fakeram7_64x28.v

file delete $out_dir/scan_shift.vvp
if {[catch {exec iverilog -g2012 -o $out_dir/scan_shift.vvp -s scan_shift_tb $out_dir/scan_shift_tb.v {*}$sources \
        > $out_dir/build.log 2>@1}]} {
    fail "iverilog could not build the shift bench ($out_dir/build.log)"
}
if {[catch {exec timeout 3600 vvp -n $out_dir/scan_shift.vvp > $out_dir/shift.log 2>@1} message]} {
    fail "vvp stopped: $message ($out_dir/shift.log)"
}

# COMPARISON
set channel [open $out_dir/shift.log]
set lines [split [read $channel] "\n"]
close $channel
set in_bits {}
set out_bits {}
set finished 0
foreach line $lines {
    if {[regexp {^shift (\d+) ([01xz]+) ([01xz]+)$} $line -> cycle stimulus response]} {
        lappend in_bits [string reverse $stimulus]
        lappend out_bits [string reverse $response]
    } elseif {$line eq "shift done"} {
        set finished 1
    }
}
if {!$finished || [llength $in_bits] != $cycles} {
    fail "the shift log $out_dir/shift.log is incomplete ([llength $in_bits] of $cycles cycles)"
}

# The smallest delay and polarity at which the stream comes out whole, over at least 64 bits.
proc observed_delay {chain} {
    global in_bits out_bits cycles
    for {set delay 1} {$delay <= $cycles - 64} {incr delay} {
        foreach polarity {0 1} {
            set whole 1
            for {set cycle $delay} {$cycle < $cycles} {incr cycle} {
                set expected [expr {[string index [lindex $in_bits [expr {$cycle - $delay}]] $chain] ^ $polarity}]
                if {[string index [lindex $out_bits $cycle] $chain] ne $expected} {
                    set whole 0
                    break
                }
            }
            if {$whole} {
                return [list $delay $polarity]
            }
        }
    }
    return {}
}

foreach item $chains {
    lassign $item chain state length parity latches
    set seen [observed_delay $chain]
    set last [string index [lindex $out_bits end] $chain]
    if {$seen eq {}} {
        set text "no stream seen at scan_out\[$chain\] (it ends at $last)"
    } else {
        set text "stream seen after [lindex $seen 0] cycles, [expr {[lindex $seen 1] ? "inverted" : "not inverted"}]"
    }
    if {$state ne "done"} {
        lappend problems "chain $chain: shift: $text"
    } elseif {$seen ne [list $length $parity]} {
        lappend problems "chain $chain: shift: $text, but the trace gives $length flops, [expr {$parity ? "inverted" : "not inverted"}]"
    } else {
        puts "scan_shift: chain $chain shifted: $length flops, $text"
    }
}

# VERDICT
puts "scan_shift: $level, [llength $flops] scan flops, $chain_count chains, $cycles cycles shifted"
if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 29] {
        puts "scan_shift: $problem"
    }
    fail "$level: [llength $problems] problems"
}
puts "scan_shift: PASS $level: every chain shifts whole from scan_in to scan_out"
