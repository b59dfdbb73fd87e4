source [file join [file dirname [info script]] settings.tcl]

read_db $flow_dir/final.odb

# resistance of vias
# The flow's RC settings put it in the database. A routed database without it would give vias
# no resistance at all.
set tech [ord::get_db_tech]
set via_ohms {}
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0} {
        error "$layer has no resistance in $flow_dir/final.odb"
    }
    lappend via_ohms $layer $ohms
}

# extraction in OpenROAD
# The router's own extractor reads about 11% more capacitance than OpenROAD's from the same
# layout, rules and via resistance, and the block is timed at sign-off on OpenROAD's. So the
# parasitics are extracted by OpenROAD, from the DEF, with these via resistances.
set ::env(SPEF_DIR) [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$flow_dir/views"}]
set ::env(SPEF_VIA_OHMS) $via_ohms
set ::env(FLOW_DIR) $flow_dir
file mkdir $::env(SPEF_DIR)
exec openroad -exit -no_splash -threads $flow_threads [file join [file dirname [info script]] spef_extract.tcl] \
    >@ stdout 2>@ stderr
