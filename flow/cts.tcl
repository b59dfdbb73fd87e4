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

# root and port clock gates
# They stay where global placement put them, just above the clock pin.
foreach inst [$block getInsts] {
    if {[string match $root_clock_gates [$inst getName]] || [string match $port_clock_gates [$inst getName]]} {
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
# The clock port drives the root gates and two buffers beside them, one for the port gates on
# clk and one for every other sink, so that the gates form the first level of the tree. The
# port gates' branches are delayed further on in any case, and on the port's own net their
# eight clock pins slowed the whole tree by about 60 ps.
set clock_net [[$block findBTerm clk] getNet]
set free_loads {}
set port_loads {}
set gate_box ""
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match $root_clock_gates [$inst getName]]} {
        set gate_box [$inst getBBox]
    } elseif {[string match $port_clock_gates [$inst getName]]} {
        lappend port_loads [sta::db_to_sta_pin $iterm]
    } else {
        lappend free_loads [sta::db_to_sta_pin $iterm]
    }
}
set free_x [expr {double([$gate_box xMax]) / $dbu + 1.0}]
set free_y [expr {double([$gate_box yMin]) / $dbu}]
set free_buffer [insert_buffer -buffer_cell $clock_free_buffer -load_pins $free_loads \
    -location [list $free_x $free_y] -buffer_name clock_free -net_name clock_free]
set_dont_touch $free_buffer
set port_buffer [insert_buffer -buffer_cell $clock_free_buffer -load_pins $port_loads \
    -location [list $free_x [expr {$free_y + 1.08}]] -buffer_name clock_ports -net_name clock_ports]
set_dont_touch $port_buffer
[[[sta::sta_to_db_inst $port_buffer] findITerm Y] getNet] setDoNotTouch 1
# The port's own net stays as it is, so that no buffer of the tree comes ahead of the gates.
set_dont_touch [get_nets [$clock_net getName]]

# root of the read branch
# The read root gate drives the matched-filter and priors read gates and one buffer beside them,
# which takes the Gram read pins. The port gates then add no gate delay behind a buffer of the
# read tree, which would make them the latest sinks and the whole tree later with them.
set read_gate [lindex [lmap inst [$block getInsts] {
    expr {[string match $read_root_gate [$inst getName]] ? $inst : [continue]}
}] 0]
if {$read_gate eq ""} {
    puts "Error: no read root gate matches $read_root_gate"
    exit 1
}
set read_net [[$read_gate findITerm GCLK] getNet]
set read_loads {}
foreach iterm [$read_net getITerms] {
    if {[$iterm isOutputSignal] || [string match $port_clock_gates [[$iterm getInst] getName]]} {
        continue
    }
    lappend read_loads [sta::db_to_sta_pin $iterm]
}
set read_box [$read_gate getBBox]
set read_buffer [insert_buffer -buffer_cell $clock_free_buffer -load_pins $read_loads \
    -location [list [expr {double([$read_box xMax]) / $dbu + 1.0}] [expr {double([$read_box yMin]) / $dbu}]] \
    -buffer_name clock_read -net_name clock_read]
set_dont_touch $read_buffer
set_dont_touch [get_nets [$read_net getName]]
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

# register file branches
# A port gate drives a single register file pin, and the builder gives that branch no more than
# the buffers that its wire needs, so the pin lands about 40 ps ahead of the registers beside it.
# Buffers beside the gate delay the branch to the mean arrival of the registers nearest its pin,
# which launch its inputs and take its outputs. The Gram read pins land within about 10 ps of
# theirs behind the read root gate's own tree, and one buffer there would add about 50 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers {}
foreach inst [$block getInsts] {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$clock_iterm getAvgXY] found x y
    lappend registers [list $x $y $clock_iterm]
}

proc branch_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend pins $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pins {*}[branch_pins [$output getNet]]
            }
        }
    }
    return $pins
}

# registers off the tree, such as the spares, have no arrival
proc nearest_arrival {pin} {
    global registers register_file_branch_registers
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest [lsort -real -index 0 [lmap register $registers {
        lassign $register x y iterm
        list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm
    }]]
    set total 0.0
    set counted 0
    foreach item $nearest {
        set arrival [get_property [sta::db_to_sta_pin [lindex $item 1]] arrival_max_rise]
        if {abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr counted
        }
        if {$counted == $register_file_branch_registers} {
            break
        }
    }
    expr {$total / $counted}
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

set branches {}
foreach inst [$block getInsts] {
    if {[string match $port_clock_gates [$inst getName]]} {
        lappend branches [list $inst GCLK]
    }
}

foreach branch $branches {
    lassign $branch root output
    set pins [branch_pins [[$root findITerm $output] getNet]]
    if {![llength $pins]} {
        puts "Error: [$root getName] reaches no register file pin"
        exit 1
    }
    set target [expr {[tcl::mathop::+ {*}[lmap pin $pins {nearest_arrival $pin}]] / [llength $pins]}]
    set before [mean_arrival $pins]
    set arrival $before
    set buffers 0
    set box [$root getBBox]
    while {$arrival < $target - $register_file_branch_tolerance && $buffers < 12} {
        set loads [lmap iterm [[[$root findITerm $output] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [continue] : [sta::db_to_sta_pin $iterm]}
        }]
        insert_buffer -buffer_cell $register_file_branch_buffer -load_pins $loads \
            -location [list [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
        incr buffers
    }
    set names [lmap pin $pins {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
    puts "[join $names {, }] behind [$root getName]: [format %.1f $before] ps, [format %.1f $arrival] ps with\
        $buffers buffers, against [format %.1f $target] ps at the $register_file_branch_registers nearest registers"
}

# The register file pins change the load of their leaf nets, and the gated branches hang
# below an untouchable root net, so the tree is evened out once more.
repair_clock_tree -max_skew $clock_max_skew -no_timing

# drivers of the root and port clock gates
foreach inst [$block getInsts] {
    if {[string match $root_clock_gates [$inst getName]] || [string match $port_clock_gates [$inst getName]]} {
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
