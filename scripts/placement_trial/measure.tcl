# read-only figures of one layout database: MEASURE_DB, MEASURE_STAGE (gpl, place, cts, grt), MEASURE_OUT
source flow/corners.tcl
read_db $::env(MEASURE_DB)
set stage $::env(MEASURE_STAGE)
set out_dir $::env(MEASURE_OUT)
file mkdir $out_dir
if {$stage eq "gpl" || $stage eq "place"} {
    read_sdc $func_sdc
    free_scan_enable
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    read_constraints
}
if {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_dir/figures_$stage.txt w]

proc um {v} { return [expr {double($v) / $::dbu}] }
proc hpwl {net} {
    set xs {}; set ys {}
    foreach it [$net getITerms] {
        lassign [$it getAvgXY] ok x y
        if {!$ok} { set box [[$it getInst] getBBox]; set x [expr {([$box xMin]+[$box xMax])/2}]; set y [expr {([$box yMin]+[$box yMax])/2}] }
        lappend xs $x; lappend ys $y
    }
    foreach bt [$net getBTerms] {
        set box [$bt getBBox]
        lappend xs [expr {([$box xMin]+[$box xMax])/2}]; lappend ys [expr {([$box yMin]+[$box yMax])/2}]
    }
    if {[llength $xs] < 2} { return 0 }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# nets on the paths from the outputs of some instances to the data pins of some registers
proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]}]
}
proc path_nets {from_iterms to_insts} {
    set forward [dict create]
    set todo {}
    foreach it $from_iterms { if {[$it getNet] ne "NULL"} { lappend todo [$it getNet] } }
    while {[llength $todo]} {
        set net [lindex $todo end]; set todo [lrange $todo 0 end-1]
        if {[dict exists $forward $net]} { continue }
        dict set forward $net 1
        foreach it [$net getITerms] {
            if {![$it isInputSignal] || [is_stop [$it getInst]]} { continue }
            foreach o [[$it getInst] getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } }
        }
    }
    set backward [dict create]
    set todo {}
    foreach inst $to_insts { set d [$inst findITerm D]; if {$d ne "NULL" && [$d getNet] ne "NULL"} { lappend todo [$d getNet] } }
    while {[llength $todo]} {
        set net [lindex $todo end]; set todo [lrange $todo 0 end-1]
        if {[dict exists $backward $net] || ![dict exists $forward $net]} { continue }
        dict set backward $net 1
        foreach it [$net getITerms] {
            if {![$it isOutputSignal] || [is_stop [$it getInst]]} { continue }
            foreach i [[$it getInst] getITerms] { if {[$i isInputSignal] && [$i getNet] ne "NULL"} { lappend todo [$i getNet] } }
        }
    }
    return [dict keys $backward]
}

# broadcast register outputs to the lanes' copies, Gram read data to the lanes' Gram registers
set broadcast_from {}
set gram_from {}
set copy_regs {}
set gram_regs {}
set broadcast_regs 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_update\.broadcast_[iq]\\?\[} $name]} {
        incr broadcast_regs
        foreach it [$inst getITerms] { if {[$it isOutputSignal]} { lappend broadcast_from $it } }
    } elseif {[regexp {^u_sram_gram[0-3]\.u_macro$} $name]} {
        foreach it [$inst getITerms] { if {[string match rdata_out* [[$it getMTerm] getName]]} { lappend gram_from $it } }
    } elseif {[regexp {^g_lane\\?\[[0-7]\\?\]\.u_lane\.copy_[iq]\\?\[} $name]} {
        lappend copy_regs $inst
    } elseif {[regexp {^g_lane\\?\[[0-7]\\?\]\.u_lane\.gram_[iq]\\?\[} $name]} {
        lappend gram_regs $inst
    }
}
set broadcast_nets [path_nets $broadcast_from $copy_regs]
set gram_nets [path_nets $gram_from $gram_regs]
puts "broadcast: [llength $copy_regs] copy registers, [llength $broadcast_nets] nets; gram: [llength $gram_regs] registers, [llength $gram_nets] nets"
set total 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set total [expr {$total + [hpwl $net]}]
}
set bh 0; foreach n $broadcast_nets { set bh [expr {$bh + [hpwl $n]}] }
set gh 0; foreach n $gram_nets { set gh [expr {$gh + [hpwl $n]}] }
puts $out [format "hpwl all nets %.0f um" [um $total]]
puts $out [format "hpwl broadcast %.0f um over %d nets from %d registers" [um $bh] [llength $broadcast_nets] $broadcast_regs]
puts $out [format "hpwl gram read data %.0f um over %d nets" [um $gh] [llength $gram_nets]]

