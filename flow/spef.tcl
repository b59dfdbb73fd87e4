source [file join [file dirname [info script]] settings.tcl]

read_db $flow_dir/final.odb
set_thread_count $flow_threads

# The extraction takes the resistance of vias from the database, where the flow's RC settings put
# it. A routed database without it would give vias no resistance at all.
set tech [ord::get_db_tech]
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    if {[[$tech findLayer $layer] getResistance] <= 0} {
        error "$layer has no resistance in $flow_dir/final.odb"
    }
}

# corners of sign-off
# The platform has a single set of extraction rules, so the three files hold the same parasitics.
set view_corners {slow typical fast}
file mkdir $flow_dir/views
foreach corner $view_corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/views/mud_$corner.spef
}
