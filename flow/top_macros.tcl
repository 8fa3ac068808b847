# ----------------------------------------------------------------------------
# top_macros.tcl  Lanes, scheduler memories, placement areas and taps
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die_width  [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-6)}
}

# Every pattern must find exactly one instance, so that a renamed
# instance stops the flow here.
proc find_one {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} {
        error "macros: $pattern matches [llength $found] instances: [lrange $found 0 4]"
    }
    $::block findInst [lindex $found 0]
}

# ============================================================================
# Lanes
# ============================================================================
# The lane's pins must land on the top's tracks of their layer in every
# orientation. A mirror in x moves a pin from x to the lane's width less x.
set lane_master [[ord::get_db] findMaster smj_lane]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set pin_layer [$tech findLayer $cfg(lane_pin_layer)]
set pin_x ""
foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {$pin_x eq "" && [$shape getTechLayer] eq $pin_layer} {
                set pin_x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            }
        }
    }
}
if {$pin_x eq ""} {
    error "macros: smj_lane has no pin on $cfg(lane_pin_layer)"
}
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_origin [microns [lindex $tracks 0]]
set track_pitch  [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

proc lane_x {x orient} {
    set pin [expr {$orient in {R0 MX} ? $::pin_x : $::lane_width - $::pin_x}]
    set shift [expr {fmod($x + $pin - $::track_origin, $::track_pitch)}]
    if {$shift > 1e-6} {
        set x [expr {$x + $::track_pitch - $shift}]
    }
    expr {round($x * $::dbu) / double($::dbu)}
}

# The port strips are whole rows, as in the floorplan.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strip   [expr {$row_height * ceil($cfg(port_strip) / $row_height - 1e-6)}]
set west_x  [lane_x $cfg(edge_margin) R0]
set south_y $strip
set north_y [expr {$die_height - $strip - $lane_height}]
set band_y0 [expr {$south_y + $lane_height}]
set band_y1 $north_y

foreach {name row column orient} $cfg(lanes) {
    set inst [find_one $name]
    if {$column eq "west"} {
        set x [lane_x $cfg(edge_margin) $orient]
    } else {
        set x [lane_x [expr {$west_x + $lane_width + $cfg(lane_channel)}] $orient]
    }
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set lane_box($name) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    puts [format "lane  %-10s %-5s at %8.3f %8.3f" $name $orient {*}[lrange $lane_box($name) 0 1]]
}

# The channel between the lanes of a row carries no signal. It only keeps
# their halos apart, and it must stay within the limit.
set channel [expr {[lindex $lane_box(u_lane1) 0] - [lindex $lane_box(u_lane0) 2]}]
set east_margin [expr {$die_width - [lindex $lane_box(u_lane1) 2]}]
if {$channel > $cfg(channel_limit) || [lindex $lane_box(u_lane1) 2] > $die_width} {
    error [format "macros: lane channel %.3f um over %.1f um, or a lane off the die" $channel $cfg(channel_limit)]
}

# ============================================================================
# Scheduler memories
# ============================================================================
# One row of facing pairs above the corridor, centred on the die, with the
# memories' halo below and above them inside the band.
lassign $cfg(macro_grid) grid_x grid_y
lassign $cfg(macro_halo) halo_x halo_y

set memories {}
foreach {pattern orient} $cfg(band_macros) {
    lappend memories [find_one $pattern] $orient
}
set memory_master [[lindex $memories 0] getMaster]
set memory_width  [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

set pairs [expr {[llength $memories] / 4}]
set row_width [expr {2 * $pairs * $memory_width + $pairs * $cfg(pair_channel) + ($pairs - 1) * $cfg(pair_gap)}]
set x [snap_up [expr {($die_width - $row_width) / 2}] $grid_x]
set memory_y [snap_up [expr {$band_y0 + $cfg(corridor) + $halo_y}] $grid_y]
if {$memory_y + $memory_height + $halo_y > $band_y1 + 1e-6} {
    error [format "macros: memories and halos reach %.3f um, above the band's top at %.3f um" \
        [expr {$memory_y + $memory_height + $halo_y}] $band_y1]
}

set place 0
foreach {inst orient} $memories {
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $memory_y]
    lappend memory_boxes [list $x $memory_y [expr {$x + $memory_width}] [expr {$memory_y + $memory_height}]]
    set step [expr {$place % 2 ? $cfg(pair_gap) : $cfg(pair_channel)}]
    set x [snap_up [expr {$x + $memory_width + $step}] $grid_x]
    incr place
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macros: [$inst getName] has no place in the settings"
    }
}

