# ----------------------------------------------------------------------------
# eco_hold_cells.tcl  Remove hold cells that no analysis needs
# ----------------------------------------------------------------------------

# ============================================================================
# Hold cells and their chains
# ============================================================================
# A chain is a run of hold cells each of which drives only the next.
proc is_hold_cell {inst} {
    if {![regexp $::cfg(eco_hold_names) [$inst getName]]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    foreach pattern $::cfg(hold_cells) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

set hold_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        dict set hold_cells [$inst getName] $inst
    }
}

proc next_hold {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [dict exists $::hold_cells [[lindex $loads 0] getName]]} {
        return [[lindex $loads 0] getName]
    }
    return ""
}

set previous_of [dict create]
set tails {}
dict for {name inst} $hold_cells {
    set next [next_hold $inst]
    if {$next eq ""} {
        lappend tails $name
    } else {
        dict set previous_of $next $name
    }
}

# A chain fed by an input port through buffers is kept whole. The port's
# budget times it against the clock's mean arrival, which the removal
# estimate does not follow (run r28).
proc from_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

set chains {}
set port_chains 0
foreach tail $tails {
    set chain [list $tail]
    while {[dict exists $previous_of [lindex $chain 0]]} {
        set chain [linsert $chain 0 [dict get $previous_of [lindex $chain 0]]]
    }
    if {[from_port [[[dict get $hold_cells [lindex $chain 0]] findITerm A] getNet]]} {
        incr port_chains
        continue
    }
    lappend chains $chain
}

# ============================================================================
# Slack and delay in every analysis
# ============================================================================
# Coupling at its value and at none, both corners, both modes. The slack
# of a chain is read at its last cell's output, and each cell's delay as
# the smallest rise or fall arrival step across it.
proc number {value} {
    expr {[string is double -strict $value] ? $value : "none"}
}

set analyses 0
set slack [dict create]
set delay [dict create]
foreach factor {1.0 0.0} {
    foreach corner {ss ff} {
        read_spef -corner $corner -coupling_reduction_factor $factor $::env(START_SPEF)
    }
    foreach mode {func shift} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $cfg(sdc)
        dict for {name inst} $hold_cells {
            set output [get_pins $name/Y]
            set input  [get_pins $name/A]
            set values {}
            foreach edge {rise fall} {
                lappend values [number [get_property $output slack_min_$edge]]
            }
            dict set slack $analyses $name $values
            set steps {}
            foreach edge {rise fall} {
                set after  [number [get_property $output arrival_min_$edge]]
                set before [number [get_property $input arrival_min_$edge]]
                if {$after ne "none" && $before ne "none"} {
                    lappend steps [expr {$after - $before}]
                }
            }
            dict set delay $analyses $name [expr {[llength $steps] ? [tcl::mathfunc::min {*}$steps] : "none"}]
        }
        incr analyses
    }
}
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $cfg(sdc)
unset_case_analysis [get_ports $cfg(mode_ports)]

# ============================================================================
# Removal
# ============================================================================
# The largest cells of a chain go first, each only while every analysis
# keeps cfg(eco_hold_keep) at the chain's end. A chain with a slack or
# delay that can't be read is kept whole.
proc chain_budget {chain analysis} {
    set tail [lindex $chain end]
    set values [dict get $::slack $analysis $tail]
    if {"none" in $values} {
        return "none"
    }
    expr {[tcl::mathfunc::min {*}$values] - $::cfg(eco_hold_keep)}
}

set removable {}
foreach chain $chains {
    set budgets {}
    for {set analysis 0} {$analysis < $analyses} {incr analysis} {
        lappend budgets [chain_budget $chain $analysis]
    }
    if {"none" in $budgets} {
        continue
    }
    set by_area [lsort -decreasing -real -index 1 [lmap name $chain {
        set master [[dict get $hold_cells $name] getMaster]
        list $name [expr {[$master getWidth] * [$master getHeight]}]
    }]]
    foreach entry $by_area {
        set name [lindex $entry 0]
        set fits 1
        set after {}
        for {set analysis 0} {$analysis < $analyses} {incr analysis} {
            set step [dict get $delay $analysis $name]
            if {$step eq "none" || [lindex $budgets $analysis] - $step < 0} {
                set fits 0
                break
            }
            lappend after [expr {[lindex $budgets $analysis] - $step}]
        }
        if {$fits} {
            set budgets $after
            lappend removable $name
        }
    }
}

# The removal itself waits until the netlist edits are in, since the
# edits name the released nets.
proc remove_hold_cells {names} {
    set removed {}
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    }
    return $removed
}
puts [format "hold_cells: %d of %d hold cells in %d chains can go, %d chains from ports kept" \
    [llength $removable] [dict size $hold_cells] [llength $chains] $port_chains]
