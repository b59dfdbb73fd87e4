source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/routed.odb
read_constraints

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage routed

# hold repair on the routed database
# Global routing estimates some paths, those into the register files among them, with more hold
# slack than the routed wires give, so the last hold repair runs here. Cells that it leaves alone
# keep their places, and only the nets of new or resized cells are routed again.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
puts "hold repair touched [llength $touched] cells"

set fixed {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $touched $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
set_thread_count $placement_threads
detailed_placement
set_thread_count $flow_threads
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

set rerouted 0
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "wires taken off $rerouted nets"

set_thread_count $route_threads
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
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
