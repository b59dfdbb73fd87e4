source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/power_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    puts "Error: no net scan_en"
    exit 1
}

# Every plain flip-flop takes the scan twin of its drive strength and flavour. Only the reset
# synchronizers keep theirs, since no scan flip-flop has an asynchronous clear.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} {
        continue
    }
    if {![dict exists $scan_twins $kind]} {
        if {[string match DFFASRHQN* $kind] && [string match $reset_synchronizers [$inst getName]]} {
            lappend kept [$inst getName]
            continue
        }
        puts "Error: [$inst getName] is a $master_name, which has no scan twin"
        exit 1
    }
    # The twin has two more pins, so the instance is made anew under the same name.
    set twin [$db findMaster [dict get $scan_twins $kind]_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flip-flops $swapped, reset synchronizer flip-flops kept [llength $kept]"

# Synthesis ties the test enable of the clock gates that it adds low. Each clock gate takes
# scan_en instead, so that the chains shift through gated registers, and a tie cell left
# without loads goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                dict set ties [[$iterm getInst] getName] $net
            }
        }
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
}
puts "clock gates moved to scan_en $gates"
global_connect

write_db $flow_dir/scan_swap.odb
write_def $flow_dir/scan_swap.def
