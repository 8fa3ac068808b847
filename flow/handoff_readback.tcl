# ----------------------------------------------------------------------------
# handoff_readback.tcl  Read one level's hand-off views back
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set session  $::env(SESSION)
set report   $::env(REPORT)

source flow/$level.cfg.tcl

set rows {}
set failed 0

proc result {view check status detail} {
    lappend ::rows [format "%-10s %-8s %-28s %-11s %-4s %s" $::level $::session $view $check $status $detail]
    if {$status ne "PASS"} {
        incr ::failed
    }
}

# A step fails on an error or on any warning that it prints, and the
# steps that need its view are then reported as not checked.
proc attempt {view check script {expected {}}} {
    set ::output ""
    set failed [catch {uplevel 1 [list with_output_to_variable ::output $script]} message]
    set fault ""
    foreach line [split $::output "\n"] {
        set tag ""
        regexp {[A-Z]+-[0-9]+} $line tag
        if {[regexp {WARNING|ERROR|Error} $line] && $tag ni $expected} {
            set fault [string trim $line]
            break
        }
    }
    if {$failed && $fault eq ""} {
        set fault [lindex [split $message "\n"] 0]
    }
    if {$fault ne ""} {
        result $view $check FAIL $fault
        return 0
    }
    return 1
}

set memories {}
set memory_file [open $handoff/memories.txt]
foreach {name lef lib} [read $memory_file] {
    lappend memories $name $lef $lib
}
close $memory_file