# ============================================================================
# Rows and taps
# ============================================================================
# Rows are taken out under the memories' halo first, which is deeper than
# the cut that tapcell makes around every block.
proc cut_rows_under {x0 y0 x1 y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site  [$row getSite]
        set step  [$site getWidth]
        set orient [$row getOrient]
        set west  [expr {int(floor(double($x0 - [$box xMin]) / $step))}]
        set east_x [expr {[$box xMin] + $step * int(ceil(double($x1 - [$box xMin]) / $step))}]
        set east  [expr {([$box xMax] - $east_x) / $step}]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $::block ROW_CUT_[incr ::cut_rows] $site [$box xMin] [$box yMin] $orient HORIZONTAL $west $step
        }
        if {$east > 0} {
            odb::dbRow_create $::block ROW_CUT_[incr ::cut_rows] $site $east_x [$box yMin] $orient HORIZONTAL $east $step
        }
    }
}

set cut_rows 0
foreach box $memory_boxes {
    lassign $box x0 y0 x1 y1
    cut_rows_under [expr {round(($x0 - $halo_x) * $dbu)}] [expr {round(($y0 - $halo_y) * $dbu)}] \
        [expr {round(($x1 + $halo_x) * $dbu)}] [expr {round(($y1 + $halo_y) * $dbu)}]
}

tapcell \
    -tapcell_master $cfg(tap_cell) \
    -endcap_master  $cfg(tap_cell) \
    -distance       $cfg(tap_distance) \
    -halo_width_x   $cfg(row_halo) \
    -halo_width_y   $cfg(row_halo) \
    -row_min_width  $cfg(row_min_width)

# ============================================================================
# Placement areas
# ============================================================================
# The pass-through stages stay at the band's ends, next to their pins.
foreach {pattern side} $cfg(passthru_stages) {
    set x0 [expr {$side eq "west" ? $core_x0 : $core_x1 - $cfg(passthru_width)}]
    set x1 [expr {$x0 + $cfg(passthru_width)}]
    set region [odb::dbRegion_create $block passthru_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
    set group [odb::dbGroup_create $region passthru_$side]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "macros: $pattern matches no cell"
    }
    puts [format "region passthru_%s %8.3f to %8.3f um, %d cells" $side $x0 $x1 $members]
}

set report [open $build/reports/macros.txt w]
puts $report [format "lane channel   %8.3f um (limit %.1f um)" $channel $cfg(channel_limit)]
puts $report [format "west margin    %8.3f um" [lindex $lane_box(u_lane0) 0]]
puts $report [format "east margin    %8.3f um" $east_margin]
puts $report [format "band           %8.3f to %.3f um (%.3f um)" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]
puts $report [format "corridor       %8.3f to %.3f um" $band_y0 [expr {$band_y0 + $cfg(corridor)}]]
puts $report [format "memory row     %8.3f to %.3f um, halo %.1f um below, %.3f um above" \
    $memory_y [expr {$memory_y + $memory_height}] [expr {$memory_y - $band_y0 - $cfg(corridor)}] \
    [expr {$band_y1 - $memory_y - $memory_height}]]
foreach name [lsort [array names lane_box]] {
    puts $report [format "%-14s %8.3f %8.3f %8.3f %8.3f" $name {*}$lane_box($name)]
}
close $report

save_stage
