source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 follow the rails, M5 and M6 straps gather them, and the M8 and M9 mesh above
# takes the supply from the block's M9 pins. The record of the power grid derives the widths
# and pitches from the full-load power (Sizing).
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing [expr {$strap_pitch_m5 / 2 - $strap_width_m5}] \
    -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing [expr {$strap_pitch_m6 / 2 - $strap_width_m6}] \
    -pitch $strap_pitch_m6 -offset $strap_offset_m6
# The M8 straps lie between the M6 straps, clear of the via stacks from M6 to M9.
add_pdn_stripe -grid core -layer M8 -width $mesh_width_m8 -spacing [expr {$mesh_pitch_m8 / 2 - $mesh_width_m8}] \
    -pitch $mesh_pitch_m8 -offset $mesh_offset_m8 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width_m9 -spacing [expr {$mesh_pitch_m9 / 2 - $mesh_width_m9}] \
    -pitch $mesh_pitch_m9 -offset $mesh_offset_m9 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 joins M9 by via stacks through M7, which keeps M7 free for signals. The cut pitch keeps
# V6 and V8 cuts apart by the spacing that the rule deck asks for, and two columns of cuts
# keep the M7 landing within the deck's widest M7 of 0.64 um.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The register files have their supply on M4 bars across their width, which M5 straps pick up.
define_pdn_grid -name sram -macro -cells {fakeregfile_.*} -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $strap_width_m5 -spacing [expr {$macro_strap_pitch / 2 - $strap_width_m5}] \
    -pitch $macro_strap_pitch -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $flow_dir/power_grid.odb
write_def $flow_dir/power_grid.def
