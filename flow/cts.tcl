source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/place.odb
read_sdc $func_sdc
free_scan_enable
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The tree is estimated on the clock layers' own resistance instead of the platform's
# conservative clock wire, which would otherwise overbuild it.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock pin on track
# The floorplan centres the clock pin on the middle of the core, which lies off the M5 tracks,
# and half of the pin below the die, both of which the router flags. It moves to the nearest
# track, inside the die.
set clock_bterm [$block findBTerm clk]
foreach bpin [$clock_bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set track [lindex [lsort -integer -command [list apply {{centre a b} {
        expr {abs($a - $centre) - abs($b - $centre)}
    }} $centre] [[$block findTrackGrid $layer] getGridX]] 0]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $clock_bterm]
    odb::dbBox_create $bpin $layer [expr {$track - $width / 2}] 0 [expr {$track + $width / 2}] $height
    $bpin setPlacementStatus $status
    puts "clock pin moved from x [expr {double($centre) / $dbu}] to the track at [expr {double($track) / $dbu}] um"
}

# register file pins against the M5 tracks
# A register file's pins are 24 nm stubs at its edge, and its M4 supply bars start 48 nm
# inside. A via onto a pin from an M5 track over the pin reaches the bars, so the router can
# enter the pins only from a track just outside the edge. place_macro puts the pins on M4
# tracks alone, so each register file moves along x, by less than one M5 pitch, to have an
# M5 track 4 nm outside its pin edge, as the register files on the west side have.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set core_box [$block getCoreArea]
set gap [expr {round(0.004 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_box [[$inst findITerm rclk] getBBox]
    set pins_west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
    if {$pins_west} {
        set track [lindex [lmap t $m5_tracks { expr {$t <= [$box xMin] - $gap ? $t : [continue]} }] end]
        set shift [expr {$track + $gap - [$box xMin]}]
    } else {
        set track [lindex [lmap t $m5_tracks { expr {$t >= [$box xMax] + $gap ? $t : [continue]} }] 0]
        set shift [expr {$track - $gap - [$box xMax]}]
    }
    if {$shift == 0} {
        continue
    }
    if {[$box xMin] + $shift < [$core_box xMin] || [$box xMax] + $shift > [$core_box xMax]} {
        puts "Error: [$inst getName] would leave the core to bring its pins beside an M5 track"
        exit 1
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName] moved [format %.3f [expr {double($shift) / $dbu}]] um in x"
}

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

clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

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
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$leaf getName] beside [$nearest getName],\
        [format %.1f [expr {[distance $iterm $nearest] / double($dbu)}]] um away"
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

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_thread_count $placement_threads
detailed_placement
set_thread_count $flow_threads
check_placement -verbose

# figures
estimate_parasitics -placement
report_stage cts

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
