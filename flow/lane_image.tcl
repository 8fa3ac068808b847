# ----------------------------------------------------------------------------
# lane_image.tcl  Picture of the routed lane from its DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
source flow/$::env(LEVEL).cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cfg(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memory_file [open $::env(MEMORY_LIST)]
foreach {name lef lib} [read $memory_file] {
    read_lef $lef
}
close $memory_file
read_def $::env(DEF)

# The M5 and M6 straps would hide the cells and signal wires below them.
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
