# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_flavours {L SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# outline
# Starting utilization counts cells and macros of the synthesized netlist over the core.
set core_utilization 0.596
set core_aspect 1.2
# The outline is frozen by giving core_width and core_height in microns; zero sizes it from the netlist.
# Release 2.0 sets it from the die goal of 16,000 um2: 49 rows of 2.16 um and 2,380 sites give a
# core of 128.52 um by 108.0 um (1.19:1, 13,880 um2) in a die of 137.16 um by 116.64 um,
# 15,998 um2. The synthesized netlist fills 59.6% of this core (floorplan log).
# Releases 1.0 to 1.5 had 142.668 um by 120.96 um, frozen at RTL freeze at 52%.
set core_width 128.52
set core_height 108.0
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
# The signal pins of release 2.0, frozen from its first layout that met both grades at global
# route; empty places them by the rules below.
set frozen_pins flow/pins_release_2_0.tcl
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
set port_clock_gates u_port_gate_*
set read_root_gate u_gate_read*

# placement
# Release 2.0's smaller core is filled to about 67% of the core less the macros after routing; a
# target density of 0.82 gave shorter wires and more setup slack at global route than 0.75.
set placement_density 0.82
set placement_threads 8
set flow_threads 4

# files
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/mud.v"}]
# The flow optimizes against the 1.25 GHz grade's functional constraints; both grades sign off its layout.
set func_sdc constraints/mud_func_1250.sdc
set report_dir $flow_dir/reports

# power grid
# M5 takes only widths of 0.024 um plus a multiple of 0.096 um.
# Pitches are those of one rail; the other rail's strap lies half a pitch further. Offsets count
# from the core's edge to the first strap's edge.
# Release 2.0 halves the M5 and M6 pitches of release 1.5 (10.8 um) to hold the drop of each
# rail at or below release 1.5's in the smaller core (the plan, Release 2.0: power grid). The M8
# straps, which sign-off's feeding over the M9 pins leaves without current, narrow to 0.8 um to
# stay centred between the denser M6 straps and clear of the M6 to M9 via stacks.
set strap_width_m5 0.216
set strap_pitch_m5 5.4
set strap_offset_m5 2.7
set strap_width_m6 0.576
set strap_pitch_m6 5.4
set strap_offset_m6 1.35
set macro_strap_pitch 2.16
set mesh_width_m8 0.8
set mesh_pitch_m8 10.8
set mesh_offset_m8 2.588
set mesh_width_m9 1.6
set mesh_pitch_m9 5.4
set mesh_offset_m9 2.7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# threshold voltage
# Synthesis maps to LVT alone. Only setup repair may choose SLVT, from placement on, and it changes
# only cells of paths that miss the setup margin, so SLVT stays on the failing cones.
# Design-rule, clock tree and hold repairs take LVT cells.
set slvt_cells {*_ASAP7_75t_SL}
# The router's own options that hold setup repair to the cells of failing paths come from its hook.
set setup_repair_options {}

# spare cells
# Groups of spare cells serve a later change that is wired in metal alone. A group stands in
# every tile of the core whose rows cover at least half of it, and a second one in each tile
# that holds registers of the units where late changes are likeliest. The last column and row of
# tiles take the remainder of the core.
set spare_prefix spare
set spare_tile 20.0
set spare_row_cover 0.5
set spare_units {u_output u_res_out u_sequencer u_stager u_prior_in u_ring u_update}
# A tile holds a unit's registers when global placement puts at least this many there, so that
# a few registers pulled away from their unit add no group.
set spare_unit_registers 16
# kind, master and count of a group's cells, LVT masters that the flow allows
set spare_mix {
    inv   INVx1_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  1
    nand3 NAND3x1_ASAP7_75t_L 1
    nor3  NOR3x1_ASAP7_75t_L  1
    and4  AND4x1_ASAP7_75t_L  1
    or4   OR4x1_ASAP7_75t_L   1
    ao21  AO21x1_ASAP7_75t_L  1
    aoi22 AOI22x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    buf   BUFx2_ASAP7_75t_L   1
    flop  SDFHx1_ASAP7_75t_L  1
}
set spare_tie_lo TIELOx1_ASAP7_75t_L
set spare_tie_hi TIEHIx1_ASAP7_75t_L
# sizing case: the groups within this reach of the named units' registers hold the gate sketch,
# repeated once for each field, or groups are added there until they do
set spare_sizing_units {u_output u_res_out}
set spare_sizing_reach 25.0
set spare_sizing_sketch flow/spare_clip_sketch.v
set spare_sizing_copies 4

# corners after placement
# Each corner reads the cells of its library. The register files have one view, read in both.
set corners {slow SS fast FF}

# clock tree
set clock_wire_layer M5
# The builder spends skew on timing up to this bound. At 40 ps the output unit's gated branch came
# out 50 ps early at SS against the register files' write clocks, 91 ps in all.
set clock_max_skew 25
# The builder aims below the specification's 60 ps, since sign-off measures the slew on extracted
# wires, where the fine-grained clock gates' leaves came out at 60.4 ps.
set clock_sink_slew 50
# Sink clusters stay small and their drivers strong, so that no leaf wire around a register file
# passes the slew limit on extracted wires.
set clock_cluster_diameter 20
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_free_buffer BUFx8_ASAP7_75t_L
# A register file clock pin farther than this from every register of its net gets a leaf buffer
# of its own, placed this far outside the macro's pin edge.
set register_file_leaf_reach 20.0
set register_file_buffer_offset 3.0
# A port gate's branch is delayed by buffers beside the gate to the mean arrival of the registers
# nearest its register file pin, to within this much at SS.
set register_file_branch_registers 64
set register_file_branch_tolerance 10
set register_file_branch_buffer BUFx2_ASAP7_75t_L

# timing repair
set setup_margin 20
set hold_margin 5
# The hold repair on the routed database keeps this much hold at every corner on the flow's own
# extraction. Sign-off read 1.8 ps less at FF with 8 ps here, so 10 ps leaves it at least 8 ps, for
# the 4 to 6 ps that flat timing across the chip takes from a block.
set eco_hold_margin 10
# Hold repair alone may use the delay cells, which the platform otherwise bars with the other
# fractional-drive cells. A delay cell replaces a chain of buffers on a scan link for less power.
set hold_delay_cells HB*xp67_ASAP7_75t_L

# routing
set route_threads 8
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# stream
set gds_empty_cells {fakeregfile_.*}

# A trial may override settings from a file of its own, in a flow folder of its own.
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
    source $::env(TRIAL_SETTINGS)
}

# the router's hook
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
