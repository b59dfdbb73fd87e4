source [file join [file dirname [info script]] load.tcl]

proc fail {message} {
    puts "Error: $message"
    exit 1
}

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    fail "times are not in picoseconds"
}

# routed layout and its parasitics
set layout $flow_dir/final.odb
set spef [expr {[info exists ::env(RISK_SPEF)] ? $::env(RISK_SPEF) : "$flow_dir/views/mud_slow.spef"}]
set risk_dir [expr {[info exists ::env(RISK_DIR)] ? $::env(RISK_DIR) : "$report_dir/risks"}]
if {![file isfile $layout]} {
    fail "no routed layout $layout"
}
if {![file isfile $spef] || [file size $spef] == 0} {
    fail "no parasitics: $spef is missing or empty (make spef writes it)"
}
if {[file mtime $spef] < [file mtime $layout]} {
    fail "$spef is older than $layout"
}

read_db $layout
read_spef $spef
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set commit unknown
catch {set commit [exec git rev-parse --short HEAD]}
if {$commit ne "unknown" && [catch {exec git diff-index --quiet HEAD --}]} {
    append commit " with changes in the working tree"
}
set run "layout $layout, parasitics $spef, slow corner (SS), commit $commit"

# tables
# Each table goes to NAME.txt in columns and to NAME.rst as a list table to paste.
proc write_table {name header rows} {
    global risk_dir
    if {![llength $rows]} {
        fail "the table $name has no rows"
    }
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set text [open $risk_dir/$name.txt w]
    foreach row [linsert $rows 0 $header] {
        set line {}
        foreach cell $row width $widths {
            lappend line [format "%-*s" $width $cell]
        }
        puts $text [string trimright [join $line "  "]]
    }
    close $text

    set rst [open $risk_dir/$name.rst w]
    puts $rst ".. list-table::\n   :header-rows: 1\n"
    foreach row [linsert $rows 0 $header] {
        set mark "*"
        foreach cell $row {
            puts $rst [string trimright "   $mark - $cell"]
            set mark " "
        }
    }
    close $rst
}

proc signed {value} {
    format %+.1f $value
}

proc plain {value} {
    count [format %.1f $value]
}

proc verdict {slack} {
    if {$slack >= 0} {
        return met
    }
    incr ::misses
    return MISSED
}

proc count {value} {
    regsub -all {\d(?=(\d{3})+(?!\d))} $value {&,}
}

# registers by name
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] $cell
}

proc registers {expression} {
    global register_cells
    set found {}
    dict for {name cell} $register_cells {
        if {[regexp $expression $name]} {
            lappend found $cell
        }
    }
    return $found
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "name == D"]
    }
    return $pins
}

# one worst path to each endpoint
proc worst_paths {from to} {
    find_timing_paths -from $from -to $to -path_delay max \
        -group_path_count [llength $to] -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc repeaters {path_end} {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_property $pin instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr depth
        }
    }
    return $depth
}

proc driven_nets {path_end} {
    set nets {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return $nets
}

proc routed_length {net_name} {
    global block dbu
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name in the layout"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "$net_name has no routed wire"
    }
    expr {double([$wire getLength]) / $dbu}
}

file mkdir $risk_dir
set summary {}
set misses 0

