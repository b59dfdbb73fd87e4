source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/global_route.odb
read_constraints

# routing
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $flow_threads

# fillers
# Plain fillers carry only the rails, so they go in after routing without touching a wire.
filler_placement $filler_cells
global_connect
check_placement -verbose

# checks
set antenna_violations [check_antennas -report_file $report_dir/antenna_final.txt]
puts "antenna violations after detailed routing $antenna_violations"
set_thread_count $route_threads
drt::check_drc -output_file $report_dir/final_drc.rpt
set_thread_count $flow_threads

# results
# They are written before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# figures on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage final
