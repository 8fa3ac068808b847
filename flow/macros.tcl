# ----------------------------------------------------------------------------
# macros.tcl  Memory placement by instance name, then taps
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set W [expr {$core_x1 - $core_x0}]
lassign $cfg(macro_grid) grid_x grid_y

# ============================================================================
# Memories
# ============================================================================
# Every pattern must find exactly one macro, and every macro must be
# placed, so that a renamed instance stops the flow here.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set placed {}
set prev $W

foreach {pattern orient x_expr} $cfg(macros) {
    set found [lsearch -all -inline -glob $macros $pattern]
    if {[llength $found] != 1} {
        error "macros: $pattern matches [llength $found] macros: $found"
    }
    set name [lindex $found 0]
    set master [[$block findInst $name] getMaster]
    set w [expr {double([$master getWidth]) / $dbu}]
    set h [expr {double([$master getHeight]) / $dbu}]

    # The settings hold the expression, so it is substituted twice.
    set x [expr $x_expr]
    set x [expr {$grid_x * floor(($core_x0 + $x) / $grid_x)}]
    set y [expr {$grid_y * floor(($core_y1 - $h) / $grid_y)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "macro %-32s %-20s %s at %8.3f %8.3f" $name [$master getName] $orient $x $y]

    lappend placed $name
    set prev [expr {$x - $core_x0}]
}

foreach name $macros {
    if {$name ni $placed} {
        error "macros: $name has no place in the settings"
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Taps
# ============================================================================
tapcell \
    -tapcell_master $cfg(tap_cell) \
    -endcap_master  $cfg(tap_cell) \
    -distance       $cfg(tap_distance) \
    -halo_width_x   $cfg(macro_halo) \
    -halo_width_y   $cfg(macro_halo)

save_stage
