source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# inputs
foreach {variable what} {
    BREAKDOWN_DEF layout
    BREAKDOWN_SPEF parasitics
    BREAKDOWN_SDC constraints
    BREAKDOWN_FULL_LOAD_SAIF "full-load activity"
    BREAKDOWN_IDLE_SAIF "idle activity"
} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable names no file of $what"
    }
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        fail "no $what: $::env($variable) is missing or empty"
    }
}
if {![info exists ::env(BREAKDOWN_DIR)] || $::env(BREAKDOWN_DIR) eq ""} {
    fail "BREAKDOWN_DIR names no output folder"
}
set out_dir $::env(BREAKDOWN_DIR)
file mkdir $out_dir

# libraries at the typical corner, as the power check reads them
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

foreach flavour $cell_flavours {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_def $::env(BREAKDOWN_DEF)
read_sdc $::env(BREAKDOWN_SDC)
read_spef $::env(BREAKDOWN_SPEF)

set scene [sta::cmd_scene]

# cells by master
# Each master is a macro (a block in its LEF), a register (a cell with a register clock pin), a
# cell of the library or a physical cell without timing (taps and fillers).
set db [ord::get_db]
set kinds [dict create]
set clock_pins [dict create]
proc master_kind {master} {
    global db kinds clock_pins
    if {[dict exists $kinds $master]} {
        return [dict get $kinds $master]
    }
    set lib_cell [get_lib_cells -quiet */$master]
    set db_master [$db findMaster $master]
    if {$lib_cell eq ""} {
        set kind physical
    } elseif {$db_master ne "NULL" && [$db_master getType] eq "BLOCK"} {
        set kind macro
    } else {
        set kind cell
        foreach lib_pin [get_lib_pins -of_objects [lindex $lib_cell 0]] {
            if {[get_property $lib_pin is_register_clock]} {
                set kind register
                dict set clock_pins $master [get_property $lib_pin name]
            }
        }
    }
    dict set kinds $master $kind
    return $kind
}

set instances {}
set registers {}
set physical 0
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    set kind [master_kind $master]
    if {$kind eq "physical"} {
        incr physical
        continue
    }
    lappend instances [list $instance [get_full_name $instance] $master $kind]
    if {$kind eq "register"} {
        lappend registers $instance
    }
}
puts "[llength $instances] cells with timing models, [llength $registers] registers, $physical physical cells"
if {![llength $registers]} {
    fail "the layout has no register"
}

# connections and clocks
# Each net is written with its drivers and loads, ports as port:NAME.
set block [ord::get_db_block]
set connections [open $out_dir/connections.tsv w]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $pin
        } else {
            lappend loads $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers port:[$bterm getName]
        } else {
            lappend loads port:[$bterm getName]
        }
    }
    puts $connections "[$net getName]\t[join $drivers " "]\t[join $loads " "]"
}
close $connections

set clocks [open $out_dir/clocks.tsv w]
foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
    puts $clocks "[get_name $clock]\t[get_property $clock period]\t[join $sources " "]"
}
close $clocks

set masters [open $out_dir/register_clock_pins.tsv w]
dict for {master pin} $clock_pins {
    puts $masters "$master\t$pin"
}
close $masters

# parasitics
# Drivers without loads have no wires, so the parasitics leave them out. The post-processor holds
# every other driver to the list.
report_parasitic_annotation -report_unannotated > $out_dir/parasitics.txt
set text [read [set file [open $out_dir/parasitics.txt]]]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
    fail "cannot read the parasitic annotation in $out_dir/parasitics.txt"
}
if {$partial_drivers > 0} {
    fail "$partial_drivers drivers have parasitics for only some of their loads in $::env(BREAKDOWN_SPEF)\
        (listed in $out_dir/parasitics.txt)"
}

proc design_totals {} {
    global scene
    set values [sta::design_power $scene]
    set rows {}
    foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
        lappend rows [concat $group [lrange $values $index [expr {$index + 3}]]]
    }
    return $rows
}

proc write_rows {path header rows} {
    set file [open $path w]
    puts $file [join $header "\t"]
    foreach row $rows {
        puts $file [join $row "\t"]
    }
    close $file
}

# Register clock pins take their internal power alone in a second pass, in which every other pin
# of every register has its activity set to zero and keeps its duty, so that the clock pin's
# state-dependent energy is the same in both passes.
foreach window {full_load idle} saif [list $::env(BREAKDOWN_FULL_LOAD_SAIF) $::env(BREAKDOWN_IDLE_SAIF)] {
    read_saif -scope mud_tb/dut $saif
    report_power -digits 5 > $out_dir/${window}_power.txt
    report_activity_annotation >> $out_dir/${window}_power.txt

    set text [read [set file [open $out_dir/${window}_power.txt]]]
    close $file
    if {![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
        fail "$out_dir/${window}_power.txt has no activity annotation"
    }
    if {$unannotated > 0} {
        report_activity_annotation -report_unannotated > $out_dir/${window}_unannotated.txt
        fail "$unannotated pins have no activity in $saif (listed in $out_dir/${window}_unannotated.txt)"
    }
    if {[regexp -line {^(input|user|vcd)\s+(\d+)$} $text -> origin count]} {
        fail "$count pins of the $window window take their activity from $origin, not from $saif"
    }

    set rows {}
    set first_pass [dict create]
    foreach entry $instances {
        lassign $entry instance name master kind
        set power [lrange [sta::instance_power $instance $scene] 0 2]
        dict set first_pass $name $power
        lappend rows [concat [list $name $master $kind] $power]
    }
    set first_totals [design_totals]

    # Every duty is read before the first is set, because a new activity makes the next read
    # propagate all activities again.
    set zeroed {}
    foreach register $registers {
        set clock_pin [dict get $clock_pins [get_property $register ref_name]]
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin lib_pin_name] ne $clock_pin} {
                lappend zeroed [list $pin [lindex [get_property $pin activity] 1]]
            }
        }
    }
    foreach entry $zeroed {
        lassign $entry pin duty
        set_power_activity -pins $pin -density 0.0 -duty $duty
    }

    # Only the registers may change in the second pass.
    set clock_internal [dict create]
    set changed {}
    foreach entry $instances {
        lassign $entry instance name master kind
        set power [lrange [sta::instance_power $instance $scene] 0 2]
        if {$kind eq "register"} {
            dict set clock_internal $name [lindex $power 0]
            continue
        }
        foreach after $power before [dict get $first_pass $name] {
            if {abs($after - $before) > 1e-6 * abs($before) + 1e-15} {
                lappend changed $name
                break
            }
        }
    }
    if {[llength $changed]} {
        fail "the second pass of the $window window changed the power of [llength $changed] cells other than\
            registers, e.g. [lrange $changed 0 2]"
    }

    # The next window's activity must annotate these pins again by itself.
    foreach entry $zeroed {
        unset_power_activity -pins [lindex $entry 0]
    }

    set table {}
    foreach row $rows {
        set name [lindex $row 0]
        lappend row [expr {[dict exists $clock_internal $name] ? [dict get $clock_internal $name] : ""}]
        lappend table $row
    }
    write_rows $out_dir/${window}_instances.tsv \
        {instance master kind internal_w switching_w leakage_w clock_pin_internal_w} $table
    write_rows $out_dir/${window}_design.tsv {group internal_w switching_w leakage_w total_w} $first_totals
    puts "$window: [llength $table] cells, total [format %.5e [lindex $first_totals 0 4]] W"
}
