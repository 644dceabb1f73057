# Hold margins by path class for the top's ECO stage (flow/top/eco.tcl), as the layout tool's path
# margins: a path into or out of a tile's data pins gets the tile-pin margin and a path to an output port
# the output margin, which the repair's own routing margin then completes. flow/top/eco.tcl gives the pins, flow/top/settings.tcl the margins.
set extra [expr {$tile_pin_hold_margin - $routing_hold_margin}]
set_path_margin -hold -comment "tile inputs: flat timing reads them worse" -to $tile_inputs $extra
set_path_margin -hold -comment "tile outputs: flat timing reads them worse" -through $tile_outputs $extra
set_path_margin -hold -comment "output ports: flat timing and the FE's chip check read them worse" \
    -to [all_outputs] [expr {$output_hold_margin - $routing_hold_margin}]

# The layout tool's hold repair also pads ends that meet the margin narrowly, unless told to keep
# nothing in hand there. On the 3.1 top's routed database that padding took 4,771 cells where 750 bring
# every end to its margin (record "Release 3.1").
set hold_repair_options {-hold_missed_only}
