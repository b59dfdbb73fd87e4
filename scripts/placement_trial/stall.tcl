source flow/corners.tcl
read_db $::env(MEASURE_DB)
read_constraints
estimate_parasitics -global_routing
set worst 1e9
foreach pin [get_pins u_gate_*/ENA] { set worst [expr {min($worst, [get_property $pin slack_max])}] }
puts [format "STALL worst setup slack at the root gates' enables %.1f ps" $worst]
report_checks -path_delay max -scene slow -to [get_pins u_gate_*/ENA] -format end
