source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/scan_swap.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]

set_thread_count $placement_threads
global_placement -timing_driven -density $placement_density
set_thread_count $flow_threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root and port clock gates
# They stand at the south end of the centre column, just above the clock pin, so that the
# stall reaches them in one cycle and every gated tree starts near the root. The register
# file port gates stand above the root gates, so that the tree balances their pins with the
# registers as it does the root gates' branches.
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set gate_y [expr {[[$block getCoreArea] yMin] + round(1.0 * $dbu)}]
foreach pattern [list $root_clock_gates $port_clock_gates] {
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            $inst setLocation [expr {$gate_x - [[$inst getMaster] getWidth] / 2}] $gate_y
            $inst setPlacementStatus PLACED
            set gate_y [expr {$gate_y + [[$inst getMaster] getHeight]}]
            incr gates
        }
    }
    if {$gates == 0} {
        puts "Error: no clock gate matches $pattern"
        exit 1
    }
    puts "clock gates $pattern $gates"
}

file mkdir $report_dir
source [file join [file dirname [info script]] scan_chains.tcl]

write_db $flow_dir/global_place.odb
write_def $flow_dir/global_place.def
write_verilog $flow_dir/global_place.v
