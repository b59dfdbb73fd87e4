source [file join [file dirname [info script]] load.tcl]

read_verilog $netlist
link_design mud
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_width > 0} {
    set width $core_width
    set height $core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set height [expr {$core_step * round(sqrt($core_area / $core_aspect) / $core_step)}]
    set width [expr {$site_width * round($core_area / $height / $site_width)}]
}
set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $width}]
set core_uy [expr {$core_ly + $height}]
puts [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $die_margin}] [expr {$core_uy + $die_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# macros
# Each macro is found by master and instance name. place_macro puts its M4 pins on track,
# so a macro that should be flush may sit up to one track pitch inside its edge.
set core_mid_x [expr {($core_lx + $core_ux) / 2.0}]
set core_mid_y [expr {($core_ly + $core_uy) / 2.0}]
set core_box [$block getCoreArea]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set pin_gap [expr {round(0.004 * $dbu)}]
foreach {name pattern master_name place orientation} $macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "Error: macro $name matches [llength $found] instances of $master_name named $pattern"
        exit 1
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set w [expr {double([$master getWidth]) / $dbu}]
    set h [expr {double([$master getHeight]) / $dbu}]
    switch $place {
        north_west { set x $core_lx; set y [expr {$core_uy - $h}] }
        south_west { set x $core_lx; set y $core_ly }
        north_east { set x [expr {$core_ux - $w}]; set y [expr {$core_uy - $h}] }
        south_east { set x [expr {$core_ux - $w}]; set y $core_ly }
        west_middle { set x [expr {$core_lx + $stager_channel}]; set y [expr {$core_mid_y - $h / 2}] }
        north_middle { set x [expr {$core_mid_x - $w / 2}]; set y [expr {$core_uy - $h}] }
        east_middle { set x [expr {$core_ux - $results_channel - $w}]; set y [expr {$core_mid_y - $h / 2}] }
    }
    # snap down in y so that the macro stays inside the core
    set m4_pitch 0.048
    set y [expr {$m4_pitch * floor(($y + 1e-6) / $m4_pitch)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    # A register file's pins are 24 nm stubs at its edge, and its M4 supply bars start 48 nm
    # inside. A via onto a pin from an M5 track over the pin reaches the bars, so the router can
    # enter the pins only from a track just outside the edge. Each file moves along x, away
    # from its pin edge and by less than one M5 pitch, to have an M5 track 4 nm outside it.
    set box [$inst getBBox]
    set pin_box [[$inst findITerm rclk] getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set track [lindex [lmap t $m5_tracks { expr {$t <= [$box xMin] - $pin_gap ? $t : [continue]} }] end]
        set shift [expr {$track + $pin_gap - [$box xMin]}]
    } else {
        set track [lindex [lmap t $m5_tracks { expr {$t >= [$box xMax] + $pin_gap ? $t : [continue]} }] 0]
        set shift [expr {$track - $pin_gap - [$box xMax]}]
    }
    if {[$box xMin] + $shift < [$core_box xMin] || [$box xMax] + $shift > [$core_box xMax]} {
        puts "Error: macro $name would leave the core to bring its pins beside an M5 track"
        exit 1
    }
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$location_x + $shift}] $location_y
    $inst setPlacementStatus FIRM
    set macro_box($name) [$inst getBBox]
    puts [format "macro %s at %.3f %.3f um, moved %.3f um in x for its pins" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double($shift) / $dbu}]]
}

# rows, taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

set_routing_layers -signal $signal_layers -clock $clock_layers

# pins
proc micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set west_low [expr {[micron [$macro_box(gram1) yMax]] + $pin_macro_clearance}]
set west_high [expr {[micron [$macro_box(gram0) yMin]] - $pin_macro_clearance}]
set east_low [expr {[micron [$macro_box(gram3) yMax]] + $pin_macro_clearance}]
set east_high [expr {[micron [$macro_box(gram2) yMin]] - $pin_macro_clearance}]
set north_low [expr {[micron [$macro_box(gram0) xMax]] + $pin_macro_clearance}]
set north_high [expr {[micron [$macro_box(gram2) xMin]] - $pin_macro_clearance}]
set south_low [expr {[micron [$macro_box(gram1) xMax]] + $pin_macro_clearance}]
set south_high [expr {[micron [$macro_box(gram3) xMin]] - $pin_macro_clearance}]
set regions [dict create \
    west "left:$west_low-$west_high" \
    east "right:$east_low-$east_high" \
    north "top:$north_low-$north_high" \
    south "bottom:$south_low-$south_high"]

if {$frozen_pins ne ""} {
    # Every signal pin stands where the frozen release put it, so that the chip keeps the block's abstract.
    source $frozen_pins
} else {
    foreach {side patterns} $pin_sides {
        set names {}
        foreach pattern $patterns {
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend names [$bterm getName]
                }
            }
        }
        set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    }

    # The compute clock enters at the middle of the south edge, below the root clock gates, on
    # the M5 track nearest the core's middle and with its whole length inside the die.
    set clock_pin_length 0.4
    set clock_centre [expr {$core_mid_x * $dbu}]
    set clock_track [lindex $m5_tracks 0]
    foreach track $m5_tracks {
        if {abs($track - $clock_centre) < abs($clock_track - $clock_centre)} {
            set clock_track $track
        }
    }
    place_pin -pin_name clk -layer $pin_layer_vertical \
        -location [list [expr {double($clock_track) / $dbu}] [expr {$clock_pin_length / 2}]] \
        -pin_size [list 0.024 $clock_pin_length]

    # The priors pins keep clear of the priors SRAM below them.
    set prior_low [expr {[micron [$macro_box(prior) xMin]] - $pin_macro_clearance}]
    set prior_high [expr {[micron [$macro_box(prior) xMax]] + $pin_macro_clearance}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -exclude top:$prior_low-$prior_high
}

file mkdir $flow_dir
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
