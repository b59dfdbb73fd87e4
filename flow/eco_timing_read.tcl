source [file join [file dirname [info script]] settings.tcl]

set spef $::env(ECO_SPEF)
set report $::env(ECO_TIMING_REPORT)
set tag [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "SS"}]
set what_if [expr {[info exists ::env(ECO_WHAT_IF)] ? $::env(ECO_WHAT_IF) : 1}]
set lib_dir $platform/lib/NLDM

# one corner a session, as signed off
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
set_thread_count $flow_threads

set ::clock_tree_built 1
read_spef $spef
read_sdc constraints/mud_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# the result word's variance bits
set block [ord::get_db_block]
proc variance_flop {bit} {
    set insts [get_cells -quiet "u_output.write_word\[$bit\]*"]
    if {[llength $insts] != 1} {
        error "no single register for write_word\[$bit\]"
    }
    return [get_full_name $insts]
}

proc path_depth {path} {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr cells
        }
    }
    return $cells
}

set handle [open $report w]
puts $handle "setup and hold at $tag into write_word\[31:24\] of $flow_dir/final.odb, parasitics [file tail $spef]"
puts $handle [format "%-6s %10s %6s %10s  %s" bit setup_ps cells hold_ps "setup startpoint"]
set worst {}
foreach bit {24 25 26 27 28 29 30 31} {
    set flop [variance_flop $bit]
    set path [find_timing_paths -path_delay max -to [get_pins $flop/D]]
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set depth [path_depth $path]
    set early [find_timing_paths -path_delay min -to [get_pins $flop/D]]
    puts $handle [format "%-6s %10.1f %6d %10.1f  %s" $bit $slack $depth [get_property $early slack] $start]
    dict set worst $bit $slack
}
close $handle

report_checks -path_delay max -to [get_pins [variance_flop 24]/D] -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -to [get_pins [variance_flop 24]/D] -fields {fanout cap slew} -digits 1 >> $report
if {$what_if} {
    # the floor term, with no wire on its nets
    # D24 becomes D24 | ~(D25 | ... | D31 | ~half_valid). The term is built in this session only, to
    # read the depth and delay that it adds before the layout is edited.
    set enable_flop [get_cells -quiet "u_output.half_valid*"]
    if {[llength $enable_flop] != 1} {
        error "no single register for half_valid"
    }
    set held_low_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $enable_flop]/QN]]]
    set data_nets {}
    foreach bit {25 26 27 28 29 30 31} {
        lappend data_nets [get_full_name [get_nets -of_objects [get_pins [variance_flop $bit]/D]]]
    }
    set old_net [get_full_name [get_nets -of_objects [get_pins [variance_flop 24]/D]]]

    make_instance floor_low OR4x1_ASAP7_75t_L
    make_instance floor_high OR4x1_ASAP7_75t_L
    make_instance floor_nor NOR2x1_ASAP7_75t_L
    make_instance floor_or OR2x2_ASAP7_75t_L
    foreach net {floor_low_n floor_high_n floor_term_n floor_n} {
        make_net $net
    }
    foreach pin {A B C D} net [lrange $data_nets 0 3] {
        connect_pin $net floor_low/$pin
    }
    foreach pin {A B C D} net [list {*}[lrange $data_nets 4 6] $held_low_net] {
        connect_pin $net floor_high/$pin
    }
    connect_pin floor_low_n floor_low/Y
    connect_pin floor_high_n floor_high/Y
    connect_pin floor_low_n floor_nor/A
    connect_pin floor_high_n floor_nor/B
    connect_pin floor_term_n floor_nor/Y
    connect_pin floor_term_n floor_or/A
    connect_pin $old_net floor_or/B
    disconnect_pin $old_net [variance_flop 24]/D
    connect_pin floor_n [variance_flop 24]/D
    connect_pin floor_n floor_or/Y

    set handle [open $report a]
    puts $handle "\nwith the term, no wire on its four nets"
    puts $handle [format "%-6s %10s %6s %10s" bit slack_ps cells change_ps]
    foreach bit {24 25 26 27 28 29 30 31} {
        set flop [variance_flop $bit]
        set path [find_timing_paths -path_delay max -to [get_pins $flop/D]]
        set slack [expr {[get_property $path slack]}]
        puts $handle [format "%-6s %10.1f %6d %10.1f" $bit $slack [path_depth $path] [expr {$slack - [dict get $worst $bit]}]]
    }
    close $handle
    report_checks -path_delay max -to [get_pins [variance_flop 24]/D] -fields {fanout cap slew} -digits 1 >> $report
}
