source [file join [file dirname [info script]] corners.tcl]

read_def $flow_dir/eco_routed.def
read_constraints
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set handle [open $flow_dir/eco_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# timing of the changed paths
# Setup and hold are read at both corners at every register that a changed net reaches. A miss
# stops the script, so that no database that misses is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco_routed

set endpoints {}
foreach name $changed {
    foreach end [get_fanout -from [get_nets $name] -endpoints_only] {
        if {[lsearch -exact $endpoints [get_full_name $end]] < 0} {
            lappend endpoints [get_full_name $end]
        }
    }
}
set handle [open $report_dir/eco_changed_paths.txt w]
puts $handle "worst slack in ps at the [llength $endpoints] endpoints that the changed nets reach"
set missed 0
foreach corner [dict keys $corners] {
    foreach {check delay} {setup max hold min} {
        set worst ""
        set where ""
        foreach end $endpoints {
            set path [find_timing_paths -path_delay $delay -scene $corner -to [get_pins $end]]
            if {$path eq ""} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where $end
            }
        }
        puts $handle [format "%-5s %-5s %8.1f  %s" $corner $check $worst $where]
        if {$worst < 0} {
            incr missed
        }
    }
}
close $handle
puts [exec cat $report_dir/eco_changed_paths.txt]
if {$missed > 0} {
    error "the changed paths miss timing in $missed checks; see $report_dir/eco_changed_paths.txt"
}

# fillers
filler_placement $filler_cells
global_connect
check_placement -verbose

# checks
set antenna_violations [check_antennas -report_file $report_dir/antenna_final.txt]
puts "antenna violations after the ECO $antenna_violations"
set_thread_count $route_threads
drt::check_drc -output_file $report_dir/final_drc.rpt
set_thread_count $flow_threads

# places of the change
# The added cells and the bounding box of each changed net's wiring, in microns, for the DRC windows
# that must be drawn over them.
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set handle [open $report_dir/eco_changes.txt w]
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        set box [$inst getBBox]
        puts $handle [format "cell %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "the changed net $name has no wiring"
    }
    set items [odb::dbWireShapeItr]
    $items begin $wire
    set xs {}
    set ys {}
    while {[$items next $shape]} {
        lappend xs [$shape xMin] [$shape xMax]
        lappend ys [$shape yMin] [$shape yMax]
    }
    puts $handle [format "net %s %.3f %.3f %.3f %.3f" $name [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] \
        [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] \
        [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]]
}
close $handle

# results
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage final
