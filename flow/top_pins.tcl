# ----------------------------------------------------------------------------
# top_pins.tcl  Ports on all four edges, grouped by interface
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# The band lies between the south lanes' north edge and the north lanes'
# south edge.
set band_y0 0
set band_y1 [$die yMax]
foreach {name row column orient} $cfg(lanes) {
    set box [[$block findInst $name] getBBox]
    if {$row eq "south"} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
}

# ============================================================================
# Groups
# ============================================================================
# A port goes to the first group that names it, and every port must fall
# in a group.
set grouped {}
foreach {patterns edge span} $cfg(pin_groups) {
    set ports [lmap port [get_ports $patterns] {
        expr {[get_full_name $port] in $grouped ? [continue] : $port}
    }]
    if {![llength $ports]} {
        error "pins: no port left for [join $patterns]"
    }
    if {$span eq "band"} {
        set from [expr {double($band_y0) / $dbu}]
        set to   [expr {double($band_y1) / $dbu}]
    } else {
        set length [expr {$edge in {top bottom} ? [$die dx] : [$die dy]}]
        lassign $span first last
        set from [expr {$first * $length / $dbu}]
        set to   [expr {$last * $length / $dbu}]
    }
    set_io_pin_constraint -pin_names $ports -region $edge:[format %.3f $from]-[format %.3f $to]
    puts [format "pins %-4d %-6s %8.3f to %8.3f um  %s" [llength $ports] $edge $from $to [join $patterns]]
    foreach port $ports {
        lappend grouped [get_full_name $port]
    }
}

set all [lmap port [get_ports *] { get_full_name $port }]
set loose [lmap name $all { expr {$name in $grouped ? [continue] : $name} }]
if {[llength $loose]} {
    error "pins: ports in no group: [lrange $loose 0 9]"
}

# ============================================================================
# Placement
# ============================================================================
lassign $cfg(pin_layers) horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical

# ============================================================================
# Pass-through pins
# ============================================================================
# Each east pin takes the height and layer of its west partner, so that two
# engines placed side by side abut pin to pin.
set moved 0
foreach {west_pattern east_name} $cfg(pin_mirror) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp $west_pattern $name]} {
            continue
        }
        set partner [regsub $west_pattern $name $east_name]
        if {[$block findBTerm $partner] eq "NULL"} {
            error "pins: $name has no east partner $partner"
        }
        set box [[lindex [$bterm getBPins] 0] getBoxes]
        set box [lindex $box 0]
        set layer [[$box getTechLayer] getName]
        set width  [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set x [expr {double([$die xMax]) / $dbu - $width / 2}]
        place_pin -pin_name $partner -layer $layer -location [list $x $y] \
            -pin_size [list $width $height] -force_to_die_boundary
        incr moved
    }
}
puts "pins: $moved east pins mirror their west partners"

save_stage
