source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# inputs
foreach {variable what} {
    REGISTER_FILE_DEF layout
    REGISTER_FILE_SPEF parasitics
    REGISTER_FILE_SDC constraints
} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable names no file of $what"
    }
    if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
        fail "no $what: $::env($variable) is missing or empty"
    }
}
foreach variable {REGISTER_FILE_SAIF_DIR REGISTER_FILE_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable names no folder"
    }
}
set saif_dir $::env(REGISTER_FILE_SAIF_DIR)
set windows {full_load idle}
foreach window $windows {
    if {![file isfile $saif_dir/$window.saif] || [file size $saif_dir/$window.saif] == 0} {
        fail "no $window activity: $saif_dir/$window.saif is missing or empty"
    }
}
set out_dir $::env(REGISTER_FILE_DIR)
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

read_def $::env(REGISTER_FILE_DEF)
read_sdc $::env(REGISTER_FILE_SDC)
read_spef $::env(REGISTER_FILE_SPEF)

# register files
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
if {![llength $macros]} {
    fail "the layout has no register file"
}
set macros [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros]

set file [open $out_dir/libraries.txt w]
foreach master [lsort -unique [lmap macro $macros {get_property $macro ref_name}]] {
    puts $file "$master\t$lib_dir/$master.lib"
}
close $file

# periods in seconds
set unit_seconds [sta::time_ui_sta 1.0]
set file [open $out_dir/clocks.tsv w]
puts $file "clock\tperiod_s"
foreach clock [all_clocks] {
    puts $file "[get_name $clock]\t[expr {[get_property $clock period] * $unit_seconds}]"
}
close $file

# clock sources
# Each clock pin is followed back through buffers and inverters to the first cell that is
# neither, or to a port. A clock gate found there is followed once more to its own source.
proc clock_driver {pin} {
    set chain {}
    set inversions 0
    while 1 {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            return [list "" "" $chain $inversions]
        }
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} {
            return [list port:[get_full_name $port] "" $chain $inversions]
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return [list "" "" $chain $inversions]
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend chain [get_full_name $cell]
            if {[get_property $cell is_inverter]} {
                incr inversions
            }
            set pin [get_pins -of_objects $cell -filter "direction == input"]
            continue
        }
        return [list [get_full_name $cell] [get_property $cell ref_name] $chain $inversions]
    }
}

set file [open $out_dir/clock_sources.tsv w]
puts $file [join {instance pin net source master buffers inversions gate_source} "\t"]
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        lassign [clock_driver $pin] source master chain inversions
        set gate_source ""
        if {$source ne "" && ![string match port:* $source] && [get_property [get_cells $source] is_clock_gate]} {
            set gate_clock [get_pins -of_objects [get_cells $source] -filter "direction == input && is_clock == 1"]
            if {[llength $gate_clock] == 1} {
                set gate_source [lindex [clock_driver $gate_clock] 0]
            }
        }
        puts $file [join [list [get_full_name $macro] [get_property $pin lib_pin_name] \
            [get_full_name [get_nets -of_objects $pin]] $source $master [llength $chain] $inversions $gate_source] "\t"]
    }
}
close $file

# activity in the activity files
# The file's own values of each register-file pin are kept beside OpenSTA's. OpenSTA reads them
# all but keeps none on the outputs, which no register or input seeds.
proc saif_pins {path macros} {
    set names [dict create]
    foreach macro $macros {
        dict set names [string map {[ \\[ ] \\]} [get_full_name $macro]] [get_full_name $macro]
    }
    set scale ""
    set duration ""
    set found [dict create]
    set current ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {$current ne ""} {
            if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> pin low high unknown toggles]} {
                dict set found $current [string map {\\ ""} $pin] [list $toggles $high $unknown]
            } elseif {$line ne "(NET"} {
                set current ""
            }
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name] && [dict exists $names $name]} {
            set current [dict get $names $name]
        } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> number unit]} {
            set scale [expr {$number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
        } else {
            regexp {^\(DURATION (\d+)\)$} $line -> duration
        }
    }
    close $file
    if {$scale eq "" || $duration eq "" || $duration == 0} {
        fail "$path gives no timescale or duration"
    }
    set values [dict create]
    dict for {instance pins} $found {
        dict for {pin entry} $pins {
            lassign $entry toggles high unknown
            dict set values $instance $pin [list $toggles [expr {double($high) / $duration}] [expr {double($unknown) / $duration}]]
        }
    }
    return [list [expr {$duration * $scale}] $values]
}

# activity and power of each window
# Pin activity is OpenSTA's (get_property), instance totals report_power's, pin energy the Liberty's.
# Outputs carry their net's capacitance for the switching power that report_power leaves out.
set scene [sta::cmd_scene]
foreach window $windows {
    set saif $saif_dir/$window.saif
    lassign [saif_pins $saif $macros] seconds saif_values
    read_saif -scope mud_tb/dut $saif

    set file [open $out_dir/${window}_pins.tsv w]
    puts $file [join {instance master pin direction density_per_s duty origin saif_toggles saif_duty saif_unknown saif_s load_f} "\t"]
    foreach macro $macros {
        set name [get_full_name $macro]
        foreach pin [get_pins -of_objects $macro] {
            set pin_name [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            lassign [get_property $pin activity] density duty origin
            set saif_entry {"" "" ""}
            if {[dict exists $saif_values $name $pin_name]} {
                set saif_entry [dict get $saif_values $name $pin_name]
            }
            set load ""
            if {$direction eq "output"} {
                set load [[get_nets -of_objects $pin] capacitance $scene max]
            }
            puts $file [join [concat [list $name [get_property $macro ref_name] $pin_name $direction \
                $density $duty $origin] $saif_entry [list $seconds $load]] "\t"]
        }
    }
    close $file

    report_power -instances $macros -digits 6 > $out_dir/${window}_instances.txt
    report_activity_annotation -report_unannotated > $out_dir/${window}_annotation.txt
    puts "$window: [llength $macros] register files"
}
