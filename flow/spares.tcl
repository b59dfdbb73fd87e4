source [file join [file dirname [info script]] load.tcl]

# Spare cells for metal-only changes.
# Groups of spare cells are created after global placement on legal sites near the centre of
# each tile of the core, and held there by their placement status through detailed placement,
# the clock tree, the repairs and routing. Every spare input is tied to its own group's tie
# cells and every output is left open, so a spare loads no functional net and starts or ends
# no timing path.

read_db $flow_dir/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set tile [expr {round($spare_tile * $dbu)}]
# The last column and row take the remainder of the core.
set tiles_x [expr {max(1, ($core_x1 - $core_x0) / $tile)}]
set tiles_y [expr {max(1, ($core_y1 - $core_y0) / $tile)}]

proc tile_box {i j} {
    global core_x0 core_y0 core_x1 core_y1 tile tiles_x tiles_y
    set x0 [expr {$core_x0 + $i * $tile}]
    set y0 [expr {$core_y0 + $j * $tile}]
    set x1 [expr {$i == $tiles_x - 1 ? $core_x1 : $x0 + $tile}]
    set y1 [expr {$j == $tiles_y - 1 ? $core_y1 : $y0 + $tile}]
    list $x0 $y0 $x1 $y1
}

proc tile_of {x y} {
    global core_x0 core_y0 tile tiles_x tiles_y
    set i [expr {min($tiles_x - 1, max(0, ($x - $core_x0) / $tile))}]
    set j [expr {min($tiles_y - 1, max(0, ($y - $core_y0) / $tile))}]
    list $i $j
}

# rows
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]

# share of each tile that rows cover
proc row_cover {i j} {
    global rows
    lassign [tile_box $i $j] x0 y0 x1 y1
    set area 0.0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set w [expr {min($rx1, $x1) - max($rx0, $x0)}]
        set h [expr {min($ry1, $y1) - max($ry0, $y0)}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + double($w) * $h}]
        }
    }
    expr {$area / (double($x1 - $x0) * ($y1 - $y0))}
}

