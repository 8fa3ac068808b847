# ----------------------------------------------------------------------------
# checks.tcl  Constraint, macro and supply checks of a checkpoint
# ----------------------------------------------------------------------------

source flow/load.tcl
read_db $build/$previous.odb
apply_settings

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set sdc    $cfg(sdc)
set faults 0

proc fault {text} {
    puts "check: $text"
    incr ::faults
}

# A test case may swap the constraints or break the layout here.
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# ============================================================================
# Constraints
# ============================================================================
# Any warning while reading means a name that matches nothing or a
# command that does nothing.
with_output_to_variable sdc_text { read_sdc $sdc }
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        fault "constraints: $line"
    }
}

# Timing is brought up to date first, so that library notes stay out of
# the check's output.
report_worst_slack -max
with_output_to_variable setup_text { check_setup -verbose }
foreach line [split [string trim $setup_text] "\n"] {
    if {[string trim $line] ne ""} {
        fault "setup: $line"
    }
}

# ============================================================================
# Macros
# ============================================================================
# Placed, inside the core, on the manufacturing and macro grids, and
# overlapping no other macro.
set core [$block getCoreArea]
set manufacturing [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
lassign $cfg(macro_grid) grid_x grid_y
set grid_x [expr {round($grid_x * $dbu)}]
set grid_y [expr {round($grid_y * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fault "macros: none in the design"
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {$manufacturing > 0 && ($x % $manufacturing || $y % $manufacturing)} {
        fault "macro $name is off the manufacturing grid"
    }
    if {$x % $grid_x || $y % $grid_y} {
        fault [format "macro %s at %.3f %.3f is off the macro grid" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ============================================================================
# Supply pins
# ============================================================================
# Every supply pin on a supply net of its kind, every memory pin reached
# by a via of the grid, and each supply grid whole. The grid is checked
# without the cells, which sit on their rails only once legalized.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open] <= 10} {
                fault "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open > 10} {
    fault "supply: [expr {$open - 10}] more open supply pins"
}

foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
        set vias 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                    && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            fault "supply: [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fault "supply: $net grid is broken: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================
if {$faults} {
    puts "checks: $faults faults in $previous"
    exit 1
}
puts "checks: $previous passes constraint, macro and supply checks"
