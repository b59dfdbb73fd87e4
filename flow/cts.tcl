source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/place.odb
read_sdc $func_sdc
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]

# The tree is estimated on the clock layers' own resistance instead of the platform's
# conservative clock wire, which would otherwise overbuild it.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root clock gates
# They stay where global placement put them, just above the clock pin.
foreach inst [$block getInsts] {
    if {[string match $root_clock_gates [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# port buffers
# Every port that switches gets a buffer of its own, which the later repairs keep.
set_opt_config -keep_port_buffers 1
buffer_ports

# register file clock pins
# A clock pin that shares its net with registers leaves the net during the tree, or the
# builder gives the register files a tree of their own that arrives far earlier. It joins the
# leaf net of the nearest register of its old net afterwards. A net that clocks register files
# alone keeps them as its sinks.
set parked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set registers {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {![[$other_inst getMaster] isBlock] && [$other isInputSignal] && [[$other getMTerm] getName] eq "CLK"
                && ![string match ICG* [[$other_inst getMaster] getName]]} {
                lappend registers $other_inst
            }
        }
        if {![llength $registers]} {
            continue
        }
        lappend parked [list $iterm $registers]
        $iterm disconnect
    }
}
puts "register file clock pins parked during the tree [llength $parked]"

# root of the ungated branches
# The clock port drives the root gates and one buffer beside them, which takes every other
# sink, so that the gates form the first level of the tree.
set clock_net [[$block findBTerm clk] getNet]
set free_loads {}
set gate_box ""
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match $root_clock_gates [$inst getName]]} {
        set gate_box [$inst getBBox]
    } else {
        lappend free_loads [sta::db_to_sta_pin $iterm]
    }
}
set free_x [expr {double([$gate_box xMax]) / $dbu + 1.0}]
set free_y [expr {double([$gate_box yMin]) / $dbu}]
set free_buffer [insert_buffer -buffer_cell $clock_free_buffer -load_pins $free_loads \
    -location [list $free_x $free_y] -buffer_name clock_free -net_name clock_free]
set_dont_touch $free_buffer
# The port's own net stays as it is, so that no buffer of the tree comes ahead of the gates.
set_dont_touch [get_nets [$clock_net getName]]
set_thread_count $placement_threads
detailed_placement
set_thread_count $flow_threads

clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_buffer

proc distance {iterm inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

# register file clock pins back on the tree
foreach item $parked {
    lassign $item iterm registers
    set nearest [lindex $registers 0]
    foreach inst $registers {
        if {[distance $iterm $inst] < [distance $iterm $nearest]} {
            set nearest $inst
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set away [expr {[distance $iterm $nearest] / double($dbu)}]
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

    # A pin far from every register of its net would hang at the end of a long leaf wire and
    # arrive late. It gets a buffer of its own beside it instead, a sibling of the leaf driver.
    if {$away > $register_file_leaf_reach && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set parent [[$leaf_driver findITerm A] getNet]
        $iterm connect $parent
        lassign [$iterm getAvgXY] found pin_x pin_y
        set macro_box [[$iterm getInst] getBBox]
        set side [expr {$pin_x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
        set location [list [expr {double($pin_x) / $dbu + $side * $register_file_buffer_offset}] [expr {double($pin_y) / $dbu}]]
        insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] -buffer_cell [[$leaf_driver getMaster] getName] \
            -location $location -buffer_name clkbuf_regfile -net_name clknet_regfile
        puts "$pin_name gets its own [[$leaf_driver getMaster] getName] from [$parent getName],\
            beside [$leaf_driver getName], since the nearest register is [format %.1f $away] um away"
        continue
    }
    $iterm connect $leaf
    puts "$pin_name joins [$leaf getName] beside [$nearest getName], [format %.1f $away] um away"
}

# The register file pins change the load of their leaf nets, and the gated branches hang
# below an untouchable root net, so the tree is evened out once more.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew -no_timing

# drivers of the root clock gates
foreach inst [$block getInsts] {
    if {[string match $root_clock_gates [$inst getName]]} {
        set net [[$inst findITerm CLK] getNet]
        set drivers [lmap driver [$net getITerms] {
            expr {[$driver isOutputSignal] ? [[$driver getInst] getName] : [continue]}
        }]
        puts "[$inst getName] clocked by net [$net getName] from [expr {[llength $drivers] ? $drivers : {the clock port}}]"
    }
}

# timing repair
read_constraints
estimate_parasitics -placement
report_stage cts_tree

repair_setup
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

set_thread_count $placement_threads
detailed_placement
set_thread_count $flow_threads
check_placement -verbose

# figures
estimate_parasitics -placement
report_stage cts

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
