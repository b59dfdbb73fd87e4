source [file join [file dirname [info script]] settings.tcl]

# One corner is loaded alone, since with several loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses above the block.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views"}]
set name [dict get {func mud func_1250 mud_1250 shift mud_shift} $mode]_$corner

# libraries of the corner
foreach flavour $cell_flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $flow_dir/final.odb
read_spef $views_dir/mud_$corner.spef
set_thread_count $flow_threads

# constraints without input drivers
# The mode's constraints are read with their set_driving_cell lines taken out, so that no
# arc of the model carries the driver of the clock port.
set handle [open constraints/mud_$mode.sdc]
set lines [split [read $handle] \n]
close $handle
set undriven_sdc $views_dir/$name.undriven.sdc
set handle [open $undriven_sdc w]
puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle

set ::clock_tree_built 1
read_sdc $undriven_sdc
file delete $undriven_sdc
set_propagated_clock [all_clocks]

# scan enable in the shift model
# The shift constraints hold scan_en at 1, which would leave it without arcs. It is freed so
# that the model carries its setup and hold at every scan flip-flop and clock gate, and the
# capture cycles between shifts are timed at the shift period as well.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# model
write_timing_model -library_name $name -cell_name mud $views_dir/$name.lib