if {$stage eq "grt"} {
    foreach {label nets} [list broadcast $broadcast_nets gram $gram_nets] {
        set names [lmap n $nets {$n getName}]
        report_wire_length -net [get_nets $names] -global_route -file $out_dir/wire_$label.txt
        set sum 0
        foreach line [split [exec cat $out_dir/wire_$label.txt] \n] {
            set f [split $line ","]
            if {[llength $f] < 2} { set f [regexp -all -inline {\S+} $line] }
            foreach v $f { if {[regexp {^([0-9.]+)(um)?$} [string trim $v] -> num]} { set sum [expr {$sum + $num}]; break } }
        }
        puts $out [format "routed %s %.0f um (file wire_%s.txt)" $label $sum $label]
    }
    report_wire_length -summary -global_route > $out_dir/wire_summary.txt
}

# clock buffers
set clock_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { continue }
    foreach it [$inst getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { incr clock_buffers }
    }
}
puts $out "clock buffers and inverters $clock_buffers"

# unit placement, registers only
set units {
    lanes01 {^g_lane\\?\[[01]\\?\]\.}
    lanes23 {^g_lane\\?\[[23]\\?\]\.}
    lanes45 {^g_lane\\?\[[45]\\?\]\.}
    lanes67 {^g_lane\\?\[[67]\\?\]\.}
    update {^u_update\.}
    broadcast {^u_update\.broadcast_}
    sequencer {^u_sequencer\.}
    stager {^u_stager\.}
    output {^u_output\.|^u_res_out\.}
}
foreach {unit pattern} $units {
    set xs {}; set ys {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]] || ![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} { continue }
        set box [$inst getBBox]
        lappend xs [um [expr {([$box xMin]+[$box xMax])/2}]]; lappend ys [um [expr {([$box yMin]+[$box yMax])/2}]]
    }
    set n [llength $xs]
    if {!$n} { puts $out "unit $unit none"; continue }
    set sx [lsort -real $xs]; set sy [lsort -real $ys]
    set p10 [expr {int(0.1*$n)}]; set p90 [expr {int(0.9*$n)}]
    puts $out [format "unit %-10s %5d registers, mean (%.1f, %.1f), x 10-90%% %.1f..%.1f, y 10-90%% %.1f..%.1f" $unit $n \
        [expr {[tcl::mathop::+ {*}$xs]/$n}] [expr {[tcl::mathop::+ {*}$ys]/$n}] [lindex $sx $p10] [lindex $sx $p90] [lindex $sy $p10] [lindex $sy $p90]]
}

# timing at the slow corner
foreach {delay kind} {max setup min hold} {
    report_checks -path_delay $delay -scene slow -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/${kind}_slow_$stage.txt
    set worst ""
    foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} [exec cat $out_dir/${kind}_slow_$stage.txt]] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts $out "slow $kind worst slack $worst"
}
puts $out "setup tns (both corners) [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $out "hold tns (both corners) [sta::format_time [sta::total_negative_slack_cmd min] 1]"
report_clock_latency -clock clk -scenes slow > $out_dir/latency_slow_$stage.txt
report_design_area > $out_dir/area_$stage.txt
puts $out [exec cat $out_dir/area_$stage.txt]
close $out
puts [exec cat $out_dir/figures_$stage.txt]
