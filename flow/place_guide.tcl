# Global placement guided by the floorplan's data flow. It stands in place of the plain
# global_placement command of flow/global_place.tcl, since its fences must hold only while the
# placer runs and the stage's later steps expect a design without them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# guidance settings
# The priors input joins the column, because the priors SRAM's pins face into its north end.
# The stager, the output unit and the ring get no fence, but are listed so that the logic that
# feeds them joins no other unit.
set guide_units {
    lanes_0_1 {^g_lane\\?\[[01]\\?\]\.}
    lanes_2_3 {^g_lane\\?\[[23]\\?\]\.}
    lanes_4_5 {^g_lane\\?\[[45]\\?\]\.}
    lanes_6_7 {^g_lane\\?\[[67]\\?\]\.}
    stall {^u_sequencer\.stall(_lanes|_update|_output|_read)?\$}
    column {^u_update\.|^u_sequencer\.|^u_prior_in\.}
    stager {^u_stager\.}
    output {^u_output\.|^u_res_out\.}
    ring {^u_ring\.|^u_reset_}
}
set guide_fill 0.6
set guide_channel 2.16
set guide_foot 4.32
set guide_max_fanout 64

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc macro_box {name} {
    global macros block
    foreach {macro pattern master_name place orientation} $macros {
        if {$macro ne $name} {
            continue
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    puts "Error: no macro $name for the placement guidance"
    exit 1
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|ASYNC)} [$master getName]]
}

# registers by their module's name
set unit_of [dict create]
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match $root_clock_gates [$inst getName]]} {
        continue
    }
    if {[is_register $master]} {
        foreach {unit pattern} $guide_units {
            if {[regexp $pattern [$inst getName]]} {
                dict set unit_of $inst $unit
                break
            }
        }
    } else {
        lappend logic $inst
    }
}

# logic by the registers it feeds
# Only registers keep their module's name, so each other cell joins the unit that takes the
# majority of its loads, traced back from the registers. A cell whose loads are split, or that
# drives a net of more than guide_max_fanout pins, joins no unit and is placed freely.
set pending [dict create]
foreach inst $logic {
    dict set pending $inst 0
}
set ready {}
foreach inst $logic {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $pending [$load getInst]]} {
                incr count
            }
        }
    }
    dict set pending $inst $count
    if {$count == 0} {
        lappend ready $inst
    }
}
while {[llength $ready]} {
    set inst [lindex $ready end]
    set ready [lreplace $ready end end]
    set votes [dict create]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set net_loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        incr loads $net_loads
        if {$net_loads > $guide_max_fanout} {
            dict incr votes "" $net_loads
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set other [$load getInst]
                dict incr votes [expr {[dict exists $unit_of $other] ? [dict get $unit_of $other] : ""}]
            }
        }
    }
    set best ""
    dict for {unit count} $votes {
        if {$unit ne "" && 2 * $count > $loads} {
            set best $unit
        }
    }
    if {$best ne ""} {
        dict set unit_of $inst $best
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            set other [$driver getInst]
            if {[$driver isOutputSignal] && [dict exists $pending $other]} {
                dict incr pending $other -1
                if {[dict get $pending $other] == 0} {
                    lappend ready $other
                }
            }
        }
    }
}

set unit_area [dict create]
set unit_cells [dict create]
dict for {inst unit} $unit_of {
    set master [$inst getMaster]
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0)
        + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# fences
# The centre column runs from just above the root clock gates to the north edge, around the
# priors SRAM, and is as wide as its cells need at guide_fill. The stall register has a fence of
# its own at the column's foot. Each lane pair fills the space between its Gram SRAM and the
# column, clear of the stager beside the matched-filter SRAM in the west and of the output unit
# beside the results SRAM in the east.
set core [$block getCoreArea]
set core_ly [microns [$core yMin]]
set core_uy [microns [$core yMax]]
set middle_y [expr {($core_ly + $core_uy) / 2}]
set clock_box [[$block findBTerm clk] getBBox]
set column_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]

