source flow/settings.tcl

# layers of the change
# The changed nets take the lowest layers that reach, so that the masks from V5 and M6 up are
# release 1.4's.
set eco_layers M2-M5
set eco_top_layer M5

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $flow_dir/eco_edit.def
set_thread_count $flow_threads

set block [ord::get_db_block]
set handle [open $flow_dir/eco_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# held wiring
# The router moves the wires of neighbouring nets, clock nets too, whatever their wire type. In
# this scratch design every net but the changed ones becomes special, with its shapes as special
# wiring, so the router sees them only as obstacles.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set items [odb::dbWireShapeItr]
        $items begin $wire
        while {[$items next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held $held nets as special wiring, $shapes shapes"
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "changed net $name is missing or special in the scratch design"
    }
}

# routing of the changed nets
file mkdir $report_dir
set_routing_layers -signal $eco_layers -clock $eco_layers
set_global_routing_layer_adjustment $eco_layers $routing_adjustment
set_thread_count $route_threads
global_route -verbose
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $eco_top_layer \
    -verbose 1
set_thread_count $flow_threads

write_def $flow_dir/eco_route.def
