source flow/corners.tcl

# inputs
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow/final.odb"}]
set form_dir [expr {[info exists ::env(ECO_FORMS)] ? $::env(ECO_FORMS) : $flow_dir}]
set window_map [expr {[info exists ::env(ECO_WINDOW_MAP)] ? $::env(ECO_WINDOW_MAP) : "eco/estimate_clip/drc_window_map_1_4.txt"}]
read_db $start_db

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc one_inst {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "[llength $cells] cells match $pattern, one expected"
    }
    return [[ord::get_db_block] findInst [get_full_name $cells]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# the fields
# Each field's half-word register keeps only QN, and its bit 0 reaches the write register's
# enable multiplexer either on that QN net or through an inverter. The clip replaces that one
# connection and taps the QN nets of all twelve bits.
set fields {
    i half_i 0
    q half_q 12
}
set taps [dict create]
foreach {field register word_bit} $fields {
    set qn {}
    set sites {}
    for {set bit 0} {$bit < 12} {incr bit} {
        set flop [one_inst "u_output.$register\[$bit\]*"]
        lappend qn [pin_net $flop QN]
        lappend sites [$flop getLocation]
    }
    set word_flop [one_inst "u_output.write_word\[$word_bit\]*"]
    set mux_net [pin_net $word_flop D]
    set mux [[$mux_net getFirstOutput] getInst]
    set n0 [lindex $qn 0]
    set pins {}
    set polarity ""
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$net eq $n0} {
            set this complement
        } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "INVx1_ASAP7_75t_L"
                  && [[[$driver getInst] findITerm A] getNet] eq $n0} {
            set this true
        } else {
            continue
        }
        if {$polarity ne "" && $polarity ne $this} {
            error "[$mux getName] reads bit 0 of $register in both polarities"
        }
        set polarity $this
        lappend pins $iterm
    }
    if {$pins eq {}} {
        error "[$mux getName] ([[$mux getMaster] getName]) reads no bit 0 of $register"
    }
    lappend sites [$mux getLocation]
    dict set taps $field [dict create register $register qn $qn mux $mux pins $pins polarity $polarity \
        old_net [[lindex $pins 0] getNet] sites $sites]
    puts "field $field: $register QN nets [join [lmap net $qn {$net getName}]]"
    puts "field $field: [$mux getName] ([[$mux getMaster] getName]) pins\
        [join [lmap iterm $pins {[$iterm getMTerm] getName}] { }] read bit 0 on [[[lindex $pins 0] getNet] getName], $polarity polarity"
}

# forms
# clip_form.py has evaluated each form over all values before this stage runs.
proc read_form {path} {
    set gates {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set words [split [string trim $line]]
        set pins [dict create]
        foreach pair [lrange $words 2 end] {
            lassign [split $pair =] pin net
            dict set pins $pin $net
        }
        lappend gates [list [lindex $words 0] [lindex $words 1] $pins]
    }
    close $handle
    if {$gates eq {}} {
        error "$path holds no gate"
    }
    return $gates
}

# undrawn DRC windows
# Groups with a cell in a window that no seed of release 1.4's window map draws are skipped, so
# that every changed wire can be drawn.
proc undrawn_windows {path} {
    global dbu
    set handle [open $path]
    set drawn [dict create]
    set columns 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^# die (\d+) columns x (\d+) rows, ([0-9.]+) x ([0-9.]+) um} $line -> columns rows width height]} {
            continue
        }
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\S+ (\d+),(\d+) } $line -> column row]} {
            error "$path: cannot read '$line'"
        }
        dict set drawn "$column,$row" 1
    }
    close $handle
    if {$columns == 0} {
        error "$path gives no die grid"
    }
    set undrawn {}
    set w [expr {$width / $columns * $dbu}]
    set h [expr {$height / $rows * $dbu}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {![dict exists $drawn "$column,$row"]} {
                lappend undrawn [list "$column,$row" [expr {$column * $w}] [expr {$row * $h}] \
                    [expr {($column + 1) * $w}] [expr {($row + 1) * $h}]]
            }
        }
    }
    return $undrawn
}
set undrawn [undrawn_windows $window_map]
puts "undrawn windows of release 1.4's map: [join [lmap window $undrawn {lindex $window 0}]]"

# spare groups
# A group is free when each of its cells has its inputs on the group's tie nets and its output
# on no net.
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_x(\\d+)_y(\\d+)_(\[a-z\])_(\\w+)\$" [$inst getName] -> i j letter kind]} {
        dict lappend spare_groups "${spare_prefix}_x${i}_y${j}_${letter}" $inst
    }
}
puts "spare groups [dict size $spare_groups]"

proc cell_free {inst group} {
    if {![$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [lsearch -exact [list ${group}_lo ${group}_hi] [$net getName]] < 0} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc group_centre {cells} {
    set xs 0
    set ys 0
    foreach inst $cells {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$xs / [llength $cells]}] [expr {$ys / [llength $cells]}]
}

proc in_undrawn {cells} {
    global undrawn
    foreach inst $cells {
        set box [$inst getBBox]
        foreach window $undrawn {
            lassign $window name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                return $name
            }
        }
    }
    return ""
}

