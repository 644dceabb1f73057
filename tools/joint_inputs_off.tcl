# The top's tiles_off mode makes the pair-sum registers load one constant, and the layout tool's timer
# then takes every input of the quad sums as switching together. Circuit simulation shows no such
# slowdown there (run record "Joint inputs in tiles_off"), so that mode is timed one input at a time.
set_joint_inputs 0
