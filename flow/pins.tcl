# ----------------------------------------------------------------------------
# pins.tcl  Ports on the south edge, grouped by interface
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

# ============================================================================
# Groups
# ============================================================================
# Every port must fall in exactly one group.
set grouped {}
foreach {patterns span} $cfg(pin_groups) {
    set ports [get_ports $patterns]
    lassign $span from to
    set_io_pin_constraint -pin_names $ports \
        -region bottom:[format %.3f [expr {$from * $die_width}]]-[format %.3f [expr {$to * $die_width}]]
    foreach port $ports {
        lappend grouped [get_full_name $port]
    }
}

set all [lmap port [get_ports *] { get_full_name $port }]
set loose [lmap name $all { expr {$name in $grouped ? [continue] : $name} }]
if {[llength $loose]} {
    error "pins: ports in no group: $loose"
}
if {[llength $grouped] != [llength [lsort -unique $grouped]]} {
    error "pins: a port is in two groups"
}

# ============================================================================
# Placement
# ============================================================================
lassign $cfg(pin_layers) horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical \
    -exclude top:* -exclude left:* -exclude right:*

save_stage
