source [file join [file dirname [info script]] load.tcl]

# the spare stage's database, or another stage's by name
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "spares"}]
read_db $flow_dir/$check_stage.odb

# An object query in the constraints that finds nothing leaves a constraint without effect.
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ${command}_as_read
    proc $command {args} [string map [list @COMMAND@ $command] {
        set found [@COMMAND@_as_read {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            puts "Error: @COMMAND@ $args matches nothing"
            incr ::unmatched
        }
        return $found
    }]
}
read_sdc $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set failed 0
if {$unmatched} {
    set failed 1
}

# constraints
file mkdir $report_dir
set check_report $report_dir/check_setup_$check_stage.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $check_report

# check_setup lists the first stages of the reset synchronizers, whose only path comes from an
# asynchronous input and is timed by set_max_delay alone. An endpoint counts as a gap only when
# no path to it is timed.
# It also lists the clock pins of the spare flip-flops as unclocked. Each holds its clock low on
# its own group's tie cell until a later change wires it in, so such a pin is accepted by this
# entry, and only when it is tied so.
proc spare_clock_tied {pin} {
    if {![regexp {^(spare_x[0-9]+_y[0-9]+_[a-z])_flop/CLK$} $pin -> group]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst ${group}_flop]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[[$iterm getInst] getName] eq "${group}_tielo"}]
        }
    }
    return 0
}

set channel [open $check_report]
set check_text [read $channel]
close $channel
set gaps {}
set header ""
set accepted_spare_clocks 0
set reported [dict create]
foreach line [split $check_text "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> header]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> pin] && $header ne ""} {
        dict lappend reported $header $pin
        if {$header eq "unconstrained endpoints" && [llength [get_pins -quiet $pin]]
            && [llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
            puts "timed by an exception alone: $pin"
            continue
        }
        if {$header eq "unclocked register/latch pins" && [spare_clock_tied $pin]} {
            incr accepted_spare_clocks
            continue
        }
        lappend gaps "$header: $pin"
        continue
    }
    lappend gaps $line
}

# spare pins in the report
dict for {what pins} $reported {
    set spare_pins [llength [lsearch -all -regexp $pins {^spare_x[0-9]+_y[0-9]+_}]]
    puts "check_setup on $check_stage.odb: [llength $pins] $what, $spare_pins of them on spare cells"
}
if {![dict exists $reported "unconstrained endpoints"]} {
    puts "check_setup on $check_stage.odb: 0 unconstrained endpoints"
}
puts "spare clock pins tied low and accepted by the entry: $accepted_spare_clocks"
if {[llength $gaps]} {
    puts "Error: the constraints leave gaps, listed in $check_report"
    foreach line [lrange $gaps 0 9] {
        puts "  $line"
    }
    set failed 1
}

# The cells are legalized here, in this session only, so that the placement and supply checks see
# every cell on its rails.
set_thread_count $placement_threads
detailed_placement
set_thread_count $flow_threads
if {[catch {check_placement -verbose} message]} {
    puts "Error: $message"
    set failed 1
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            set failed 1
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "Error: $message"
        set failed 1
    }
}

exit $failed
