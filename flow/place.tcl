source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/spares.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]

estimate_parasitics -placement

# The functional constraints hold scan_en at 0, so -case_ports is needed for its buffer tree.
repair_design -case_ports

# setup repair, the one repair that may choose SLVT cells
estimate_parasitics -placement
unset_dont_use [get_lib_cells $slvt_cells]
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
set_dont_use [get_lib_cells $slvt_cells]

set_thread_count $placement_threads
detailed_placement
set_thread_count $flow_threads
check_placement -verbose

estimate_parasitics -placement
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/place_setup.txt
report_wns -max > $report_dir/place_summary.txt
report_tns -max >> $report_dir/place_summary.txt
report_design_area >> $report_dir/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_summary.txt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
