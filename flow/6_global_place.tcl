# First global placement

source flow/common.tcl
open_stage 5_grid

# Fix the spare cell clusters before any cell is placed
source flow/spare_cells.tcl

# Place by wire length, as a start for stitching by location
set_routing_layers -signal $signal_layers
global_placement -density $first_place_density

check_macros
save_stage 6_global_place
