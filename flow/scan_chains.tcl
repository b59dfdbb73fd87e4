set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock domain of each scan flip-flop, traced from its clock pin back to a port
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $source]} {
        puts "Error: scan flip-flop [$inst getName] is clocked from '$source'"
        exit 1
    }
    dict lappend flops $source $inst
}

# Flip-flops that capture from the other clock domain, the first stages of the synchronizers
# among them, must not end a chain, so that their outputs reach no port. Where such a
# flip-flop feeds exactly one other, the two stay neighbours in the chain.
set capture [dict create]
set follower [dict create]
foreach {from to} {clk ring_clk ring_clk clk} {
    set outputs {}
    foreach inst [dict get $flops $from] {
        lappend outputs [sta::db_to_sta_pin [$inst findITerm QN]]
    }
    if {![llength $outputs]} {
        continue
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[lsearch -exact [dict get $flops $to] $inst] >= 0} {
            dict set capture $inst 1
        }
    }
}
# The first stages of the reset synchronizers sample a reset pin, which is asynchronous too.
foreach {port domain} {rst_n clk ring_rst_n ring_clk} {
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[lsearch -exact [dict get $flops $domain] $inst] >= 0} {
            dict set capture $inst 1
        }
    }
}
dict for {inst unused} $capture {
    set loads {}
    foreach pin [get_fanout -from [sta::db_to_sta_pin [$inst findITerm QN]] -endpoints_only -flat] {
        lappend loads [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] == 1 && [string match SDFH* [[[lindex $loads 0] getMaster] getName]]} {
        dict set follower $inst [lindex $loads 0]
    }
}
puts "crossing capture flip-flops [dict size $capture], kept beside their second stage [dict size $follower]"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# units of one flip-flop, or of a first stage and its second stage
proc units_of {insts} {
    global follower
    set seconds [dict create]
    dict for {first second} $follower {
        dict set seconds $second 1
    }
    set units {}
    foreach inst $insts {
        if {[dict exists $seconds $inst]} {
            continue
        }
        if {[dict exists $follower $inst]} {
            lappend units [list $inst [dict get $follower $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Chains are cut from west to east in equal counts. A pair that would straddle a cut goes to
# the next chain, and the next single flip-flop fills its place.
proc split_units {units count} {
    set units [lsort -command {apply {{a b} {
        expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
    }}} $units]
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set target [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set members {}
        set size 0
        set deferred {}
        while {$size < $target && [llength $units]} {
            set index 0
            while {$index < [llength $units] && $size + [llength [lindex $units $index]] > $target} {
                incr index
            }
            if {$index == [llength $units]} {
                break
            }
            lappend members [lindex $units $index]
            incr size [llength [lindex $units $index]]
            set units [lreplace $units $index $index]
        }
        lappend chains $members
    }
    if {[llength $units]} {
        lset chains end [concat [lindex $chains end] $units]
    }
    return $chains
}

# Each chain climbs the west half of its strip and comes back down the east half, so that
# both of its ends lie near the south edge, where the scan pins are.
proc order_chain {units} {
    global capture
    set xs {}
    foreach unit $units {
        lappend xs [lindex [centre [lindex $unit 0]] 0]
    }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        if {$x < $middle} {
            lappend up [list $y $unit]
        } else {
            lappend down [list $y $unit]
        }
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $up] {
        lappend ordered {*}[lindex $item 1]
    }
    foreach item [lsort -integer -decreasing -index 0 $down] {
        lappend ordered {*}[lindex $item 1]
    }
    # a capture flip-flop never ends a chain
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [dict exists $capture [lindex $ordered $last]]} {
        set ordered [linsert [lreplace $ordered $last $last] $last-1 [lindex $ordered $last]]
        incr last -1
    }
    return $ordered
}

set chains {}
foreach chain [split_units [units_of [dict get $flops clk]] $scan_chains_clk] {
    lappend chains [order_chain $chain]
}
foreach chain [split_units [units_of [dict get $flops ring_clk]] $scan_chains_ring] {
    lappend chains [order_chain $chain]
}

# stitching
# SDFH has only an inverted output, so every link inverts the shifted data. The scan test
# counts the inversions along each chain.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_en_net [[$block findBTerm scan_en] getNet]
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    set link 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$link"]
            [$inst findITerm QN] connect $previous
        }
        incr link
    }

    # The output port had a tie cell. An AND gate with scan_en next to the last flip-flop takes
    # its place, so scan_out stays low in functional mode as the interface states, whatever the
    # last flip-flop of the chain holds.
    set out_net [$output getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $out_net
    lassign [centre [lindex $members end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set domain [expr {$chain < $scan_chains_clk ? "clk" : "ring_clk"}]
    puts $report "chain $chain $domain [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
}
close $report
global_connect
