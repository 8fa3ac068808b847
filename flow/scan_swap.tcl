# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace each flip-flop by its scan twin
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_port [$block findBTerm $cfg(scan_enable)]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    error "scan_swap: no net on port $cfg(scan_enable)"
}
set scan_net [$scan_port getNet]

# ============================================================================
# Twins
# ============================================================================
# Twin masters of the same threshold flavour, by the name of the plain one.
set twins [dict create]
foreach {plain scan} $cfg(scan_twins) {
    foreach vt $cfg(vt) {
        set from [$db findMaster ${plain}_ASAP7_75t_$vt]
        set to   [$db findMaster ${scan}_ASAP7_75t_$vt]
        if {$from eq "NULL"} continue
        if {$to eq "NULL"} {
            error "scan_swap: ${scan}_ASAP7_75t_$vt is not in the libraries"
        }
        dict set twins [$from getName] $to
    }
}

# ============================================================================
# Swap
# ============================================================================
# The new cell keeps the name and nets of the old one. Its scan input is
# tied to its own output until the chains are stitched after placement,
# so that an unstitched flop only holds its value while shifting.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $twins $name]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $nets QN]} {
        if {![dict exists $nets Q]} {
            error "scan_swap: [$inst getName] drives nothing"
        }
        dict set nets QN [dict get $nets Q]
        dict unset nets Q
    }

    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $name] $inst_name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_net
    [$twin findITerm SI] connect [dict get $nets QN]
    incr swapped
}

if {[llength $kept]} {
    error "scan_swap: flip-flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan_swap: $swapped flip-flops replaced by scan twins"

global_connect

save_stage
