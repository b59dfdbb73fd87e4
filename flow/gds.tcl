source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $flow_dir/final.def

# The register files have no layout in the platform, so they stay empty cells in the stream.
set cell_gds {}
foreach flavour $cell_flavours {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty $gds_empty_cells $flow_dir/final.gds
