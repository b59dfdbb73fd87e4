source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/global_place.odb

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
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $report_dir/ci_check_setup.txt

# check_setup lists the first stages of the reset synchronizers, whose only path comes from an
# asynchronous input and is timed by set_max_delay alone. An endpoint counts as a gap only when
# no path to it is timed.
set channel [open $report_dir/ci_check_setup.txt]
set gaps {}
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> pin] && [llength [get_pins -quiet $pin]]
        && [llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
        puts "timed by an exception alone: $pin"
        continue
    }
    lappend gaps $line
}
close $channel
if {[llength $gaps]} {
    puts "Error: the constraints leave gaps, listed in $report_dir/ci_check_setup.txt"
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