# Each form gate takes the group's free cells of its master in name order.
proc assign_cells {group cells gates} {
    set taken {}
    set assignment [dict create]
    foreach gate $gates {
        lassign $gate master name pins
        set chosen ""
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
            if {[[$inst getMaster] getName] eq $master && [lsearch -exact $taken $inst] < 0 && [cell_free $inst $group]} {
                set chosen $inst
                break
            }
        }
        if {$chosen eq ""} {
            return ""
        }
        lappend taken $chosen
        dict set assignment $name $chosen
    }
    return $assignment
}

set used_groups {}
set plan [dict create]
foreach {field register word_bit} $fields {
    set tap [dict get $taps $field]
    set polarity [dict get $tap polarity]
    set gates [read_form $form_dir/clip_${polarity}_pin.txt]
    set xs 0
    set ys 0
    foreach site [dict get $tap sites] {
        set xs [expr {$xs + [lindex $site 0]}]
        set ys [expr {$ys + [lindex $site 1]}]
    }
    set cx [expr {$xs / [llength [dict get $tap sites]]}]
    set cy [expr {$ys / [llength [dict get $tap sites]]}]
    set candidates {}
    dict for {group cells} $spare_groups {
        if {[lsearch -exact $used_groups $group] >= 0} {
            continue
        }
        lassign [group_centre $cells] gx gy
        lappend candidates [list $group [expr {hypot($gx - $cx, $gy - $cy) / $dbu}]]
    }
    set chosen ""
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate group distance
        set cells [dict get $spare_groups $group]
        set window [in_undrawn $cells]
        if {$window ne ""} {
            puts [format "field %s: skip %s at %.1f um, a cell in undrawn window %s" $field $group $distance $window]
            continue
        }
        set assignment [assign_cells $group $cells $gates]
        if {$assignment eq ""} {
            puts [format "field %s: skip %s at %.1f um, too few free cells" $field $group $distance]
            continue
        }
        set chosen $group
        break
    }
    if {$chosen eq ""} {
        error "no free spare group holds the clip of field $field"
    }
    puts [format "field %s: group %s, %.1f um from the registers and multiplexer" $field $chosen $distance]
    lappend used_groups $chosen
    dict set plan $field [dict create group $chosen gates $gates assignment $assignment]
}

# wiring
# The database refuses to reconnect a dont_touch instance, so each used spare loses the flag;
# the tie cells and unused spares keep theirs. Every input of a used gate takes a signal, so
# each used input leaves its tie net.
set changed {}
proc note_changed {net} {
    global changed
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
        lappend changed $net
    }
}

set used {}
foreach {field register word_bit} $fields {
    set tap [dict get $taps $field]
    set group [dict get $plan $field group]
    set assignment [dict get $plan $field assignment]
    set nets [dict create]
    for {set bit 0} {$bit < 12} {incr bit} {
        dict set nets "n\[$bit\]" [lindex [dict get $tap qn] $bit]
    }
    foreach gate [dict get $plan $field gates] {
        lassign $gate master name pins
        set output [dict get $pins Y]
        dict set nets $output [odb::dbNet_create $block eco_clip_${field}_$output]
    }
    foreach gate [dict get $plan $field gates] {
        lassign $gate master name pins
        set inst [dict get $assignment $name]
        $inst setDoNotTouch 0
        dict for {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "[$inst getName] has no pin $pin"
            }
            note_changed [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            set net [dict get $nets $net_name]
            $iterm connect $net
            note_changed $net
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                if {$net ne "NULL" && [string match "${group}_*" [$net getName]]} {
                    error "[$inst getName]/[[$iterm getMTerm] getName] stays on tie net [$net getName]"
                }
            }
        }
        lappend used [list $field $group $name [$inst getName] [[$inst getMaster] getName]]
    }
    note_changed [dict get $tap old_net]
    foreach iterm [dict get $tap pins] {
        $iterm disconnect
        $iterm connect [dict get $nets y]
    }
}
global_connect

# lists
file mkdir $report_dir
set handle [open $flow_dir/eco_spares.txt w]
puts $handle "# spare cells that the estimate clip uses: field, group, form gate, instance, master"
foreach entry $used {
    puts $handle [join $entry " "]
}
close $handle
set handle [open $flow_dir/eco_nets.txt w]
foreach net $changed {
    puts $handle [$net getName]
}
close $handle
puts "used spares [llength $used] in [llength $used_groups] groups: [join $used_groups]"
puts "changed nets [llength $changed]"
foreach net $changed {
    puts "  changed [$net getName] ([llength [$net getITerms]] pins)"
}

# Their wires come off here, and only they are routed again.
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

write_db $flow_dir/eco_edit.odb
write_def $flow_dir/eco_edit.def
