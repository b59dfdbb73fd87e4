# power of each cell of a layout, one line per instance, for scripts/power_trial/classify.py
source flow/settings.tcl
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach flavour $cell_flavours {
    foreach f [list INVBUF_${flavour}VT_TT_nldm_220122.lib.gz SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz AO_${flavour}VT_TT_nldm_211120.lib.gz OA_${flavour}VT_TT_nldm_211120.lib.gz SEQ_${flavour}VT_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$f
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_def $::env(T_DEF)
read_sdc constraints/mud_func.sdc
read_spef $::env(T_SPEF)
read_saif -scope mud_tb/dut $::env(T_SAIF)
set out [open $::env(T_OUT) w]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    puts $out [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $out
