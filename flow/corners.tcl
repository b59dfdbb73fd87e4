source [file join [file dirname [info script]] settings.tcl]

set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach flavour $cell_flavours {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

set_thread_count $flow_threads

# scan enable
# scan_en is left free so that the shift paths of the chains get hold repair, which the
# functional mode's case analysis would hide. Both modes hold scan_en constant, so its own
# paths are never timed and are cut here.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# constraints after the clock tree
# The port delays count from the tree's mean arrival.
proc read_constraints {} {
    global func_sdc platform signal_layers clock_layers dont_use_cells slvt_cells
    set ::clock_tree_built 1
    read_sdc $func_sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use [concat $dont_use_cells $slvt_cells]
}

# setup repair, the one repair that may choose SLVT cells
proc repair_setup {} {
    global dont_use_cells slvt_cells setup_margin setup_repair_options
    unset_dont_use [get_lib_cells $slvt_cells]
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
    set_dont_use [get_lib_cells $slvt_cells]
}

# timing figures of a stage
proc report_stage {stage} {
    global report_dir corners
    file mkdir $report_dir
    set summary $report_dir/${stage}_summary.txt
    set out [open $summary w]
    puts $out "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
    puts $out "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
    close $out
    foreach corner [dict keys $corners] {
        report_clock_skew -clock clk -scene $corner >> $summary
        report_clock_skew -hold -clock clk -scene $corner >> $summary
        report_clock_latency -clock clk -scene $corner >> $summary
        foreach {check delay} {setup max hold min} {
            set file $report_dir/${stage}_${check}_$corner.txt
            report_checks -path_delay $delay -scene $corner -group_path_count 10 -fields {slew capacitance fanout} > $file
            set worst ""
            foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} [exec cat $file]] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set out [open $summary a]
            puts $out "$corner $check worst slack $worst"
            close $out
        }
    }
    report_design_area >> $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
    puts [exec cat $summary]
}
