source [file join [file dirname [info script]] corners.tcl]

set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow/final.odb"}]
read_db $start_db
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# the result word's variance bits and the result valid
proc one_inst {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "[llength $cells] cells match $pattern, one expected"
    }
    return [[ord::get_db_block] findInst [get_full_name $cells]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

set word_flops [dict create]
foreach bit {24 25 26 27 28 29 30 31} {
    dict set word_flops $bit [one_inst "u_output.write_word\[$bit\]*"]
}
set valid_flop [one_inst "u_output.half_valid*"]

# The registers keep only QN, so each D pin takes the next state itself: the variance bit while
# half_valid is high, and the held bit otherwise.
set upper_nets {}
foreach bit {25 26 27 28 29 30 31} {
    lappend upper_nets [pin_net [dict get $word_flops $bit] D]
}
set held_low_net [pin_net $valid_flop QN]
set bit0_flop [dict get $word_flops 24]
set bit0_net [pin_net $bit0_flop D]
puts "variance bits 7:1 on [join [lmap net $upper_nets {$net getName}]], half_valid low on [$held_low_net getName]"
puts "variance bit 0 on [$bit0_net getName] into [$bit0_flop getName]"

# floor term
# D24 becomes D24 | ~(D25 | ... | D31 | ~half_valid), so the held cycles keep their value. The
# cells are plain LVT ones outside the flow's dont_use list, which bars the xp sizes of NOR4.
set or4_master [$db findMaster OR4x1_ASAP7_75t_L]
set floor_low [odb::dbInst_create $block $or4_master eco_floor_low]
set floor_high [odb::dbInst_create $block $or4_master eco_floor_high]
set floor_nor [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t_L] eco_floor_nor]
set floor_or [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] eco_floor_or]
set low_net [odb::dbNet_create $block eco_floor_low_n]
set high_net [odb::dbNet_create $block eco_floor_high_n]
set term_net [odb::dbNet_create $block eco_floor_term_n]
set floor_net [odb::dbNet_create $block eco_floor_n]

foreach pin {A B C D} net [lrange $upper_nets 0 3] {
    [$floor_low findITerm $pin] connect $net
}
foreach pin {A B C D} net [list {*}[lrange $upper_nets 4 6] $held_low_net] {
    [$floor_high findITerm $pin] connect $net
}
[$floor_low findITerm Y] connect $low_net
[$floor_high findITerm Y] connect $high_net
[$floor_nor findITerm A] connect $low_net
[$floor_nor findITerm B] connect $high_net
[$floor_nor findITerm Y] connect $term_net
[$floor_or findITerm A] connect $term_net
[$floor_or findITerm B] connect $bit0_net
[$bit0_flop findITerm D] disconnect
[$bit0_flop findITerm D] connect $floor_net
[$floor_or findITerm Y] connect $floor_net
set new_insts [list $floor_low $floor_high $floor_nor $floor_or]
global_connect

# places
# Each new cell starts at the mean of the pins that it joins, and the fillers under a small
# window there are taken out to make room.
proc pins_centre {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || ![$owner isPlaced]} {
                continue
            }
            set box [$owner getBBox]
            set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
            set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}

set dbu [$block getDbUnitsPerMicron]
set window_x [expr {round(1.5 * $dbu)}]
set window_y [expr {round(0.3 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed 0
foreach inst [list $floor_low $floor_high] {
    lassign [pins_centre $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [list $floor_nor $floor_or] {
    lassign [pins_centre $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $window_x}]
    set x1 [expr {[$box xMax] + $window_x}]
    set y0 [expr {[$box yMin] - $row_height - $window_y}]
    set y1 [expr {[$box yMax] + $row_height + $window_y}]
    foreach filler [$block getInsts] {
        if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set fbox [$filler getBBox]
        if {[$fbox xMax] > $x0 && [$fbox xMin] < $x1 && [$fbox yMax] > $y0 && [$fbox yMin] < $y1} {
            odb::dbInst_destroy $filler
            incr removed
        }
    }
}
puts "fillers taken out $removed"

# Every existing cell is locked while the new ones are legalized, and gets its status back after.
set places [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} {
        continue
    }
    dict set places [$inst getName] [$inst getLocation]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
# Two free sites on each side give the router room to reach the new cells' pins.
set_placement_padding -instances $new_insts -left 2 -right 2
set_thread_count $placement_threads
detailed_placement
set_thread_count $flow_threads
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        continue
    }
    if {[$inst getLocation] ne [dict get $places $name]} {
        incr moved
    }
    $inst setPlacementStatus [dict get $statuses $name]
}
if {$moved > 0} {
    error "$moved existing cells moved in legalization"
}
foreach inst $new_insts {
    set box [$inst getBBox]
    puts [format "placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
check_placement -verbose

# nets whose pins changed
# Their wires come off here, and only they are routed again.
set changed {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
            lappend changed $net
        }
    }
}
set handle [open $flow_dir/eco_nets.txt w]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle [$net getName]
}
close $handle
puts "nets to route [llength $changed]"

write_db $flow_dir/eco_edit.odb
write_def $flow_dir/eco_edit.def
