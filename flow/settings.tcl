# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_flavours {L SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# outline
# Starting utilization counts cells and macros of the synthesized netlist over the core.
set core_utilization 0.52
set core_aspect 1.2
# The outline is frozen by giving core_width and core_height in microns; zero sizes it from the netlist.
# Frozen at RTL freeze from the netlist of the RTL of 8d088d4, at 52% and 1.18:1.
set core_width 142.668
set core_height 120.96
# The core's height is a multiple of 2.16 um, the common step of rows (0.27) and M4 tracks
# (0.048), so that macros flush with either edge have their pins on track.
set core_step 2.16
set site_width 0.054
set die_margin 4.32

# macros
# name, instance pattern, master, place, orientation
set macros {
    gram0 *u_sram_gram0* fakeregfile_128x64 north_west MY
    gram1 *u_sram_gram1* fakeregfile_128x64 south_west MY
    gram2 *u_sram_gram2* fakeregfile_128x64 north_east R0
    gram3 *u_sram_gram3* fakeregfile_128x64 south_east R0
    mf    *u_sram_mf*    fakeregfile_128x64 west_middle MY
    prior *u_sram_prior* fakeregfile_64x64  north_middle MY
    res   *u_sram_res*   fakeregfile_64x64  east_middle MY
}
set macro_channel_min 14.0
set stager_channel 16.2
set results_channel 16.2
set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25

# pins
# The signal pins of release 1.0, frozen for later releases; empty places them by the rules below.
set frozen_pins flow/pins_release_1_0.tcl
set pin_sides {
    west {gram_*}
    north {prior_*}
    east {res_*}
    south {clk rst_n ring_* scan_*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Pins keep this far from the corner macros, so that their wires reach the logic between them.
set pin_macro_clearance 2.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M6 M8 M9}

# scan
set scan_chains_clk 8
set scan_chains_ring 1
set reset_synchronizers u_reset_*
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# clock gates
set root_clock_gates u_gate_*

# placement
set placement_density 0.65
set placement_threads 8
set flow_threads 4

# files
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/mud.v"}]
set func_sdc constraints/mud_func.sdc
set report_dir $flow_dir/reports

# power grid
# M5 takes only widths of 0.024 um plus a multiple of 0.096 um.
set strap_width_m5 0.216
set strap_pitch_m5 10.8
set strap_width_m6 0.576
set strap_pitch_m6 10.8
set macro_strap_pitch 2.16
set mesh_width 1.6
set mesh_pitch_m8 10.8
set mesh_pitch_m9 5.4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# corners after placement
# Each corner reads the cells of its library. The register files have one view, read in both.
set corners {slow SS fast FF}

# clock tree
set clock_wire_layer M5
set clock_max_skew 40
# The builder aims below the specification's 60 ps, since sign-off measures the slew on extracted
# wires, where the fine-grained clock gates' leaves came out at 60.4 ps.
set clock_sink_slew 50
# Sink clusters stay small and their drivers strong, so that no leaf wire around a register file
# passes the slew limit on extracted wires.
set clock_cluster_diameter 20
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_free_buffer BUFx8_ASAP7_75t_L

# timing repair
set setup_margin 10
set hold_margin 5
# The hold repair on the routed database keeps this much hold at every corner, for the few
# picoseconds that timing across the chip's hierarchy takes from a block.
set eco_hold_margin 8
# Hold repair alone may use the delay cells, which the platform otherwise bars with the other
# fractional-drive cells. A delay cell replaces a chain of buffers on a scan link for less power.
set hold_delay_cells HB*xp67_ASAP7_75t_*

# routing
set route_threads 8
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# stream
set gds_empty_cells {fakeregfile_.*}
