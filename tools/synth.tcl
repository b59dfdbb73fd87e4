set out_dir $::env(SYNTH_OUT)
set lanes $::env(SYNTH_LANES)
set flavours $::env(SYNTH_FLAVOURS)
set rtl_files $argv
set platform $::env(SYNTH_PLATFORM_DIR)

set_thread_count 8

# slow corner, LVT first
# The register files come last in the list because the first library sets the units, and theirs are ns and pF.
read_liberty {*}$::env(SYNTH_LIBERTY)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef

# cells kept out of the netlist
# Plain flip-flops are DFFHQN only, whose SDFH twins replace them after the floorplan. DFFASRHQN serves the reset synchronizers alone, which the check below holds.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_reset_inputs {rst_n ring_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top mud -parameter LANES=$lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Nets that reach eight or more register or macro pins get their buffer trees here, so that the reports time them as built.
set_layout_estimate -figures {pin_trees 8}

# The ports, stager, sequencer, ring and results port run on the ungated clock, so their
# registers with an enable get fine-grained clock gates here. Behind the stall's root gates only the
# residual-file and estimate-file entries get gates, since each is written one cycle in nine or 72
# while the root gates open every cycle under load. The gate cell and the smallest set are one
# setting for all names, so the entries take the same cell as the ports.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -max_bits 36 {u_stager.* u_sequencer.* u_res_out.* u_prior_in.* u_ring.*
    g_lane*.u_lane.residual_file* u_update.estimate_file*}

synthesize -stages $out_dir/stages

# Only reset synchronizers may hold flip-flops with an asynchronous clear, because every other register gets a scan twin.
# Such a flip-flop is cleared from a reset port or from another synchronizer, and loads a constant or another flip-flop of its chain.
set cleared [lmap cell [all_registers -cells] {
    if {![string match DFFASRHQN* [get_property $cell ref_name]]} continue
    set cell
}]
set cleared_names [lmap cell $cleared { get_full_name $cell }]
set misplaced {}
foreach cell $cleared {
    set name [get_full_name $cell]
    set clear_sources [lmap pin [get_fanin -to [get_pins "$name/RESETN $name/SETN"] -startpoints_only] { lindex [split [get_full_name $pin] /] 0 }]
    set data_sources [lmap pin [get_fanin -to [get_pins $name/D] -startpoints_only] { lindex [split [get_full_name $pin] /] 0 }]
    foreach source $clear_sources {
        if {$source ni [list rst_n ring_rst_n {*}$cleared_names]} { lappend misplaced $name }
    }
    foreach source $data_sources {
        if {$source ni $cleared_names} { lappend misplaced $name }
    }
}
if {[llength $misplaced]} {
    puts "Error: flip-flops with an asynchronous clear that are no reset synchronizer: [lsort -unique $misplaced]"
    exit 1
}

write_netlist $out_dir/mud.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 2000 -format end > $out_dir/endpoints.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt

# cell mix
set total 0
set flip_flops 0
array set by_flavour {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} continue
    incr total
    incr by_flavour($flavour)
    if {[string match *DFF* $master]} { incr flip_flops }
}
set mix [open $out_dir/mix.txt w]
puts $mix "cells $total"
foreach flavour [lsort [array names by_flavour]] {
    puts $mix [format "%s %d %.1f%%" $flavour $by_flavour($flavour) [expr {100.0 * $by_flavour($flavour) / $total}]]
}
puts $mix "flip-flops $flip_flops"
close $mix
