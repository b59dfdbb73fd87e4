source [file join [file dirname [info script]] settings.tcl]

read_db $flow_dir/final.odb
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views"}]
file mkdir $views_dir

# abstract
# Every layer that the block uses is closed over its whole area, so that the top routes
# around the block and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $views_dir/mud.lef

# netlist
# Fill and tap cells carry no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat $filler_cells $tap_cell] $views_dir/mud.v
