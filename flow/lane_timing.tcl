# ----------------------------------------------------------------------------
# lane_timing.tcl  Worst slack by sign-off mode and corner
# ----------------------------------------------------------------------------

# The flow's own mode, which leaves scan_en and test_mode free, comes
# first, then each sign-off mode is read from the same SDC in turn, and
# the flow's mode is read again at the end. Setup is judged at the slow
# corner, hold at both. The report holds the table, then the worst paths.
proc report_modes {report title} {
    global cfg
    set lines {}
    set paths ""
    foreach mode {flow func shift} {
        if {$mode ne "flow"} {
            set ::env(SIGNOFF_MODE) $mode
            read_sdc $cfg(sdc)
        }
        foreach {check corner side} {setup ss max hold ss min hold ff min} {
            set slack [sta::worst_slack -corner $corner -$side]
            set tns [sta::total_negative_slack -corner $corner -$side]
            lappend lines [format "%-6s %-6s %-7s %10.1f %10.1f" $mode $check $corner $slack $tns]
            with_output_to_variable path {
                report_checks -corner $corner -path_delay $side -group_path_count 1 -digits 1
            }
            append paths "\n# $mode, $check at $corner\n$path"
        }
    }
    # The flow's mode holds no port by case analysis, so the values that
    # the last sign-off mode set must be taken off again.
    unset ::env(SIGNOFF_MODE)
    read_sdc $cfg(sdc)
    unset_case_analysis [get_ports $cfg(mode_ports)]

    set file [open $report w]
    puts $file "# $title"
    puts $file [format "%-6s %-6s %-7s %10s %10s" mode check corner "slack ps" "tns ps"]
    puts $file [join $lines "\n"]
    puts $file $paths
    close $file
    return $lines
}
