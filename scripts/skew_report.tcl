source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(SKEW_CORNER)
set liberty_corners {slow SS typical TT fast FF}
if {![dict exists $liberty_corners $corner]} {
    error "no corner $corner, only [dict keys $liberty_corners]"
}
set tag [dict get $liberty_corners $corner]
set lib_dir $platform/lib/NLDM

# the routed layout with its extracted corner, or a globally routed one on the router's estimate
set stage [expr {[info exists ::env(SKEW_STAGE)] ? $::env(SKEW_STAGE) : "final"}]
if {[info exists ::env(SKEW_REPORT_DIR)]} {
    set report_dir $::env(SKEW_REPORT_DIR)
}
read_db $flow_dir/$stage.odb

# cells of the corner
# The cells come first, so that times are in their picoseconds. The register files have one view.
foreach flavour $cell_flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    error "times are not in picoseconds"
}
set_thread_count $flow_threads

read_sdc $func_sdc
if {$stage eq "global_route"} {
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    set_thread_count $route_threads
    global_route
    set_thread_count $flow_threads
    estimate_parasitics -global_routing
} else {
    read_spef $flow_dir/views/mud_$corner.spef
}
set_propagated_clock [all_clocks]

# sinks of clk
# The register files' write clocks are sinks too, although all_registers gives only their read clocks.
set sinks {}
foreach cell [all_registers -clock clk -cells] {
    set kind register
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
        set kind sram
    }
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        if {"clk" in $clocks} {
            dict set sinks [get_full_name $pin] [list $kind $pin]
        }
    }
}

# arrivals
# Every sink takes its late rise arrival with the constraints' derates, so the skew is the tree's
# own spread plus 5%, without any difference between early and late arrivals.
file mkdir $report_dir
set out [open $report_dir/skew_$corner.csv.new w]
puts $out "sink,kind,rise_arrival_ps"
foreach name [lsort [dict keys $sinks]] {
    lassign [dict get $sinks $name] kind pin
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        set arrival none
    }
    puts $out "$name,$kind,$arrival"
}
puts $out "sinks,[dict size $sinks]"
close $out
file rename -force $report_dir/skew_$corner.csv.new $report_dir/skew_$corner.csv
puts "corner $corner: [dict size $sinks] sinks of clk in $report_dir/skew_$corner.csv"
