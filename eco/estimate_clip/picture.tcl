set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# the window around the change, from the ECO's list of places
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set changed {}
set handle [open $::env(PICTURE_CHANGES)]
while {[gets $handle line] >= 0} {
    lassign $line kind name left bottom right top
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
    if {[lsearch -exact $changed "$kind $name"] < 0} {
        lappend changed "$kind $name"
    }
}
close $handle
set margin 2.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# Only the cells' outlines stay besides the change, since other wires and the grid hide it.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/M1" visible false

# used spares in one colour, rerouted nets in another
foreach item $changed {
    lassign $item kind name
    if {$kind eq "cell"} {
        select -type Inst -name $name -highlight 0
    } else {
        select -type Net -name $name -highlight 1
    }
}
gui::clear_selections

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
