source flow/corners.tcl

read_db $flow_dir/eco_edit.odb
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $flow_dir/eco_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# splice
# The changed nets' wiring is taken from the scratch design's DEF and written into this database
# path by path, as read_def builds it, so every other net keeps its wiring exactly.
proc net_entries {path names} {
    set entries [dict create]
    set handle [open $path]
    set section ""
    set name ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^(NETS|SPECIALNETS) } $line -> section]} {
            continue
        }
        if {$section ne "NETS"} {
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s+- (\S+)} $line -> first]} {
            set name [expr {[lsearch -exact $names $first] >= 0 ? $first : ""}]
        }
        if {$name ne ""} {
            dict append entries $name "$line "
        }
    }
    close $handle
    return $entries
}

proc encode_routing {net text} {
    global block tech
    set words [regexp -all -inline {\S+} $text]
    set at [lsearch -exact $words ROUTED]
    if {$at < 0 || [lindex $words [expr {$at - 1}]] ne "+"} {
        error "[$net getName] has no routed wiring in the scratch design"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x ""
    set y ""
    set index [expr {$at + 1}]
    set layer_name [lindex $words $index]
    while {$index < [llength $words]} {
        set word [lindex $words $index]
        if {$index == $at + 1 || $word eq "NEW"} {
            if {$word eq "NEW"} {
                incr index
            }
            set layer [$tech findLayer [lindex $words $index]]
            if {$layer eq "NULL"} {
                error "[$net getName]: unknown layer [lindex $words $index]"
            }
            $encoder newPath $layer ROUTED
            incr index
        } elseif {$word eq "("} {
            set close [lsearch -start $index -exact $words ")"]
            set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
            if {[llength $values] != 2} {
                error "[$net getName]: point with extension or unknown form: $values"
            }
            lassign $values new_x new_y
            if {$new_x ne "*"} {
                set x $new_x
            }
            if {$new_y ne "*"} {
                set y $new_y
            }
            $encoder addPoint $x $y
            set index [expr {$close + 1}]
        } elseif {$word eq "RECT"} {
            lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] left bottom right top
            $encoder addRect $left $bottom $right $top
            set index [expr {$index + 7}]
        } elseif {$word eq ";" || $word eq "+"} {
            break
        } elseif {[set via [$tech findVia $word]] ne "NULL"} {
            $encoder addTechVia $via
            incr index
        } elseif {[set via [$block findVia $word]] ne "NULL"} {
            $encoder addVia $via
            incr index
        } else {
            error "[$net getName]: cannot read '$word' in its routing"
        }
    }
    $encoder end
}

set def_names [lmap net $changed {string map {[ \\[ ] \\]} $net}]
set routed [net_entries $flow_dir/eco_route.def $def_names]
if {[dict size $routed] != [llength $changed]} {
    error "the scratch design routed [dict size $routed] of [llength $changed] changed nets"
}
# A tie net whose every load the clip took keeps only its tie cell, and so has no wiring.
proc pin_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}
set spliced 0
set bare {}
foreach name $changed def_name $def_names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        error "$name still has wiring in the edited database"
    }
    if {[pin_count $net] < 2} {
        lappend bare $name
        continue
    }
    encode_routing $net [dict get $routed $def_name]
    incr spliced
}
puts "spliced the wiring of $spliced nets; [llength $bare] nets keep one pin and no wiring: [join $bare]"

# timing of the changed paths
# Setup and hold are read at both corners at every register that a changed net reaches. A miss
# stops the script, so that no database that misses is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco_routed

set endpoints {}
foreach name $changed {
    foreach end [get_fanout -from [get_nets $name] -endpoints_only] {
        if {[lsearch -exact $endpoints [get_full_name $end]] < 0} {
            lappend endpoints [get_full_name $end]
        }
    }
}
set handle [open $report_dir/eco_changed_paths.txt w]
puts $handle "worst slack in ps at the [llength $endpoints] endpoints that the changed nets reach"
set missed 0
foreach corner [dict keys $corners] {
    foreach {check delay} {setup max hold min} {
        set worst ""
        set where ""
        foreach end $endpoints {
            set path [find_timing_paths -path_delay $delay -scene $corner -to [get_pins $end]]
            if {$path eq ""} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where $end
            }
        }
        puts $handle [format "%-5s %-5s %8.1f  %s" $corner $check $worst $where]
        if {$worst < 0} {
            incr missed
        }
    }
}
close $handle
puts [exec cat $report_dir/eco_changed_paths.txt]
if {$missed > 0} {
    error "the changed paths miss timing in $missed checks; see $report_dir/eco_changed_paths.txt"
}

# checks
set antenna_violations [check_antennas -report_file $report_dir/antenna_final.txt]
puts "antenna violations after the ECO $antenna_violations"
set_thread_count $route_threads
drt::check_drc -output_file $report_dir/final_drc.rpt
set_thread_count $flow_threads

# places of the change
# The used spares and the bounding box of each changed net's wiring, in microns, for the DRC windows
# that must be drawn over them.
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set handle [open $report_dir/eco_changes.txt w]
set handle_spares [open $flow_dir/eco_spares.txt]
set used_names {}
while {[gets $handle_spares line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 5} {
        lappend used_names [lindex $line 3]
    }
}
close $handle_spares
foreach name $used_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        puts $handle [format "cell %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
# Each wire and via of a changed net is listed, so that the windows it crosses are exact.
foreach name $changed {
    if {[lsearch -exact $bare $name] >= 0} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "the changed net $name has no wiring"
    }
    set items [odb::dbWireShapeItr]
    $items begin $wire
    set boxes {}
    while {[$items next $shape]} {
        set box [format "%.3f %.3f %.3f %.3f" [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
            [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
        if {[lsearch -exact $boxes $box] < 0} {
            lappend boxes $box
            puts $handle "net $name $box"
        }
    }
}
close $handle

# results
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage final
