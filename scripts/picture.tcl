set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# cells, macros and pins, without the grid and wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
# units by their registers, since only registers keep the names of their modules
set unit_groups {
    0 {g_lane*0*.u_lane.* g_lane*1*.u_lane.*}
    1 {g_lane*2*.u_lane.* g_lane*3*.u_lane.*}
    2 {g_lane*4*.u_lane.* g_lane*5*.u_lane.*}
    3 {g_lane*6*.u_lane.* g_lane*7*.u_lane.*}
    4 {u_update.*}
    5 {u_sequencer.* u_gate_* u_port_gate_*}
    6 {u_stager.* u_prior_in.*}
    7 {u_output.* u_res_out.* u_ring.*}
}
foreach {group patterns} $unit_groups {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
}
gui::clear_selections

# spare cells, in the selection's colour
select -type Inst -name spare_*

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
