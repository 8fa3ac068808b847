# ----------------------------------------------------------------------------
# pdn.tcl  Supply grid of rails and straps, M6 pins
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $cfg(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $cfg(rail_pitch) -offset 0 -followpins

lassign $cfg(m5_strap) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $cfg(m6_strap) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Memories
# ============================================================================
# The memories' supply pins are M4 bars; the M5 straps that cross them
# take them in.
define_pdn_grid -name memories -macro -default -voltage_domains CORE \
    -halo [list $cfg(macro_halo) $cfg(macro_halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
