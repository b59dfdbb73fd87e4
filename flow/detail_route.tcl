source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/global_route.odb
read_constraints

# routing
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $flow_threads

write_db $flow_dir/routed.odb
