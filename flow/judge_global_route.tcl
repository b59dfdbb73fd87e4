# Judge a globally routed database under one grade's functional constraints.
# The stage optimizes against the 1.25 GHz grade; this read gives worst and total negative setup
# slack at SS and hold at FF for the grade named by JUDGE_SDC, on global-route parasitics, with
# the scan flops, clock gates, derates and uncertainty of that grade's constraints.
source [file join [file dirname [info script]] corners.tcl]

set sdc $::env(JUDGE_SDC)
set out_file $::env(JUDGE_REPORT)

read_db $flow_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc
free_scan_enable
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_thread_count $route_threads
global_route -congestion_report_file $report_dir/congestion_judge.rpt
set_thread_count $flow_threads
estimate_parasitics -global_routing

set out [open $out_file w]
puts $out "constraints $sdc"
foreach {corner check} {slow max fast min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set wns [sta::worst_slack_scene [sta::find_scene $corner] $check]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $check]
    puts $out [format "%s %s wns %.1f ps tns %.1f ps" $corner $name [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
}
close $out
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} \
    > [file rootname $out_file]_setup_slow.txt
puts [exec cat $out_file]
