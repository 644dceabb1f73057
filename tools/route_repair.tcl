# The layout tool's setup repair goes by the worst end and stops at higher prices once that end misses
# by over 4% of the period. On global routes the top's longest wires (scan outputs and register bus to
# the end tiles) read up to 100 ps later than routed and missed by that much, so nothing else was
# closed; close_reachable has the repair close every other end within reach.
set_opt_config -close_reachable 1
