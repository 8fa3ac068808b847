# ----------------------------------------------------------------------------
# top_lane_drop.tcl  Top's static drop where the lanes draw their current
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set inputs   $::env(DROP_INPUTS)
set report   $::env(REPORT)
set supply   0.7
source flow/smj_top.cfg.tcl

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    if {![llength $lines]} {
        error "lane_drop: $path is empty"
    }
    return $lines
}

# ============================================================================
# Final layout
# ============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cfg(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {name lef lib} [join [read_lines $::env(MEMORY_LIST)]] {
    read_lef $lef
}
foreach lef $cfg(block_lefs) {
    read_lef $lef
}
read_def $::env(DEF)

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Layer resistances
# ============================================================================
# The tech LEF gives none, so every layer takes the platform's wire values.
# A routing layer's resistance per micron at its minimum width is its sheet
# resistance, and a via's is per cut. Layers above the last one listed take
# its value.
set sheet {}
set cut {}
foreach line [read_lines $platform/setRC.tcl] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
        set width [expr {double([[$tech findLayer $name] getWidth]) / $dbu}]
        dict set sheet $name [expr {$value * 1000.0 * $width}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
        dict set cut $name [expr {$value * 1000.0}]
    }
}
if {![dict size $sheet] || ![dict size $cut]} {
    error "lane_drop: no layer resistance in $platform/setRC.tcl"
}
set last_sheet {}
set last_cut {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
        ROUTING {
            if {[dict exists $sheet $name]} { set last_sheet [dict get $sheet $name] }
            if {$last_sheet ne ""} { $layer setResistance $last_sheet }
        }
        CUT {
            if {[dict exists $cut $name]} { set last_cut [dict get $cut $name] }
            if {$last_cut ne ""} { $layer setResistance $last_cut }
        }
    }
}

# ============================================================================
# Supplies and cell powers
# ============================================================================
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set watts {}
foreach line [read_lines $inputs/powers.txt] {
    lassign $line name value
    dict set watts $name $value
}
set lanes [read_lines $inputs/blocks.txt]

# Every cell gets its power from the sign-off run, and none is computed
# here. The lanes draw nothing at their own node, as their current is
# drawn at their pins below.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name in $lanes} {
        set value 0.0
    } elseif {[dict exists $watts $name]} {
        set value [dict get $watts $name]
    } else {
        set value 0.0
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $value
}

# ============================================================================
# Lane feeds
# ============================================================================
# Each point where a lane draws current from its M6 pins gets a small
# block whose only pin is a piece of that pin, so that the analysis draws
# the point's share of the lane's power there. The blocks are read as LEF,
# which this database's commands cannot build pin by pin.
set pin_length 72
set pin_width  288
set lef [open $inputs/lane_feeds.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {rail use} {VDD POWER VSS GROUND} {
    set size [format "%.3f BY %.3f" [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]]
    puts $lef "MACRO lane_feed_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size ;"
    puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $lef "        RECT 0 0 [string map {" BY " " "} $size] ;\n    END\n  END $rail\nEND lane_feed_$rail"
}
puts $lef "END LIBRARY"
close $lef
read_lef $inputs/lane_feeds.lef
foreach rail {VDD VSS} {
    set feed_master($rail) [$db findMaster lane_feed_$rail]
}

set feeds [read_lines $inputs/feeds.txt]
foreach lane $lanes {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} {
        error "lane_drop: no instance $lane in $::env(DEF)"
    }
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "lane_drop: $lane has the orientation $orient"
    }
    set index 0
    foreach line $feeds {
        lassign $line rail x y value
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {$orient in {MY R180}} { set x [expr {$width - $x}] }
        if {$orient in {MX R180}} { set y [expr {$height - $y}] }
        set feed [odb::dbInst_create $block $feed_master($rail) ${lane}_feed_${rail}_$index]
        $feed setLocation [expr {[$box xMin] + $x - $pin_length / 2}] [expr {[$box yMin] + $y - $pin_width / 2}]
        $feed setPlacementStatus FIRM
        [$feed findITerm $rail] connect [$block findNet $rail]
        set_pdnsim_inst_power -inst [$feed getName] -power $value
        incr index
    }
}

# ============================================================================
# Sources
# ============================================================================
# The bump feed points of the sign-off configuration replace each rail's own
# pins, as 2 um squares on their layer. They are pins and not a source file,
# because with a source file the analysis reads up to 0.08% less on VSS than
# the sign-off command, which pins match exactly.
set half [expr {round($dbu * 1.0)}]
foreach rail {VDD VSS} {
    set ports [[$block findNet $rail] getBTerms]
    if {![llength $ports]} {
        error "lane_drop: $rail has no pin in $::env(DEF)"
    }
    foreach port $ports {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex $ports 0]]
    foreach line [read_lines $inputs/$rail.sources] {
        lassign $line name x y
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
            error "lane_drop: unparsed line in $inputs/$rail.sources: $line"
        }
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
}

# ============================================================================
# Analysis
# ============================================================================
set lines {}
foreach rail {VDD VSS} {
    analyze_power_grid -net $rail -voltage_file $inputs/$rail.voltage.csv

    set worst [dict create feeds {} pins {}]
    set count 0
    set voltages [read_lines $inputs/$rail.voltage.csv]
    foreach row [lrange $voltages 1 end] {
        set fields [split $row ,]
        if {[llength $fields] != 6} {
            error "lane_drop: unparsed line in $inputs/$rail.voltage.csv: $row"
        }
        lassign $fields name - - x y volts
        set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
        if {[regexp {_feed_(VDD|VSS)_[0-9]+$} $name]} {
            set group feeds
            incr count
        } elseif {$name in $lanes} {
            continue
        } else {
            set group pins
        }
        set held [dict get $worst $group]
        if {$held eq "" || $drop > [lindex $held 0]} {
            dict set worst $group [list $drop $name $x $y]
        }
    }
    if {$count != [llength [lsearch -all $feeds "$rail *"]] * [llength $lanes]} {
        error "lane_drop: $rail voltage map holds $count lane feed points"
    }
    foreach {group label} {feeds connections pins "other pins"} {
        lassign [dict get $worst $group] drop name x y
        lappend lines [format "lane_drop: %s %s %.4f %% %.2f mV at %s (%.3f, %.3f)" \
                           $rail $label [expr {100.0 * $drop / $supply}] [expr {1000.0 * $drop}] $name $x $y]
    }
    lappend lines "lane_drop: $rail points $count"
}

set file [open $report.tmp w]
puts $file [join $lines "\n"]
close $file
file rename -force $report.tmp $report
puts [join $lines "\n"]