# registers of the units where late changes are likeliest, by tile
proc is_register {inst} {
    foreach pattern {SDFH* DFF* ASYNC*} {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set unit_registers [dict create]
set unit_points [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {[lsearch -exact $spare_units $unit] < 0 || ![is_register $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict incr unit_registers [tile_of $x $y]
    dict lappend unit_points $unit [list $x $y]
}

# the sites that a group takes
# The group's cells stand in three abutted rows; each list gives a row's cells from west to east.
set group_rows {
    {flop tielo tiehi buf inv_0 inv_1}
    {nand3 nor3 xor2 nand2_0}
    {and4 or4 aoi22 ao21 nand2_1 nor2}
}
set kinds [dict create]
foreach {kind master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} {
        puts "Error: the spare master $master is not in the libraries"
        exit 1
    }
    if {$count == 1} {
        dict set kinds $kind $master
    } else {
        for {set n 0} {$n < $count} {incr n} {
            dict set kinds ${kind}_$n $master
        }
    }
}
dict set kinds tielo $spare_tie_lo
dict set kinds tiehi $spare_tie_hi
set placed_kinds [lsort [concat {*}$group_rows]]
if {$placed_kinds ne [lsort [dict keys $kinds]]} {
    puts "Error: the group's rows hold $placed_kinds, the mix [lsort [dict keys $kinds]]"
    exit 1
}
proc row_width {cells} {
    global db kinds
    set width 0
    foreach kind $cells {
        incr width [[$db findMaster [dict get $kinds $kind]] getWidth]
    }
    return $width
}

# obstacles: fixed cells, macros and their halos, and groups placed so far
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free {x0 y0 x1 y1} {
    global obstacles
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# The row of a site that holds the interval [x0, x1) at height y, or -1.
proc row_at {y x0 x1} {
    global rows
    set index 0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1 orient site
        if {$ry0 == $y && $rx0 <= $x0 && $x1 <= $rx1 && ($x0 - $rx0) % $site == 0} {
            return $index
        }
        incr index
    }
    return -1
}

# the legal place inside a tile nearest to a point where a group's three rows fit, as
# {x y row_indices}
proc find_site {target_x target_y box} {
    global rows group_rows
    lassign $box tx0 ty0 tx1 ty1
    set widths {}
    foreach cells $group_rows {
        lappend widths [row_width $cells]
    }
    set width [tcl::mathfunc::max {*}$widths]
    set best ""
    set best_distance ""
    set heights [lsort -unique -integer [lmap row $rows {lindex $row 1}]]
    foreach y $heights {
        set dy [expr {abs($y - $target_y)}]
        if {($best ne "" && $dy >= $best_distance) || $y < $ty0} {
            continue
        }
        # a row at y, nearest the point, gives the site grid
        set row0 ""
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1 orient site
            if {$ry0 == $y && ($row0 eq "" || abs(($rx0 + $rx1) / 2 - $target_x) < abs(([lindex $row0 0] + [lindex $row0 2]) / 2 - $target_x))} {
                set row0 $row
            }
        }
        if {$row0 eq ""} {
            continue
        }
        lassign $row0 rx0 ry0 rx1 ry1 orient site
        set height [expr {$ry1 - $ry0}]
        set start [expr {$rx0 + (($target_x - $width / 2 - $rx0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {($best ne "" && $distance >= $best_distance) || $x < $tx0 || $x + $width > $tx1} {
                    continue
                }
                set indices {}
                set row_index 0
                foreach cells $group_rows {
                    set cy [expr {$y + $row_index * $height}]
                    set cx1 [expr {$x + [row_width $cells]}]
                    set index [row_at $cy $x $cx1]
                    if {$index < 0 || $cy + $height > $ty1 || ![free $x $cy $cx1 [expr {$cy + $height}]]} {
                        break
                    }
                    lappend indices $index
                    incr row_index
                }
                if {[llength $indices] == [llength $group_rows]} {
                    set best [list $x $y $indices]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# input pins of each spare and the tie cell that holds them
# The flop's clock, data, scan-in and scan-enable are held low, so it is no sink of the clock
# tree and in no chain. Inputs of NAND and AND gates are held high, all others low.
proc tie_of {kind} {
    if {[regexp {^(nand|and)} $kind]} {
        return hi
    }
    return lo
}

set groups {}
proc make_group {i j letter target_x target_y} {
    global block db kinds group_rows rows obstacles groups spare_prefix dbu
    set site [find_site $target_x $target_y [tile_box $i $j]]
    if {$site eq ""} {
        puts "Error: no site for spare group $letter of tile x$i y$j"
        exit 1
    }
    lassign $site x y indices
    set prefix "${spare_prefix}_x${i}_y${j}_${letter}"
    set nets [dict create]
    foreach level {lo hi} {
        dict set nets $level [odb::dbNet_create $block ${prefix}_$level]
    }
    set row_index 0
    set x1 $x
    foreach cells $group_rows {
        set row [lindex $rows [lindex $indices $row_index]]
        lassign $row rx0 ry0 rx1 ry1 orient
        set cx $x
        foreach kind $cells {
            set master [$db findMaster [dict get $kinds $kind]]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $cx $ry0
            $inst setPlacementStatus FIRM
            $inst setSourceType DIST
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets [tie_of $kind]]
                } elseif {[$iterm isOutputSignal] && [string match tie* $kind]} {
                    $iterm connect [dict get $nets [string range $kind 3 end]]
                }
            }
            # The combinational spares and the tie cells keep their masters and nets; the flop
            # is held by its status alone, since a held flop stops the clock tree builder.
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            set cx [expr {$cx + [$master getWidth]}]
        }
        set x1 [expr {max($x1, $cx)}]
        incr row_index
    }
    set y1 [lindex [lindex $rows [lindex $indices end]] 3]
    lappend obstacles [list $x $y $x1 $y1]
    lappend groups [list $i $j $letter [expr {($x + $x1) / 2}] [expr {($y + $y1) / 2}]]
    puts [format "spare group %s at %.3f %.3f" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# group places in a tile: the first near its centre, the others offset from it
set offsets {{0 0} {-6 -6} {6 6} {-6 6} {6 -6}}
proc group_target {i j k} {
    global offsets dbu
    lassign [tile_box $i $j] x0 y0 x1 y1
    lassign [lindex $offsets $k] ox oy
    list [expr {($x0 + $x1) / 2 + round($ox * $dbu)}] [expr {($y0 + $y1) / 2 + round($oy * $dbu)}]
}

set letters {a b c d e}
set count [dict create]
set report [list]
for {set j 0} {$j < $tiles_y} {incr j} {
    for {set i 0} {$i < $tiles_x} {incr i} {
        set cover [row_cover $i $j]
        set registers [expr {[dict exists $unit_registers [list $i $j]] ? [dict get $unit_registers [list $i $j]] : 0}]
        set planned 0
        if {$cover >= $spare_row_cover} {
            incr planned
        }
        if {$cover > 0 && $registers >= $spare_unit_registers} {
            incr planned
        }
        dict set count [list $i $j] $planned
        lappend report [format "tile x%d y%d row cover %.3f unit registers %d groups %d" $i $j $cover $registers $planned]
    }
}

# sizing case: groups within reach of the units named for it must hold the gate sketch
set need [exec python3 scripts/spare_sizing.py need --settings flow/settings.tcl]
puts "sizing case needs: $need"
set centres {}
foreach unit $spare_sizing_units {
    if {![dict exists $unit_points $unit]} {
        puts "Error: the sizing unit $unit has no registers"
        exit 1
    }
    set sx 0.0
    set sy 0.0
    set points [dict get $unit_points $unit]
    foreach point $points {
        lassign $point px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
    }
    lappend centres [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}
proc reach {x y} {
    global centres
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq "" || $d < $nearest} {
            set nearest $d
        }
    }
    return $nearest
}

# tiles whose first place lies within reach, nearest first
set near_tiles {}
dict for {key planned} $count {
    lassign $key i j
    lassign [group_target $i $j 0] tx ty
    lappend near_tiles [list $i $j [reach $tx $ty]]
}
set near_tiles [lsort -real -index 2 $near_tiles]

# the groups, tile by tile
dict for {key planned} $count {
    lassign $key i j
    for {set k 0} {$k < $planned} {incr k} {
        lassign [group_target $i $j $k] tx ty
        make_group $i $j [lindex $letters $k] $tx $ty
    }
}

proc near_groups {} {
    global groups spare_sizing_reach dbu
    set near 0
    foreach group $groups {
        lassign $group i j letter x y
        if {[reach $x $y] <= $spare_sizing_reach * $dbu} {
            incr near
        }
    }
    return $near
}
set per_group [dict create]
foreach {kind master number} $spare_mix {
    dict incr per_group $master $number
}
proc fits {near} {
    global need per_group
    foreach {master number} $need {
        if {![dict exists $per_group $master] || [dict get $per_group $master] * $near < $number} {
            return 0
        }
    }
    return 1
}
set added 0
while {![fits [near_groups]]} {
    set placed 0
    foreach near_tile $near_tiles {
        lassign $near_tile i j
        set k [dict get $count [list $i $j]]
        if {$k >= [llength $letters]} {
            continue
        }
        lassign [group_target $i $j $k] tx ty
        if {[reach $tx $ty] > $spare_sizing_reach * $dbu} {
            continue
        }
        make_group $i $j [lindex $letters $k] $tx $ty
        dict incr count [list $i $j]
        incr added
        set placed 1
        break
    }
    if {!$placed} {
        puts "Error: no more room for spare groups within reach of $spare_sizing_units"
        exit 1
    }
}

# supplies of the new cells
global_connect

file mkdir $report_dir
set handle [open $report_dir/spares.txt w]
puts $handle "spare groups [llength $groups], cells [expr {[llength $groups] * [dict size $kinds]}]"
puts $handle "sizing case: [near_groups] groups within $spare_sizing_reach um of $spare_sizing_units hold the sketch ($need); groups added for it $added"
foreach line $report {
    puts $handle $line
}
foreach group $groups {
    lassign $group i j letter x y
    puts $handle [format "group %s_x%d_y%d_%s site %.3f %.3f reach %.1f" $spare_prefix $i $j $letter \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[reach $x $y] / $dbu}]]
}
close $handle
puts "spare groups [llength $groups], added for the sizing case $added"

write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
write_verilog $flow_dir/spares.v
