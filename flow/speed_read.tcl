source [file join [file dirname [info script]] settings.tcl]

# Times a routed layout at SS against a grade's functional constraints, with the parasitics that
# were extracted from it, and sorts every failing endpoint by unit and pipeline stage.
set spef $::env(SPEED_SPEF)
set sdc $::env(SPEED_SDC)
set report $::env(SPEED_REPORT)
set paths_report $::env(SPEED_PATHS)
set lib_dir $platform/lib/NLDM

# one corner a session, as signed off
foreach flavour $cell_flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $flow_dir/final.odb
set_thread_count $flow_threads

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The nine stages of the recurrence, by the registers that end them; the plan's stage table.
set recurrence {
    1 "lane copy" {g_lane*.u_lane.copy_i* g_lane*.u_lane.copy_q*}
    2 "product stage 1" {g_lane*.u_lane.product_ii* g_lane*.u_lane.product_iq* g_lane*.u_lane.product_qi* g_lane*.u_lane.product_qq*}
    3 "product stage 2" {g_lane*.u_lane.final_i* g_lane*.u_lane.final_q* g_lane*.u_lane.old_i* g_lane*.u_lane.old_q*}
    4 "residual file and lane output" {g_lane*.u_lane.residual_file* g_lane*.u_lane.residual_i* g_lane*.u_lane.residual_q*}
    5 "update input" {u_update.input_i* u_update.input_q*}
    6 "scale stage 1" {u_update.scale_low* u_update.scale_high* u_update.scale_negative*}
    7 "scale stage 2" {u_update.round_change* u_update.round_old*}
    8 "update result" {u_update.result_*}
    9 "broadcast register" {u_update.broadcast_i* u_update.broadcast_q*}
}

# unit of an endpoint: its lane or unit instance, a register file, or a port
proc endpoint_unit {name is_port} {
    if {$is_port} {
        return "ports"
    }
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.} $name]} {
        return "lanes"
    }
    if {[regexp {^(u_sram_[a-z0-9]+)} $name -> sram]} {
        return $sram
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return "top"
}

# register of an endpoint, with lane and bit numbers taken out
proc endpoint_register {name is_port} {
    if {$is_port} {
        regsub {\[[0-9]+\]$} $name {} base
        return "port $base"
    }
    set instance [lindex [split $name /] 0]
    regsub {\$.*$} $instance {} instance
    regsub -all {\[[0-9]+\]} $instance {} base
    return $base
}

proc recurrence_stage {name} {
    global recurrence
    foreach {number work patterns} $recurrence {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $number $work]
            }
        }
    }
    return {}
}

# every failing setup endpoint, with its worst path
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
if {![llength $failing]} {
    puts "no failing endpoint"
}
set groups [dict create]
set starts [dict create]
foreach path $failing {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set is_port [expr {[get_property $pin is_port] ? 1 : 0}]
    set slack [get_property $path slack]
    set unit [endpoint_unit $name $is_port]
    set stage [recurrence_stage [lindex [split $name /] 0]]
    if {[llength $stage]} {
        set key [list $unit "recurrence stage [lindex $stage 0]: [lindex $stage 1]"]
    } else {
        set key [list $unit "outside the recurrence: [endpoint_register $name $is_port]"]
    }
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 1e9 0.0 {} {}]
    }
    lassign [dict get $groups $key] count worst total worst_pin worst_start
    incr count
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $name
        set worst_start [get_full_name [get_property $path startpoint]]
    }
    dict set groups $key [list $count $worst $total $worst_pin $worst_start]

    # the same endpoints by the register or port that starts their worst path
    set start_pin [get_property $path startpoint]
    set start_name [get_full_name $start_pin]
    set start_key [list {*}$key [endpoint_register $start_name [get_property $start_pin is_port]]]
    if {![dict exists $starts $start_key]} {
        dict set starts $start_key [list 0 1e9]
    }
    lassign [dict get $starts $start_key] start_count start_worst
    dict set starts $start_key [list [incr start_count] [expr {min($start_worst, $slack)}]]
}

# table, worst group first
set rows {}
dict for {key value} $groups {
    lappend rows [list {*}$key {*}$value]
}
set rows [lsort -real -index 3 $rows]

set handle [open $report w]
puts $handle "failing setup endpoints at SS of $flow_dir/final.odb under [file tail $sdc], parasitics [file tail $spef]"
puts $handle [format "worst slack %.1f ps, total negative slack %.1f ps, failing endpoints %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $failing]]
puts $handle ""
puts $handle [format "%-14s %-58s %6s %9s %11s" unit stage count "worst ps" "TNS ps"]
foreach row $rows {
    lassign $row unit stage count worst total
    puts $handle [format "%-14s %-58s %6d %9.1f %11.1f" $unit $stage $count $worst $total]
}
puts $handle ""
puts $handle "worst setup slack of each stage of the recurrence"
puts $handle [format "%-5s %-30s %9s %9s" stage work registers "worst ps"]
foreach {number work patterns} $recurrence {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $pattern/D]
    }
    if {![llength $pins]} {
        puts "Error: no register of stage $number matches $patterns"
        exit 1
    }
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    puts $handle [format "%-5s %-30s %9d %9.1f" $number $work [llength $pins] $worst]
}
puts $handle ""
puts $handle "each group by the start of its endpoints' worst paths"
puts $handle [format "%-14s %-58s %-40s %6s %9s" unit stage start count "worst ps"]
set start_rows {}
dict for {key value} $starts {
    lappend start_rows [list {*}$key {*}$value]
}
foreach row [lsort -real -index 4 $start_rows] {
    lassign $row unit stage start count worst
    puts $handle [format "%-14s %-58s %-40s %6d %9.1f" $unit $stage $start $count $worst]
}
puts $handle ""
puts $handle "worst path of each group: endpoint <- startpoint"
foreach row $rows {
    lassign $row unit stage count worst total pin start
    puts $handle [format "%-14s %9.1f  %s <- %s" $unit $worst $pin $start]
}
close $handle

# the worst path of each group in full
set handle [open $paths_report w]
close $handle
foreach row $rows {
    lassign $row unit stage count worst total pin start
    set handle [open $paths_report a]
    puts $handle "==== $unit, $stage"
    close $handle
    set endpoint [expr {$unit eq "ports" ? [get_ports $pin] : [get_pins $pin]}]
    report_checks -path_delay max -to $endpoint -fields {fanout cap slew} -digits 1 >> $paths_report
}
puts [exec cat $report]
