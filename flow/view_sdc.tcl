source [file join [file dirname [info script]] settings.tcl]

set mode $::env(VIEW_MODE)
set lib_dir $platform/lib/NLDM
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views"}]

# every corner of sign-off
# The port delays count from the register nearest the mean clock arrival at every corner
# loaded, so all three are loaded to pick one register that serves each of them.
set view_corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $view_corners]
dict for {corner tag} $view_corners {
    foreach flavour $cell_flavours {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

read_db $flow_dir/final.odb
dict for {corner tag} $view_corners {
    read_spef -corner $corner $views_dir/mud_$corner.spef
}
set_thread_count $flow_threads

# constraints as signed off
set ::clock_tree_built 1
read_sdc constraints/mud_$mode.sdc
set_propagated_clock [all_clocks]

# resolved constraints
set view_sdc $views_dir/mud_$mode.sdc
write_sdc $view_sdc

# drivers by cell name
# The writer names the slow library of each input's driver, which stops a session that
# holds another corner alone, so the library name is taken out.
set handle [open $view_sdc]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle
