source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/cts.odb
read_constraints

# routing
# Overflow stops the stage, since global_route is not allowed congestion here.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_thread_count $route_threads
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
set_thread_count $flow_threads

estimate_parasitics -global_routing
report_stage global_route_first

# antennas
set antenna_violations [check_antennas -report_file $report_dir/antenna_global_route.txt]
puts "antenna violations on the global routes $antenna_violations"
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# repair on global-route parasitics
global_route -start_incremental
repair_design
repair_setup
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
set_thread_count $placement_threads
detailed_placement
set_thread_count $route_threads
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
set_thread_count $flow_threads
check_placement -verbose

# figures
estimate_parasitics -global_routing
report_stage global_route

write_db $flow_dir/global_route.odb
write_def $flow_dir/global_route.def