# recurrence
# Each stage is timed from the registers of the stage before it, and also at its own registers
# from any start, since some of them take control or old residuals besides the loop.
set stages {
    1 "lane copy" {^g_lane\[\d+\]\.u_lane\.copy_[iq]\[}
    2 "product stage 1" {^g_lane\[\d+\]\.u_lane\.product_(ii|iq|qi|qq)\[}
    3 "product stage 2" {^g_lane\[\d+\]\.u_lane\.(final|old)_[iq]\[}
    4 "residual file and lane output" {^g_lane\[\d+\]\.u_lane\.residual_(file|i|q)\[}
    5 "update input" {^u_update\.input_[iq]\[}
    6 "scale stage 1" {^u_update\.scale_(low|high)_[iq]\[|^u_update\.scale_negative_[iq]\$}
    7 "scale stage 2" {^u_update\.round_(change|old)_[iq]\[}
    8 "update result" {^u_update\.result_(change|high|low|sum)_[iq]\[|^u_update\.result_(over|under)_[iq]\$}
    9 "broadcast register" {^u_update\.broadcast_[iq]\[}
}
set stage_cells {}
foreach {number work expression} $stages {
    set cells [registers $expression]
    if {![llength $cells]} {
        fail "no register of stage $number ($work) matches $expression"
    }
    dict set stage_cells $number $cells
}

set rows {}
set loop_worst 1e9
set recurrence_worst 1e9
set previous 9
foreach {number work expression} $stages {
    set pins [data_pins [dict get $stage_cells $number]]
    set path_end [lindex [worst_paths [dict get $stage_cells $previous] $pins] 0]
    if {$path_end eq ""} {
        fail "no path from stage $previous into stage $number"
    }
    set loop_slack [get_property $path_end slack]
    set loop_worst [expr {min($loop_worst, $loop_slack)}]
    set any_slack 1e9
    foreach pin $pins {
        set any_slack [expr {min($any_slack, [get_property $pin slack_max])}]
    }
    set recurrence_worst [expr {min($recurrence_worst, $loop_slack, $any_slack)}]
    lappend rows [list $number $work [count [llength $pins]] [signed $loop_slack] [signed $any_slack] \
        [get_full_name [get_property [get_property $path_end startpoint] instance]] \
        [get_full_name [get_property [get_property $path_end endpoint] instance]]]
    set previous $number
}
write_table recurrence_paths {stage work registers "from stage before (ps)" "any path (ps)" "worst path from" "worst path to"} $rows
write_table recurrence {stage work registers "from stage before (ps)" "any path (ps)"} [lmap row $rows {lrange $row 0 4}]
lappend summary "recurrence: worst slack of the loop [signed $loop_worst] ps, of the stages' registers\
    [signed $recurrence_worst] ps, whole design [signed [sta::worst_slack -max]] ps, [verdict $recurrence_worst]"

# broadcast register to the lanes
set broadcast [dict get $stage_cells 9]
set lanes {}
foreach cell [dict get $stage_cells 1] {
    regexp {^g_lane\[(\d+)\]} [get_full_name $cell] match lane
    dict lappend lanes $lane $cell
}
set all_nets {}
set lane_figures {}
set all_worst 1e9
set all_depth 0
set all_copies 0
foreach lane [lsort -integer [dict keys $lanes]] {
    set pins [data_pins [dict get $lanes $lane]]
    set path_ends [worst_paths $broadcast $pins]
    if {[llength $path_ends] != [llength $pins]} {
        fail "[llength $path_ends] of the [llength $pins] copy registers of lane $lane are reached from the broadcast register"
    }
    set worst 1e9
    set depth 0
    set nets {}
    foreach path_end $path_ends {
        set worst [expr {min($worst, [get_property $path_end slack])}]
        set depth [expr {max($depth, [repeaters $path_end])}]
        foreach net [driven_nets $path_end] {
            dict set nets $net 1
            dict set all_nets $net $lane 1
        }
    }
    dict set lane_figures $lane [list [llength $pins] $worst $depth [dict keys $nets]]
    set all_worst [expr {min($all_worst, $worst)}]
    set all_depth [expr {max($all_depth, $depth)}]
    incr all_copies [llength $pins]
}

# The nets of a lane include the trunks that it shares with other lanes. Its own nets serve no other lane.
set lengths {}
set net_rows {}
foreach net [lsort -dictionary [dict keys $all_nets]] {
    dict set lengths $net [routed_length $net]
    set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    lappend net_rows [list $net [plain [dict get $lengths $net]] $loads [join [lsort -integer [dict keys [dict get $all_nets $net]]] " "]]
}
set rows {}
set all_own 0
set all_own_wire 0.0
foreach {lane figures} $lane_figures {
    lassign $figures copies worst depth nets
    set wire 0.0
    set own 0
    set own_wire 0.0
    set longest 0.0
    foreach net $nets {
        set length [dict get $lengths $net]
        set wire [expr {$wire + $length}]
        set longest [expr {max($longest, $length)}]
        if {[dict size [dict get $all_nets $net]] == 1} {
            incr own
            set own_wire [expr {$own_wire + $length}]
        }
    }
    lappend rows [list $lane $copies [signed $worst] $depth [llength $nets] [plain $wire] $own [plain $own_wire] [plain $longest]]
    incr all_own $own
    set all_own_wire [expr {$all_own_wire + $own_wire}]
}
set total [tcl::mathop::+ {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
lappend rows [list all $all_copies [signed $all_worst] $all_depth [dict size $lengths] [plain $total] $all_own \
    [plain $all_own_wire] [plain $longest]]
write_table broadcast {lane "copy registers" "worst slack (ps)" "buffer depth" nets "wire (um)" "own nets" "own wire (um)"
    "longest net (um)"} $rows
write_table broadcast_nets {net "wire (um)" loads lanes} $net_rows
lappend summary "broadcast: [llength [dict keys $lanes]] lanes, worst slack into a lane copy [signed $all_worst] ps,\
    buffer depth $all_depth, [dict size $lengths] nets of [plain $total] um, longest [plain $longest] um, [verdict $all_worst]"

# stall registers to the clock gates and pipeline enables
# The sequencer keeps one copy of the stall for each root clock gate and one for its own enables.
set stall [registers {^u_sequencer\.stall(_lanes|_update|_output|_read)?\$}]
if {[llength $stall] != 5} {
    fail "[llength $stall] registers are named as stall registers, against 5"
}
set endpoints [get_fanout -from [get_pins -of_objects $stall -filter "direction == output"] -endpoints_only]
set groups {}
foreach pin $endpoints {
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {[string match $root_clock_gates $name]} {
        set group $name
    } elseif {[get_property $cell is_clock_gate]} {
        set group "clock gates of pipeline registers"
    } elseif {[get_property $cell is_sequential] && [get_property $pin name] eq "D"} {
        set group "pipeline registers"
    } elseif {[get_property $cell is_sequential]} {
        set group "registers, pin [get_property $pin name]"
    } else {
        set group "other endpoints"
    }
    dict lappend groups $group $pin
}
set gate_count [llength [lsearch -all [dict keys $groups] $root_clock_gates]]
if {$gate_count == 0} {
    fail "the stall registers reach no root clock gate ($root_clock_gates)"
}
set rows {}
set stall_worst 1e9
set stall_depth 0
set order [lsort [lsearch -all -inline [dict keys $groups] $root_clock_gates]]
foreach group [concat {"clock gates of pipeline registers" "pipeline registers"} [lsort [dict keys $groups]]] {
    if {[dict exists $groups $group] && $group ni $order} {
        lappend order $group
    }
}
foreach group $order {
    set pins [dict get $groups $group]
    set path_ends [worst_paths $stall $pins]
    if {[llength $path_ends] != [llength $pins]} {
        fail "[llength $path_ends] of the [llength $pins] endpoints of $group have a timed path from a stall register"
    }
    set worst 1e9
    set depth 0
    foreach path_end $path_ends {
        set worst [expr {min($worst, [get_property $path_end slack])}]
        set depth [expr {max($depth, [repeaters $path_end])}]
    }
    lappend rows [list $group [llength $pins] [signed $worst] $depth]
    set stall_worst [expr {min($stall_worst, $worst)}]
    set stall_depth [expr {max($stall_depth, $depth)}]
}
lappend rows [list all [llength $endpoints] [signed $stall_worst] $stall_depth]
write_table stall {endpoints pins "worst slack (ps)" "buffer depth"} $rows
lappend summary "stall: [llength $endpoints] endpoints, $gate_count root clock gates, worst slack [signed $stall_worst] ps,\
    buffer depth $stall_depth, [verdict $stall_worst]"

# sinks of clk, as the skew check counts them
set sinks {}
foreach cell [all_registers -clock clk -cells] {
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock]} {
            continue
        }
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                fail "no clock arrival at [get_full_name $pin]"
            }
            dict set sinks [get_full_name $pin] $arrival
        }
    }
}
if {![dict size $sinks]} {
    fail "clk has no sinks"
}

# clock pins below a pin, through buffers, inverters and clock gates
proc leaves {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_property $load instance]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                || ([get_property $cell is_clock_gate] && [get_property $load is_clock])} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                dict set found [get_full_name $load] 1
            }
        }
    }
    dict keys $found
}

proc spread {arrivals} {
    if {![llength $arrivals]} {
        return 0.0
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# root clock gates
set gates [get_cells -quiet $root_clock_gates]
if {![llength $gates]} {
    fail "no root clock gate matches $root_clock_gates"
}
set clock_pin [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set clock_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]
set rows {}
set branches {}
foreach gate [lsort [lmap gate $gates {get_full_name $gate}]] {
    set cell [get_cells $gate]
    if {![get_property $cell is_clock_gate]} {
        fail "$gate is no clock gate"
    }
    set box [[$block findInst $gate] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set input [get_pins -of_objects $cell -filter "is_clock && direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set members {}
    foreach leaf [leaves $output] {
        if {[dict exists $sinks $leaf]} {
            lappend members $leaf
        }
    }
    if {![llength $members]} {
        fail "$gate clocks no sink of clk"
    }
    dict set branches $gate $members
    lappend rows [list $gate [plain $x] [plain $y] [plain [expr {abs($x - $clock_x) + abs($y - $clock_y)}]] \
        [plain [get_property $input arrival_max_rise]]]
}
write_table clock_gates {gate "x (um)" "y (um)" "from clk pin (um)" "arrival at gate (ps)"} $rows

# branches of the tree
set gated {}
dict for {gate members} $branches {
    foreach sink $members {
        dict set gated $sink $gate
    }
}
set ungated {}
foreach sink [dict keys $sinks] {
    if {![dict exists $gated $sink]} {
        lappend ungated $sink
    }
}
if {![llength $ungated]} {
    fail "clk has no ungated sinks"
}
set branches [dict merge [dict create ungated $ungated] $branches]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set all_arrivals [dict values $sinks]
set skew [spread $all_arrivals]
set ungated_mean [mean [lmap sink $ungated {dict get $sinks $sink}]]
set rows {}
dict for {branch members} $branches {
    set arrivals [lmap sink $members {dict get $sinks $sink}]
    set against [expr {$branch eq "ungated" ? "" : [signed [expr {[mean $arrivals] - $ungated_mean}]]}]
    set without [spread [dict values [dict remove $sinks {*}$members]]]
    lappend rows [list $branch [count [llength $members]] [plain [tcl::mathfunc::min {*}$arrivals]] \
        [plain [mean $arrivals]] [plain [tcl::mathfunc::max {*}$arrivals]] $against [plain [spread $arrivals]] \
        [plain $without] [plain [expr {$skew - $without}]]]
}
lappend rows [list "all of clk" [count [dict size $sinks]] [plain [tcl::mathfunc::min {*}$all_arrivals]] \
    [plain [mean $all_arrivals]] [plain [tcl::mathfunc::max {*}$all_arrivals]] "" [plain $skew] "" ""]
write_table clock_branches {branch sinks "min (ps)" "mean (ps)" "max (ps)" "mean against ungated (ps)" "spread (ps)"
    "skew without it (ps)" "share of the skew (ps)"} $rows

set ordered [lsort -real -stride 2 -index 1 $sinks]
set ends {}
foreach sink [list [lindex $ordered 0] [lindex $ordered end-1]] {
    lappend ends "$sink ([expr {[dict exists $gated $sink] ? [dict get $gated $sink] : "ungated"}])"
}

# the specification's skew limit within the compute domain
set skew_limit 80.0
lappend summary "root clock gates: [llength $gates], compute-domain skew [plain $skew] ps over\
    [count [dict size $sinks]] sinks from [join $ends " to "], [verdict [expr {$skew_limit - $skew}]]"

set out [open $risk_dir/summary.txt w]
puts $out $run
puts $out [join $summary \n]
close $out
puts [exec cat $risk_dir/summary.txt]
if {$misses} {
    fail "$misses of the known risks are not met"
}
