source [file join [file dirname [info script]] settings.tcl]

set spef_dir $::env(SPEF_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $flow_dir/final.def

# The technology LEF gives vias no resistance.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(SPEF_VIA_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}

# corners of sign-off
# The platform has a single set of extraction rules, so the three files hold the same parasitics.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_dir/mud_slow.spef
file copy -force $spef_dir/mud_slow.spef $spef_dir/mud_typical.spef
file copy -force $spef_dir/mud_slow.spef $spef_dir/mud_fast.spef
