# ----------------------------------------------------------------------------
# top_timing.tcl  Worst slack by clock, mode and corner
# ----------------------------------------------------------------------------

# Worst slack of each path group at one corner, as a dict. Paths under a
# maximum delay (crossings, resets, test pins) form a group of their own.
proc worst_by_clock {corner side} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -corner $corner \
                     -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set clock [$end target_clk]
        if {[$end is_path_delay]} {
            set group max_delay
        } elseif {$clock ne "NULL"} {
            set group [get_name $clock]
        } else {
            continue
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
    return $worst
}

# Setup and hold at both corners in the flow's mode and in each sign-off
# mode, read from the same SDC, with the flow's mode read again at the end.
proc report_clock_modes {report title} {
    global cfg
    set groups {core_clk fab_clk reg_clk max_delay}
    set lines [list [format "%-6s %-6s %-7s %10s %10s %10s %10s" mode check corner {*}$groups]]
    foreach mode {flow func shift} {
        if {$mode ne "flow"} {
            set ::env(SIGNOFF_MODE) $mode
            read_sdc $cfg(sdc)
        }
        foreach {check side} {setup max hold min} {
            foreach corner {ss ff} {
                set worst [worst_by_clock $corner $side]
                set values [lmap group $groups {
                    expr {[dict exists $worst $group] ? [format %.1f [dict get $worst $group]] : "-"}
                }]
                lappend lines [format "%-6s %-6s %-7s %10s %10s %10s %10s" $mode $check $corner {*}$values]
            }
        }
    }
    unset ::env(SIGNOFF_MODE)
    read_sdc $cfg(sdc)
    unset_case_analysis [get_ports $cfg(mode_ports)]

    set file [open $report w]
    puts $file "# $title, worst slack in ps"
    puts $file [join $lines "\n"]
    close $file
    return $lines
}
