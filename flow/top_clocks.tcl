# ----------------------------------------------------------------------------
# top_clocks.tcl  Worst setup slack of each clock at placement
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage
estimate_parasitics -placement

# ============================================================================
# Slack by path group
# ============================================================================
# Ideal clocks at the slow corner, with derates, uncertainty, scan flops
# and clock gates in. Paths under a maximum delay form a group of their
# own, which holds the crossings and the reset pins.
set ends [find_timing_paths -path_delay max -corner ss \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set clock [$end target_clk]
    if {[$end is_path_delay]} {
        set group {path delay}
    } elseif {$clock ne "NULL"} {
        set group [get_name $clock]
    } else {
        set group unclocked
    }
    dict lappend slacks $group [get_property $end slack]
}

set lines [list "setup slack at placement, ss corner, ideal clocks" \
    [format "%-12s %12s %12s %9s %9s" group "worst (ps)" "total (ps)" failing endpoints]]
foreach group {core_clk fab_clk reg_clk {path delay}} {
    if {![dict exists $slacks $group]} {
        error "clocks: no path in group $group"
    }
    set values [dict get $slacks $group]
    set worst [tcl::mathfunc::min {*}$values]
    set total 0.0
    set failing 0
    foreach slack $values {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    lappend lines [format "%-12s %12.1f %12.1f %9d %9d" $group $worst $total $failing [llength $values]]
    lappend summary [format "worst slack %s %.1f ps (setup, ss)" [string map {{ } _} $group] $worst]
}

set report [open $build/reports/clocks.rpt w]
puts $report [join [concat $lines {""} $summary] "\n"]
close $report
puts [join $lines "\n"]

report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/clocks_paths.rpt
