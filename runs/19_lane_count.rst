The lane count at release 2.0
=============================

With the smaller lane (record "A smaller lane at the same function") we
synthesized the tile again at every lane count of the specification's range
and set ``LANES_PER_TILE`` to come nearest the tile's estimate of 37,000
cells, counted as placed cells. Release 1.0's tile ended at 1.16 times its
synthesized cells after placement, the clock tree and the hold ECO, so the
table estimates with that ratio.

Run: ``make tile-sweep THREADS=6``, which synthesizes copies of the RTL with
only the package's lane count changed (``build/sweep/lanes.rst``).

=====  ==========  =========  ========  ========  ==============  =========
Lanes  Tile cells  Registers  Area um2  Estimate  Placed (x1.16)  To 37,000
=====  ==========  =========  ========  ========  ==============  =========
10     35,444      7,148      4,473.0   -3 ps     41,115          +4,115
11     39,000      7,839      4,908.3   -38 ps    45,240          +8,240
12     42,128      8,530      5,343.9   -25 ps    48,868          +11,868
13     45,938      9,221      5,789.2   -25 ps    53,288          +16,288
14     49,209      9,912      6,222.4   -17 ps    57,082          +20,082
15     52,958      10,603     6,677.1   -38 ps    61,431          +24,431
16     56,359      11,294     7,101.2   -9 ps     65,376          +28,376
17     60,023      11,985     7,544.6   +2 ps     69,627          +32,627
18     63,845      12,676     8,001.8   -22 ps    74,060          +37,060
=====  ==========  =========  ========  ========  ==============  =========

Ten lanes stay nearest, so the block keeps 80 lanes, 1,280 output bits, four
scan chains a tile and the management address map of release 1.0. The same
sweep on release 1.0's RTL and synthesis script gave 38,143 cells at 10
lanes and 42,058 at 11, so the smaller lane moved every row by about 7%
but no row across the estimate.

At placement the choice holds: the routed tile of this release has 43,068
cells, 406 of them spare cells, so 42,662 without them, 1.20 times its
synthesized cells against 1.16 at release 1.0. The clock tree stage made
355 clock buffers against 272 and 1,223 hold buffers against 820, and the
hold ECO 837 against 817. The gated banks take their clock through a gate,
later than the flops that feed them, which we take to be the cause of the
extra hold buffers; we did not check it path by path. Eleven lanes would
place at about 46,800.

The specification's 16 lanes in 37,000 placed cells would need a lane of
about 1,900 synthesized cells beside the tile's shared logic (about 1,270).
A lane of this function has 688 flops, which with the inverters that still
stand behind their QN take 951 cells, and its header search makes 16
compares of 32 bits, 520 AND-OR cells. We found no change that keeps the
function and comes near that figure, so the block stays short of the
specification's 128 lanes.
