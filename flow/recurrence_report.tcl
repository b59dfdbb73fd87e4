source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
read_db $flow_dir/$stage.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# endpoints of the nine stages of the recurrence, by the registers they load
set stages {
    1 "lane copy" {g_lane*.u_lane.copy_i* g_lane*.u_lane.copy_q*}
    2 "product stage 1" {g_lane*.u_lane.product_ii* g_lane*.u_lane.product_iq* g_lane*.u_lane.product_qi* g_lane*.u_lane.product_qq*}
    3 "product stage 2" {g_lane*.u_lane.final_i* g_lane*.u_lane.final_q* g_lane*.u_lane.old_i* g_lane*.u_lane.old_q*}
    4 "residual file and lane output" {g_lane*.u_lane.residual_file* g_lane*.u_lane.residual_i* g_lane*.u_lane.residual_q*}
    5 "update input" {u_update.input_i* u_update.input_q*}
    6 "scale stage 1" {u_update.scale_low* u_update.scale_high* u_update.scale_negative*}
    7 "scale stage 2" {u_update.round_change* u_update.round_old*}
    8 "update result" {u_update.result_*}
    9 "broadcast register" {u_update.broadcast_i* u_update.broadcast_q*}
}

file mkdir $report_dir
set out [open $report_dir/recurrence_$stage.txt w]
puts $out [format "%-5s %-30s %9s %10s" stage work registers "slack ps"]
foreach {number work patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern/D]
    }
    if {[llength $pins] == 0} {
        puts "Error: no register of stage $number matches $patterns"
        exit 1
    }
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    set worst [format %.1f $worst]
    puts $out [format "%-5s %-30s %9d %10s" $number $work [llength $pins] $worst]
}
puts $out [format "%-36s %9s %10s" "whole design" "" [format %.1f [sta::worst_slack -max]]]
close $out
puts [exec cat $report_dir/recurrence_$stage.txt]
