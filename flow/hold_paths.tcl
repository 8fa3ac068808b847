# ----------------------------------------------------------------------------
# hold_paths.tcl  Clock arrivals at the endpoints of hold buffers
# ----------------------------------------------------------------------------

source flow/load.tcl
set ::clock_tree_built 1
load_stage
foreach corner {ss ff} {
    read_spef -corner $corner $build/$previous.spef
}

set block [ord::get_db_block]

# ============================================================================
# Endpoints behind hold buffers
# ============================================================================
# A chain of hold buffers is followed to the first pin that is not a hold
# buffer's, and that pin is the endpoint the chain pads.
proc hold_cell {inst} {
    string match hold* [$inst getName]
}

proc chain_ends {inst} {
    set ends {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[hold_cell $load]} {
                lappend ends {*}[chain_ends $load]
            } else {
                lappend ends "pin [$load getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends "port [$bterm getName]"
        }
    }
    return $ends
}

set ends {}
set heads 0
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
        continue
    }
    set driven_by_hold 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [hold_cell [$driver getInst]]} {
                set driven_by_hold 1
            }
        }
    }
    if {$driven_by_hold} {
        continue
    }
    incr heads
    foreach end [chain_ends $inst] {
        dict incr ends $end
    }
}
puts "hold: $heads chain heads, [dict size $ends] endpoints"

# ============================================================================
# Worst hold path at FF into each endpoint
# ============================================================================
# Times are written in ps. The launch clock's arrival is the capture
# clock's plus the path's skew, and the start time is the data arrival at
# the startpoint (for a port, its input delay on the clock's mean arrival).
# The hold cells' delay is the sum of their own arcs.
proc ps {value} {
    format %.1f [expr {$value * 1e12}]
}

set file [open $::env(HOLD_PATHS) w]
puts $file [join {endpoint kind startpoint launch_clock capture_clock start_ps launch_ps capture_ps
                  slack_ps hold_cells_ps margin_ps crpr_ps} "\t"]
dict for {end count} $ends {
    lassign $end kind name
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    set path_ends [find_timing_paths -to $object -path_delay min -corner ff -group_path_count 1]
    if {![llength $path_ends]} {
        puts $file [join [list $name $kind - - - - - - - - - -] "\t"]
        continue
    }
    set path_end [lindex $path_ends 0]
    set start [get_property $path_end startpoint]
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [get_property $path_end endpoint_clock]
    set hold_delay 0.0
    set previous ""
    set first ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first eq ""} {
            set first $arrival
        }
        if {$previous ne "" && [string match hold* [get_name [$pin instance]]]
            && [get_property $pin direction] eq "output"} {
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts $file [join [list $name $kind [get_full_name $start] \
        [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
        [format %.1f $first] \
        [ps [expr {[$path_end target_clk_delay] + [$path_end clk_skew]}]] [ps [$path_end target_clk_delay]] \
        [format %.1f [get_property $path_end slack]] [format %.1f $hold_delay] \
        [ps [$path_end margin]] \
        [ps [$path_end check_crpr]]] "\t"]
}
close $file
puts "hold: wrote $::env(HOLD_PATHS)"