# ============================================================================
# Timer session: Liberty, logic netlist, parasitics, constraints of a mode
# ============================================================================
if {$session eq "timing"} {
    set mode $::env(MODE)

    # Libraries of every corner, the lane's hand-off views among them
    define_corners ss tt ff
    foreach {corner tag} {ss SS tt TT ff FF} {
        foreach vt $cfg(vt) {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                           OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                           SIMPLE_%s_%s_nldm_211120.lib.gz} {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $tag]
            }
        }
        foreach {name lef lib} $memories {
            read_liberty -corner $corner $lib
        }
        if {$level eq "smj_top"} {
            attempt smj_lane_func_$corner.lib liberty {
                read_liberty -corner $corner $handoff/smj_lane_func_$corner.lib
            }
        }
    }

    # Logic netlist, linked from Liberty alone
    set netlist ${level}_logic.v
    set linked [attempt $netlist link {
        read_verilog $handoff/$netlist
        if {![link_design $level]} {
            error "$level did not link"
        }
    } LPN-0068]
    if {$linked} {
        set leaves 0
        set missing {}
        foreach inst [get_cells -hierarchical *] {
            if {[get_property $inst is_hierarchical]} {
                continue
            }
            incr leaves
            set master [get_property $inst ref_name]
            if {[llength [get_lib_cells -quiet */$master]] != 3} {
                dict incr missing $master
            }
        }
        if {[dict size $missing]} {
            result $netlist link FAIL "masters without a view at each of ss, tt, ff: [dict keys $missing]"
        } else {
            result $netlist link PASS "$leaves instances, each with a view at ss, tt and ff"
        }
    }

    # Parasitics. A driver may lack them only where its net reaches no
    # other pin and no port, so that there is no wire to extract.
    set spef ${level}_all_corners.spef
    if {!$linked} {
        result $spef parasitics FAIL "not checked, the netlist did not link"
    } elseif {[attempt $spef parasitics { read_spef $handoff/$spef }]} {
        with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        set partial 0
        set dangling 0
        set unannotated {}
        foreach line [split $annotation "\n"] {
            set name [string trim $line]
            regexp {^Found (\d+) partially} $name -> partial
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            set net [get_nets -of_objects [get_pins $name]]
            set others [lmap pin [get_pins -of_objects $net] {
                expr {[get_full_name $pin] eq $name ? [continue] : $pin}
            }]
            if {[llength $others] || [llength [get_ports -quiet -of_objects $net]]} {
                lappend unannotated $name
            } else {
                incr dangling
            }
        }
        set counts "unannotated [llength $unannotated], partly annotated $partial, drivers without a load $dangling"
        if {[llength $unannotated] || $partial} {
            result $spef parasitics FAIL "$counts, for example [lrange $unannotated 0 2]"
        } else {
            result $spef parasitics PASS $counts
        }
    }

    # Constraints of the mode. Any object that matches nothing fails.
    set sdc ${level}_$mode.sdc
    if {!$linked} {
        result $sdc constraints FAIL "not checked, the netlist did not link"
    } elseif {[attempt $sdc constraints { read_sdc $handoff/$sdc }]} {
        set setup [sta::worst_slack -corner ss -max]
        set hold  [sta::worst_slack -corner ff -min]
        result $sdc constraints PASS [format "no unmatched object, worst setup at ss %.1f ps, hold at ff %.1f ps" $setup $hold]
    }

    # The level's own timing views, read once in the func session. Each
    # scan port keeps its arcs with scan_en held low, which is why no
    # shift view is written.
    if {$mode eq "func"} {
        foreach corner {ss tt ff} {
            set library ${level}_func_$corner
            # Constant outputs have no arc, and the view says so (STA-9716).
            if {![attempt $library.lib liberty { read_liberty -corner $corner $handoff/$library.lib } STA-9716]} {
                continue
            }
            set cell [get_lib_cells -quiet $library/$level]
            if {![llength $cell]} {
                result $library.lib liberty FAIL "no cell $level in library $library"
                continue
            }
            set view_pins [lsort [lmap pin [get_lib_pins $library/$level/*] {
                format "%s:%s" [get_name $pin] [get_property $pin direction]
            }]]
            set arcs [$cell timing_arc_sets]
            set checked {}
            set driven {}
            set timed {}
            foreach arc $arcs {
                set role [$arc role]
                set to [get_name [$arc to]]
                dict set timed $to 1
                dict set timed [get_name [$arc from]] 1
                if {$role in {setup hold}} {
                    dict lappend checked $to $role
                } elseif {$role eq "Reg Clk to Q"} {
                    dict set driven $to 1
                }
            }
            set bare {}
            foreach pin [get_lib_pins $library/$level/scan_in*] {
                set name [get_name $pin]
                if {!([dict exists $checked $name] && "setup" in [dict get $checked $name]
                      && "hold" in [dict get $checked $name])} {
                    lappend bare $name
                }
            }
            foreach pin [get_lib_pins $library/$level/scan_out*] {
                if {![dict exists $driven [get_name $pin]]} {
                    lappend bare [get_name $pin]
                }
            }
            if {$linked} {
                set ports [lsort [lmap port [get_ports *] {
                    format "%s:%s" [get_name $port] [get_property $port direction]
                }]]
                set extra [lmap pin $view_pins { expr {$pin in $ports ? [continue] : $pin} }]
                set absent [lmap port $ports { expr {$port in $view_pins ? [continue] : $port} }]
            } else {
                set extra {}
                set absent {}
            }
            if {!$linked} {
                result $library.lib liberty FAIL "pins not compared, the netlist did not link"
            } elseif {[llength $extra] || [llength $absent]} {
                result $library.lib liberty FAIL "pins unlike the netlist's ports: [lrange [concat $extra $absent] 0 3]"
            } elseif {[llength $bare]} {
                result $library.lib liberty FAIL "scan ports without their arcs: [lrange $bare 0 3]"
            } else {
                set untimed [expr {[llength $view_pins] - [dict size $timed]}]
                result $library.lib liberty PASS "cell $level, [llength $view_pins] pins as the netlist's ports, [llength $arcs] arc sets, $untimed pins without one"
            }
        }
    }
}

# ============================================================================
# Layout session: LEF, physical netlist, pin order, memory list
# ============================================================================
if {$session eq "layout"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $cfg(vt) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach {name lef lib} $memories {
        read_lef $lef
    }
    set db   [ord::get_db]
    set dbu  [[$db getTech] getDbUnitsPerMicron]

    # Abstracts. The top's is read with the lane's, which it places.
    set abstracts [expr {$level eq "smj_top" ? {smj_lane smj_top} : {smj_lane}}]
    set master ""
    foreach name $abstracts {
        if {![attempt $name.lef abstract { read_lef $handoff/$name.lef }]} {
            continue
        }
        set found [$db findMaster $name]
        if {$found eq "NULL"} {
            result $name.lef abstract FAIL "no macro $name"
            continue
        }
        set size [format "%.3f %.3f" [expr {double([$found getWidth]) / $dbu}] [expr {double([$found getHeight]) / $dbu}]]
        set outline [format "%.3f %.3f" {*}$::env(OUTLINE_$name)]
        if {[$found getType] ne "BLOCK"} {
            result $name.lef abstract FAIL "macro $name is of class [$found getType], not BLOCK"
        } elseif {$size ne $outline} {
            result $name.lef abstract FAIL "macro $name is [join $size { x }] um, the frozen outline [join $outline { x }] um"
        } else {
            result $name.lef abstract PASS "macro $name, [join $size { x }] um as frozen"
        }
        if {$name eq $level} {
            set master $found
        }
    }

    # Physical netlist, with every instance and the supply connections,
    # linked from LEF alone
    set netlist $level.v
    set linked [attempt $netlist link {
        read_verilog $handoff/$netlist
        link_design $level
    } ORD-2011]
    if {$linked} {
        set block [ord::get_db_block]
        set physical 0
        foreach inst [$block getInsts] {
            set signals [lmap term [[$inst getMaster] getMTerms] {
                expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
            }]
            if {![llength $signals]} {
                incr physical
            }
        }
        result $netlist link PASS "[llength [$block getInsts]] instances, $physical of them physical only"
    }

    # Signal pins of the abstract against the netlist's ports
    set lef_pins {}
    set supplies {}
    if {$master ne ""} {
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supplies [$term getName]
            } else {
                dict set lef_pins [$term getName] $term
            }
        }
    }
    if {$master ne "" && $linked} {
        set ports {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[$term getName] ni $supplies} {
                dict set ports [$term getName] [$term getIoType]
            }
        }
        set unlike {}
        dict for {name term} $lef_pins {
            if {![dict exists $ports $name] || [dict get $ports $name] ne [$term getIoType]} {
                lappend unlike $name
            }
        }
        dict for {name direction} $ports {
            if {![dict exists $lef_pins $name]} {
                lappend unlike $name
            }
        }
        if {[llength $unlike]} {
            result $level.lef pins FAIL "pins unlike the netlist's ports: [lrange $unlike 0 3]"
        } else {
            result $level.lef pins PASS "[dict size $lef_pins] signal pins as the netlist's ports, supplies $supplies"
        }
    } else {
        result $level.lef pins FAIL "not compared, the abstract or the netlist was not read"
    }

    # Pin order: each line names a pin of the abstract, on its layer, with
    # the point inside one of its shapes on the edge named.
    set order ${level}_pins.txt
    if {$master eq ""} {
        result $order "pin order" FAIL "not checked, the abstract was not read"
    } elseif {[attempt $order "pin order" { set file [open $handoff/$order]; set text [read $file]; close $file }]} {
        set width  [$master getWidth]
        set height [$master getHeight]
        set listed {}
        set wrong {}
        foreach line [split $text "\n"] {
            if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {[llength $line] != 5 || ![string is double [lindex $line 3]] || ![string is double [lindex $line 4]]} {
                lappend wrong "unparsed line '$line'"
                continue
            }
            lassign $line name edge layer x y
            dict set listed $name 1
            if {![dict exists $lef_pins $name]} {
                lappend wrong "$name is no signal pin"
                continue
            }
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set hit 0
            foreach pin [[dict get $lef_pins $name] getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] ne $layer} {
                        continue
                    }
                    set touches [dict create \
                        north [expr {[$box yMax] == $height}] east [expr {[$box xMax] == $width}] \
                        south [expr {[$box yMin] == 0}]       west [expr {[$box xMin] == 0}]]
                    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
                        && [dict exists $touches $edge] && [dict get $touches $edge]} {
                        set hit 1
                    }
                }
            }
            if {!$hit} {
                lappend wrong "$name not on $layer at the $edge edge"
            }
        }
        dict for {name term} $lef_pins {
            if {![dict exists $listed $name]} {
                lappend wrong "$name not listed"
            }
        }
        if {[llength $wrong]} {
            result $order "pin order" FAIL "[llength $wrong] faults: [lrange $wrong 0 2]"
        } else {
            result $order "pin order" PASS "[dict size $listed] pins, each on its edge and layer in the abstract"
        }
    }

    # Memory list, once in the top's session: the kit's macros with both
    # views, without the withdrawn 256x256 shape, and the same list again
    # from the hand-off copy of the script.
    if {$level eq "smj_top"} {
        set withdrawn fakeram7_256x256
        set again [file join [file dirname $report] memories_again.txt]
        file delete $again
        if {[attempt memories.txt "memory list" {
            exec python3 $handoff/memory_list.py --platform $platform -o $again
        }]} {
            set names [lmap {name lef lib} $memories { set name }]
            set in_kit [expr {[file isfile $platform/lef/$withdrawn.lef] && [file isfile $platform/lib/NLDM/$withdrawn.lib]}]
            set file [open $again]
            set fresh [read $file]
            close $file
            set file [open $handoff/memories.txt]
            set listed [read $file]
            close $file
            if {$withdrawn in $names} {
                result memories.txt "memory list" FAIL "$withdrawn is listed"
            } elseif {$fresh ne $listed} {
                result memories.txt "memory list" FAIL "memory_list.py gives another list for $platform"
            } elseif {!$in_kit} {
                result memories.txt "memory list" FAIL "$withdrawn is not in the kit, so its absence shows nothing"
            } else {
                result memories.txt "memory list" PASS "[llength $names] macros as memory_list.py gives them, $withdrawn in the kit and left out"
            }
        }
    }
}

# ============================================================================
# Report
# ============================================================================
if {![llength $rows]} {
    error "readback: no check in a $session session"
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $rows "\n"]
close $file
foreach row $rows {
    puts "readback: $row"
}
if {$failed} {
    error "readback: $failed of [llength $rows] checks failed in the $session session of $level"
}
