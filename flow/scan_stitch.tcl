# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by flop location
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Netlist queries
# ============================================================================
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_inverter {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    expr {$cell ne "NULL" && $cell ne "" && [$cell is_inverter]}
}

# The port behind a clock net, through buffers, inverters and clock gates,
# which are the cells with a clock pin but no data or scan input.
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    set root "unknown"
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            set root $driver
            break
        }
        if {$kind eq "none"} {
            set root "undriven [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set follow {}
        if {[$master findMTerm D] eq "NULL" && [$master findMTerm SI] eq "NULL" && ![$master isBlock]} {
            foreach iterm [signal_inputs $inst] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set follow $iterm
                }
            }
        }
        if {$follow eq "" && [llength [signal_inputs $inst]] == 1} {
            set follow [lindex [signal_inputs $inst] 0]
        }
        if {$follow eq "" || [$follow getNet] eq "NULL"} {
            set root "[$inst getName] ([[$inst getMaster] getName])"
            break
        }
        set net [$follow getNet]
    }
    dict set clock_roots $name $root
    return $root
}

# Walk back from a net through buffers and inverters: the driving port or
# output pin, and the number of inverters passed.
proc trace_back {net} {
    set inverters 0
    while {1} {
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} {
            return [list $kind $driver $inverters]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs [signal_inputs $inst]
        if {[$master isBlock] || [$master isSequential] || [llength $inputs] != 1} {
            return [list pin $driver $inverters]
        }
        incr inverters [is_inverter $master]
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return [list none {} $inverters]
        }
    }
}

proc output_pin {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}
}

proc scan_port {direction index} {
    set bterm [$::block findBTerm "scan_${direction}\[$index\]"]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port scan_${direction}\[$index\]"
    }
    return $bterm
}

# ============================================================================
# Scan flops by clock
# ============================================================================
set clock_roots [dict create]
set flops_by_clock [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "unclocked" : [clock_root $clock_net]}]
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    dict lappend flops_by_clock $clock [list $inst $x $y]
}

set stitched_clocks [lmap range $cfg(scan_chains) { lindex $range 2 }]
dict for {clock flops} $flops_by_clock {
    if {$clock ni $stitched_clocks} {
        set names [lmap flop [lrange $flops 0 4] { [lindex $flop 0] getName }]
        error "scan_stitch: [llength $flops] scan flops on $clock, which has no chains: $names"
    }
}

# ============================================================================
# Flops set by the reset
# ============================================================================
# The reset ports and the mode ports are held low, as in func with the
# reset applied, and the constants are carried through the flops one clock
# edge at a time. Only flops of an ungated clock take part, because a gated
# one need not load while the reset is applied.
set held {}
foreach name [concat $cfg(scan_resets) $cfg(mode_ports)] {
    if {[$block findBTerm $name] eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    lappend held [get_ports $name]
}
set_case_analysis 0 $held

set open {}
dict for {clock flops} $flops_by_clock {
    foreach flop $flops {
        set inst [lindex $flop 0]
        if {[lindex [trace_back [[$inst findITerm CLK] getNet]] 0] eq "port"} {
            lappend open $inst
        }
    }
}

set reset_flops [dict create]
set fixed {}
while {[llength $open]} {
    set loads {0 {} 1 {}}
    set waiting {}
    foreach inst $open {
        set value [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm D]]]
        if {$value ni {0 1}} {
            lappend waiting $inst
            continue
        }
        dict set reset_flops [$inst getName] 1
        set output [output_pin $inst]
        set pin [sta::db_to_sta_pin [$inst findITerm $output]]
        dict lappend loads [expr {$output eq "QN" ? !$value : $value}] $pin
        lappend fixed $pin
    }
    if {[llength $waiting] == [llength $open]} {
        break
    }
    dict for {value pins} $loads {
        if {[llength $pins]} {
            set_case_analysis $value $pins
        }
    }
    set open $waiting
}
unset_case_analysis [concat $held $fixed]

dict for {clock flops} $flops_by_clock {
    set count 0
    foreach flop $flops {
        incr count [dict exists $reset_flops [[lindex $flop 0] getName]]
    }
    puts [format "scan_stitch: %-9s %5d of %5d flops set by the reset" $clock $count [llength $flops]]
}

# ============================================================================
# Order by location
# ============================================================================
# The flops of a clock are cut into slices of equal count from west to east,
# one a chain. A chain runs north through the west half of its slice and
# back south through the east half, in bands of cfg(scan_band) that
# alternate between east and west, so it starts and ends at the south edge
# next to the scan pins.
proc bands {flops north} {
    set band_of [dict create]
    foreach flop $flops {
        dict lappend band_of [expr {int(floor([lindex $flop 2] / $::cfg(scan_band)))}] $flop
    }
    set sequence [lsort -integer [dict keys $band_of]]
    if {!$north} {
        set sequence [lreverse $sequence]
    }
    set order {}
    set east 1
    foreach band $sequence {
        set row [lsort -real -index 1 [dict get $band_of $band]]
        lappend order {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $order
}

proc serpentine {flops chains} {
    set sorted [lsort -real -index 1 [lsort -real -index 2 $flops]]
    set total [llength $sorted]
    set first 0
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains)}]
        set slice [lrange $sorted $first [expr {$first + $size - 1}]]
        incr first $size
        set half [expr {($size + 1) / 2}]
        lappend result [concat [bands [lrange $slice 0 [expr {$half - 1}]] 1] \
                               [bands [lrange $slice $half end] 0]]
    }
    return $result
}