lassign [macro_box prior] prior_lx prior_ly prior_ux prior_uy
set column_ly [expr {$core_ly + $guide_foot}]
set column_height [expr {$core_uy - $column_ly}]
set prior_area [expr {($prior_ux - $prior_lx) * ($prior_uy - $prior_ly)}]
set column_width [expr {([dict get $unit_area column] / $guide_fill + $prior_area) / $column_height}]
set column_width [expr {2 * $site_width * ceil($column_width / $site_width / 2)}]
set column_lx [expr {$column_x - $column_width / 2}]
set column_ux [expr {$column_x + $column_width / 2}]

lassign [macro_box gram0] gram0_lx gram0_ly gram0_ux gram0_uy
lassign [macro_box gram1] gram1_lx gram1_ly gram1_ux gram1_uy
lassign [macro_box gram2] gram2_lx gram2_ly gram2_ux gram2_uy
lassign [macro_box gram3] gram3_lx gram3_ly gram3_ux gram3_uy
lassign [macro_box mf] mf_lx mf_ly mf_ux mf_uy
lassign [macro_box res] res_lx res_ly res_ux res_uy
set west_ux [expr {$column_lx - $guide_channel}]
set east_lx [expr {$column_ux + $guide_channel}]
set north_ly [expr {$middle_y + $guide_channel / 2}]
set south_uy [expr {$middle_y - $guide_channel / 2}]
set south_ly [expr {$core_ly + $guide_channel}]

set fences [list \
    lanes_0_1 [list \
        [list [expr {$gram0_ux + $guide_channel}] $gram0_ly $west_ux $core_uy] \
        [list [expr {$mf_ux + $guide_channel}] $north_ly $west_ux $gram0_ly]] \
    lanes_2_3 [list \
        [list [expr {$gram1_ux + $guide_channel}] $south_ly $west_ux $gram1_uy] \
        [list [expr {$mf_ux + $guide_channel}] $gram1_uy $west_ux $south_uy]] \
    lanes_4_5 [list \
        [list $east_lx $gram2_ly [expr {$gram2_lx - $guide_channel}] $core_uy] \
        [list $east_lx $north_ly [expr {$res_lx - $guide_channel}] $gram2_ly]] \
    lanes_6_7 [list \
        [list $east_lx $south_ly [expr {$gram3_lx - $guide_channel}] $gram3_uy] \
        [list $east_lx $gram3_uy [expr {$res_lx - $guide_channel}] $south_uy]] \
    column [list [list $column_lx $column_ly $column_ux $core_uy]] \
    stall [list [list [expr {$column_x - $guide_foot / 2}] [expr {$core_ly + $guide_foot / 2}] \
        [expr {$column_x + $guide_foot / 2}] $column_ly]]]

foreach {unit boxes} $fences {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
            [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
        set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
    }
    set group [odb::dbGroup_create $region $unit]
    dict for {inst member_unit} $unit_of {
        if {$member_unit eq $unit} {
            $group addInst $inst
        }
    }
    puts [format "fence %s: %d cells, %.0f um2 of cells in %.0f um2" $unit [dict get $unit_cells $unit] \
        [dict get $unit_area $unit] $area]
}
set free_cells 0
foreach inst $logic {
    if {![dict exists $unit_of $inst]} {
        incr free_cells
    }
}
puts "logic cells of no unit $free_cells"

# fenced pass
set_thread_count $placement_threads
global_placement -timing_driven -density $placement_density
set_thread_count $flow_threads

# Cells of no unit and the buffers of the pass's own repair join no group, and the placer keeps
# every cell out of a fence that it does not belong to. The fences go, and a second pass from
# these places lets those cells settle beside their loads while the units keep their places.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# The stall register keeps its place by the root clock gates, against the pull of its loads
# all over the block.
set stall_registers [dict keys [dict filter $unit_of value stall]]
foreach inst $stall_registers {
    $inst setPlacementStatus FIRM
}
set_thread_count $placement_threads
global_placement -incremental -timing_driven -density $placement_density
set_thread_count $flow_threads
foreach inst $stall_registers {
    $inst setPlacementStatus PLACED
}
