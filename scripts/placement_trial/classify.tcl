# HPWL of nets by the units their cells belong to, with the guidance's own labels
source flow/load.tcl
read_db $::env(MEASURE_DB)
source flow/place_guide.tcl
proc hpwl {net} {
    set xs {}; set ys {}
    foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; if {!$ok} { set b [[$it getInst] getBBox]; set x [$b xMin]; set y [$b yMin] }; lappend xs $x; lappend ys $y }
    foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
    if {[llength $xs] < 2} { return 0 }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}
set class_len [dict create]; set class_n [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set units {}
    foreach it [$net getITerms] {
        set inst [$it getInst]
        if {[dict exists $unit_of $inst]} { set u [dict get $unit_of $inst] } elseif {[[$inst getMaster] isBlock]} { set u sram } else { set u free }
        if {[string match lanes* $u]} { set u lanes }
        if {$u ni $units} { lappend units $u }
    }
    if {[llength [$net getBTerms]]} { lappend units port }
    set units [lsort -unique $units]
    set key [join $units +]
    set len [hpwl $net]
    dict set class_len $key [expr {([dict exists $class_len $key] ? [dict get $class_len $key] : 0) + $len}]
    dict incr class_n $key
}
set rows {}
dict for {k v} $class_len { lappend rows [list $k $v [dict get $class_n $k]] }
foreach r [lsort -real -decreasing -index 1 $rows] { puts [format "CLASS %-40s %9.0f um %6d nets" {*}$r] }
