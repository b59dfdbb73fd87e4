# netlist, DEF and global-route parasitics of one global-routed database, for tools/power.mk
source flow/load.tcl
read_db $::env(PREP_DB)
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set out $::env(PREP_OUT)
file mkdir $out
estimate_parasitics -global_routing -spef_file $out/global_route.spef
write_verilog $out/global_route.v
write_def $out/global_route.def
