source [file join [file dirname [info script]] .. flow load.tcl]

# A reset that reaches registers through an asynchronous clear or preset changes their outputs
# between clock edges. Registers that such an output reaches by their data pins would see the
# reset on different sides of an edge, so only the registers that the same pin clears, and
# output ports, may be reached that way.
set netlist $::env(RESET_PATHS_NETLIST)
set reset_ports {rst_n ring_rst_n}
set asynchronous_pins {RESETN SETN}

read_verilog $netlist
link_design mud

proc instance_of {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

set failed 0
foreach port $reset_ports {
    if {[llength [get_ports -quiet $port]] == 0} {
        puts "FAIL $port: no such port"
        set failed 1
        continue
    }
    set endpoints [get_fanout -from [get_ports $port] -endpoints_only -flat]
    if {[llength $endpoints] == 0} {
        puts "FAIL $port: reaches no endpoint"
        set failed 1
        continue
    }
    set cleared [dict create]
    set sampled 0
    foreach pin $endpoints {
        if {[lsearch -exact $asynchronous_pins [get_property $pin lib_pin_name]] >= 0} {
            dict set cleared [instance_of $pin] 1
        } else {
            incr sampled
        }
    }

    # what the cleared registers' outputs reach
    set outputs {}
    set violations {}
    dict for {name unused} $cleared {
        foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            foreach pin [get_fanout -from $output -endpoints_only -flat] {
                if {[llength [get_ports -quiet [get_full_name $pin]]] && [get_property $pin direction] eq "output"} {
                    lappend outputs [get_full_name $pin]
                } elseif {![dict exists $cleared [instance_of $pin]]} {
                    lappend violations [get_full_name $pin]
                }
            }
        }
    }
    set outputs [lsort -unique $outputs]
    set violations [lsort -unique $violations]
    puts "reset paths $port: [llength $endpoints] endpoints, $sampled sampled at a clock edge,\
        [dict size $cleared] registers cleared at once, reaching [llength $outputs] outputs\
        ([join $outputs { }]) and [llength $violations] other pins"
    if {[llength $violations]} {
        puts "FAIL $port: [llength $violations] pins are reached through an asynchronous clear, first:"
        foreach pin [lrange $violations 0 9] {
            puts "  $pin"
        }
        set failed 1
    }
}

if {$failed} {
    puts "reset paths: FAIL"
    exit 1
}
puts "reset paths: PASS"
