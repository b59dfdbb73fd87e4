source [file join [file dirname [info script]] settings.tcl]

# Spare cell inventory of the routed database, for the engineer of a metal-only change.
# The router's pin access analysis runs on the routed database first, so that the inventory shows
# for each spare how many of its input pins the router can reach. A spare that a change uses has
# its inputs on signals and its output on a net, and the analysis then covers its output too;
# the output of an unused spare is on no net and is left out.

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views"}]
read_db $flow_dir/final.odb
set_thread_count $flow_threads
pin_access

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern "^${spare_prefix}_(x\[0-9\]+_y\[0-9\]+)_(\[a-z\])_(\\w+)$"

set rows {}
set without_access 0
set inputs_total 0
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> tile group kind]} {
        continue
    }
    set tie_nets {}
    set inputs 0
    set reached 0
    set use free
    set outputs 0
    set outputs_reached 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            if {[llength [$iterm getAccessPoints]]} {
                incr reached
            } else {
                puts "Error: spare input pin [$inst getName]/[[$iterm getMTerm] getName] has no access point"
                incr without_access
            }
        }
        set tie_net [expr {$net ne "NULL" && [string match "${spare_prefix}_${tile}_${group}_*" [$net getName]]}]
        if {$tie_net && ([$iterm isInputSignal] || [string match tie* $kind])} {
            lappend tie_nets [$net getName]
        }
        if {[$iterm isInputSignal] && $net ne "NULL" && !$tie_net} {
            set use used
        }
        if {[$iterm isOutputSignal] && ![string match tie* $kind] && $net ne "NULL"} {
            incr outputs
            if {[llength [$iterm getAccessPoints]]} {
                incr outputs_reached
            } else {
                puts "Error: used spare output pin [$inst getName]/[[$iterm getMTerm] getName] has no access point"
                incr without_access
            }
        }
    }
    incr inputs_total $inputs
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [$inst getPlacementStatus] $tile $group \
        [join [lsort -unique $tie_nets] " "] $use $inputs $reached $outputs $outputs_reached]
}
if {![llength $rows]} {
    puts "Error: the database holds no spare cell"
    exit 1
}

file mkdir $views_dir
set handle [open $views_dir/mud_spares.csv w]
puts $handle "# spare cells of the routed database, written by flow/view_spares.tcl; pins reached: router's pin access on the routed database; use: used when a change wires the spare"
puts $handle "instance,master,x_um,y_um,orientation,status,tile,group,tie_net,use,input_pins,input_pins_reached,output_pins_wired,output_pins_reached"
foreach row [lsort -index 0 $rows] {
    puts $handle [join $row ,]
}
close $handle
set used [llength [lsearch -all -index 9 $rows used]]
puts "spare inventory: [llength $rows] cells, $used used, $inputs_total input pins, $without_access pins without an access point"
if {$without_access} {
    exit 1
}
