source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views"}]
set report $::env(VIEW_SLACK_REPORT)

# libraries of the corner
foreach flavour $cell_flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $flow_dir/final.odb
set_thread_count $flow_threads

# constraints as signed off
set ::clock_tree_built 1
read_spef $views_dir/mud_$corner.spef
read_sdc constraints/mud_$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for arrivals before set_load, and the timer keeps each net's reduced model from
# then on, so the parasitics are read again to reach the loads.
read_spef $views_dir/mud_$corner.spef

# worst slack
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "$mode $corner setup $setup hold $hold"
close $handle
report_checks -path_delay max -format end -group_path_count 3 >> $report
report_checks -path_delay min -format end -group_path_count 3 >> $report
puts "$mode $corner setup $setup hold $hold"
