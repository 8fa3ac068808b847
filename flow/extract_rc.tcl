# ----------------------------------------------------------------------------
# extract_rc.tcl  Parasitics of a DEF by OpenROAD's extractor
# ----------------------------------------------------------------------------
# Run by openroad from a layout stage that asks for it. The layout's own
# extractor reads about 6% more capacitance than OpenROAD's, which
# sign-off extracts with, and up to a fifth more or less on a clock net:
# on the ECO's first top of run r30, five scan links at FF kept 3.1 ps of
# hold on the former and 0.3 to 0.5 ps on the latter. A stage that has to
# hold a margin as sign-off reads it times on these parasitics.
#
# Environment: EXTRACT_LEFS (technology LEF first), EXTRACT_DEF,
# EXTRACT_SPEF (written), PLATFORM_DIR.

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance; they take the same
# values as the layout stages' own extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF)"