# A chain ends on a flop that the reset sets, so that scan_out is known in
# func mode once the reset has been applied. A flop that holds its value or
# sits behind a clock gate can keep an unknown from before the reset until
# it is next enabled. A synchronizer's first stage may sit inside a chain but
# never at its end. A chain that ends otherwise takes the nearest flop that
# may end it, from its own or another chain of the clock, as its last.
proc ends_chain {inst} {
    set name [$inst getName]
    expr {[dict exists $::reset_flops $name] && ![regexp $::cfg(scan_sync) $name]}
}

set moved 0
proc clear_ends {orders clock} {
    for {set chain 0} {$chain < [llength $orders]} {incr chain} {
        lassign [lindex $orders $chain end] last x y
        if {[ends_chain $last]} {
            continue
        }
        set nearest {}
        set best 1e9
        set index 0
        foreach order $orders {
            set position 0
            foreach flop [lrange $order 0 end-1] {
                lassign $flop inst flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $best && [ends_chain $inst]} {
                    set nearest [list $index $position]
                    set best $distance
                }
                incr position
            }
            incr index
        }
        if {$nearest eq ""} {
            error "scan_stitch: no flop on $clock is set by the reset"
        }
        lassign $nearest from position
        set flop [lindex $orders $from $position]
        lset orders $from [lreplace [lindex $orders $from] $position $position]
        lset orders $chain [concat [lindex $orders $chain] [list $flop]]
        incr ::moved
    }
    return $orders
}

# ============================================================================
# Stitch
# ============================================================================
# Each scan input takes the output of the flop before it. The last flop
# drives the scan_out port directly, and the tie cell that held the port
# low in synthesis is removed with its net.
proc remove_tie {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [llength [signal_inputs $inst]] != 0} {
            error "scan_stitch: [$bterm getName] is driven or read by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    $bterm disconnect
    odb::dbNet_destroy $net
}

set chains [dict create]
foreach range $cfg(scan_chains) {
    lassign $range first last clock
    set count [expr {$last - $first + 1}]
    if {![dict exists $flops_by_clock $clock] || [llength [dict get $flops_by_clock $clock]] < $count} {
        error "scan_stitch: too few scan flops on $clock for $count chains"
    }
    set flops [dict get $flops_by_clock $clock]
    set index $first
    foreach order [clear_ends [serpentine $flops $count] $clock] {
        set scan_in [scan_port in $index]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }

        set links {}
        foreach flop $order {
            set inst [lindex $flop 0]
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $net
            set output [output_pin $inst]
            set net [[$inst findITerm $output] getNet]
            lappend links [list flop [$inst getName] [expr {$output eq "QN"}]]
        }

        set scan_out [scan_port out $index]
        remove_tie $scan_out
        $scan_out connect $net
        dict set chains $index [list $clock [llength $order] $links]
        incr index
    }
}

# ============================================================================
# Chains through hardened blocks
# ============================================================================
# Every other scan_out must come from a block's scan_out, whose scan_in is
# fed from the scan_in port of the same number. Inverters on the way are
# counted. A block's clock is the one of its inputs that leads back to a
# clock's source port.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc block_clock {inst} {
    set clocks {}
    foreach iterm [signal_inputs $inst] {
        if {[$iterm getNet] ne "NULL" && [clock_root [$iterm getNet]] in $::clock_ports} {
            lappend clocks [clock_root [$iterm getNet]]
        }
    }
    if {[llength [lsort -unique $clocks]] != 1} {
        error "scan_stitch: [$inst getName] has clocks {$clocks}, not one"
    }
    return [lindex $clocks 0]
}

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] || [dict exists $chains $index]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_stitch: scan_out\[$index\] is open"
    }
    lassign [trace_back $net] kind driver inverters
    set name [expr {$kind eq "pin" ? [[$driver getMTerm] getName] : ""}]
    if {$kind ne "pin" || ![[[$driver getInst] getMaster] isBlock] || ![regexp {^scan_out\[(\d+)\]$} $name -> inner]} {
        error "scan_stitch: scan_out\[$index\] comes from no block's scan_out"
    }
    set inst [$driver getInst]
    set inner_in [$inst findITerm "scan_in\[$inner\]"]
    lassign [trace_back [$inner_in getNet]] kind source before
    if {$kind ne "port" || $source ne "scan_in\[$index\]"} {
        error "scan_stitch: [$inst getName]/scan_in\[$inner\] is not fed from scan_in\[$index\]"
    }
    set clock [block_clock $inst]
    set link [list block [$inst getName] "scan_in\[$inner\]" "scan_out\[$inner\]" [expr {($inverters + $before) % 2}]]
    dict set chains $index [list $clock 0 [list $link]]
}

# ============================================================================
# Chain order
# ============================================================================
set file [open $build/scan_chains.txt w]
puts $file "# scan_chains.txt  Chain order of $cfg(top), written by flow/scan_stitch.tcl"
puts $file "# chain INDEX scan_in scan_out CLOCK FLOPS, then one line a link:"
puts $file "#   flop INSTANCE INVERTS, or block INSTANCE scan_in scan_out INVERTS"
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock length links
    puts $file "chain $index scan_in\[$index\] scan_out\[$index\] $clock $length"
    foreach link $links {
        puts $file "  [join $link { }]"
    }
}
close $file

set lengths [dict create]
set through 0
dict for {index chain} $chains {
    lassign $chain clock length
    if {$length} {
        dict lappend lengths $clock $length
    } else {
        incr through
    }
}
dict for {clock counts} $lengths {
    puts [format "scan_stitch: %-9s %2d chains of %4d to %4d flops" $clock [llength $counts] \
              [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}
if {$through} {
    puts "scan_stitch: $through chains pass through hardened blocks"
}
puts "scan_stitch: $moved chain ends moved onto flops set by the reset"

write_verilog $build/$stage.v
save_stage
