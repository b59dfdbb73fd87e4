# Setup repair sizes every cell together before detailed routing, those of paths that met among
# them. This option keeps it to the cells of failing paths, so that SLVT stays on the failing cones.
set setup_repair_options {-few_cells}
