source [file join [file dirname [info script]] settings.tcl]

set spef $::env(ECO_SPEF)
set sdc $::env(ECO_SDC)
set tag $::env(ECO_CORNER)
set report $::env(ECO_TIMING_REPORT)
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

# constraints as signed off
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC asks for arrivals before set_load, and the timer keeps each net's reduced model from
# then on, so the parasitics are read again to reach the loads.
read_spef $spef

# half-word registers and result word bits
proc registers {pattern count} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != $count} {
        error "[llength $cells] registers match $pattern, not $count"
    }
    return $cells
}
set half_registers [concat [registers "u_output.half_i\[*" 12] [registers "u_output.half_q\[*" 12]]

proc word_pin {bit} {
    set cell [registers "u_output.write_word\[$bit\]*" 1]
    return [get_pins [get_full_name $cell]/D]
}

proc path_cells {path} {
    set cells 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
        }
    }
    return $cells
}

# worst path of each bit from the half-word registers
set fields {I {0 1 2 3 4 5 6 7 8 9 10 11} Q {12 13 14 15 16 17 18 19 20 21 22 23}}
set rows {}
foreach {field bits} $fields {
    foreach bit $bits {
        set row [list $field $bit]
        foreach side {max min} {
            set path [find_timing_paths -path_delay $side -from $half_registers -to [word_pin $bit]]
            if {$path eq ""} {
                error "no $side path from the half-word registers to write_word\[$bit\]"
            }
            set start [get_cells -of_objects [get_property $path startpoint]]
            lappend row [expr {[get_property $path slack]}] [get_full_name $start] [path_cells $path]
        }
        foreach side {max min} {
            lappend row [expr {[get_property [find_timing_paths -path_delay $side -to [word_pin $bit]] slack]}]
        }
        lappend rows $row
    }
}

set handle [open $report w]
puts $handle "$tag, [file tail $sdc] ([format %.0f [get_property [get_clocks clk] period]] ps), $flow_dir/final.odb, parasitics $spef"
puts $handle "paths from u_output.half_i\[11:0\] and half_q\[11:0\] to the D pins of u_output.write_word\[23:0\], slack in ps"
puts $handle ""
puts $handle [format "%-7s %8s %4s %-30s %8s %4s %-30s" "" setup bit startpoint hold bit startpoint]
foreach {field bits} $fields {
    set field_rows [lsearch -all -inline -index 0 $rows $field]
    lassign [lindex [lsort -real -index 2 $field_rows] 0] - setup_bit setup setup_start
    set hold_row [lindex [lsort -real -index 5 $field_rows] 0]
    lassign $hold_row - hold_bit - - - hold hold_start
    puts $handle [format "%-7s %8.1f %4s %-30s %8.1f %4s %-30s" "field $field" $setup $setup_bit \
        $setup_start $hold $hold_bit $hold_start]
}
foreach bit {0 12} {
    lassign [lsearch -inline -index 1 $rows $bit] - - setup setup_start - hold hold_start
    puts $handle [format "%-7s %8.1f %4s %-30s %8.1f %4s %-30s" "bit $bit" $setup $bit $setup_start \
        $hold $bit $hold_start]
}

puts $handle ""
puts $handle "each bit, and the worst setup and hold at its D pin from any startpoint"
puts $handle [format "%-5s %4s %8s %5s %-30s %8s %5s %-30s %8s %8s" field bit setup cells startpoint hold cells startpoint \
    "any, setup" hold]
foreach row $rows {
    lassign $row field bit setup setup_start setup_cells hold hold_start hold_cells any_setup any_hold
    puts $handle [format "%-5s %4s %8.1f %5d %-30s %8.1f %5d %-30s %8.1f %8.1f" $field $bit $setup $setup_cells \
        $setup_start $hold $hold_cells $hold_start $any_setup $any_hold]
}
puts $handle ""
close $handle

# the bits that the clip drives
foreach bit {0 12} {
    foreach side {max min} {
        report_checks -path_delay $side -from $half_registers -to [word_pin $bit] -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1 >> $report
    }
}
