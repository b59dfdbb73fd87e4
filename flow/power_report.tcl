source [file join [file dirname [info script]] settings.tcl]

set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# typical corner
foreach flavour $cell_flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Parasitics come from placement, from the routed wires, or from a SPEF file.
switch -- $::env(POWER_PARASITICS) {
    placement {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    extract {
        define_process_corner -ext_model_index 0 typical
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(POWER_DIR)/layout.spef
        read_spef $::env(POWER_DIR)/layout.spef
    }
    default {
        read_spef $::env(POWER_PARASITICS)
    }
}

# Each activity file covers every pin of the layout, so the idle file replaces all of the full-load values.
foreach window {full_load idle} {
    read_saif -scope mud_tb/dut $::env(POWER_DIR)/$window.saif
    report_power -digits 5 > $::env(POWER_DIR)/${window}_power.txt
    report_activity_annotation >> $::env(POWER_DIR)/${window}_power.txt
}
