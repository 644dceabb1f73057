Sampler swap and the power-cycle run
====================================

Runs: ``make power-cycle`` with seeds 1 to 3, the bench's twelve runs,
and ``make tile tile-views top`` on the RTL with the sampler swap.

After the lane integral fix (02_power_cycle) one lane still lost bits. Its
lock point sat at the code wrap, the bang-bang dither took its code across
127/0, and each wrap down lost the bit the FE never sampled. Seeds 2 and 3
showed the same on other lanes (124 bits on one lane, 34 bits on two).

Fix: each lane has a swap flag that moves the FE's code by half a unit
interval and takes the lane's data from the edge samples. The flag rises
near the lane's wrap and falls 24 or more codes away from it, so the FE's
code never dithers across its own wrap, and a slip step is left only once
for each full turn of the lane's phase.

==========================  ================  ===============
Figure                      Before            After
==========================  ================  ===============
Power cycle, seed 1         11 bits, 1 lane   0
Power cycle, seed 2         124 bits, 1 lane  0
Power cycle, seed 3         34 bits, 2 lanes  0
Unknowns at the top         0                 0
Tile cells (synthesis)      37,414            38,143
Tile placed WNS at SS       +19.5 ps          +27.3 ps
Top placed WNS at SS        +48.3 ps          +25.7 ps
==========================  ================  ===============

The tile's latest path at synthesis now runs from the word's swap flag
through the input selection into the phase detector, with 4 ps to spare
by the estimate; placement repair met it. The reference model was updated
from the specification by an engineer who did not write the RTL, and every
bench run passes, also from random starts with seeds 11 to 32.
