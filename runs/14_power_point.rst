IR drop at the power point
==========================

The specification holds the static drop to 3% per rail at 1.25 times the
power of all lanes retraining at once. Until now sign-off judged power and
IR drop over the whole workload run: a power-up, about 3,000 cycles of
steady PRBS data and the register reads. The workload now ends with a
retraining request that every enabled lane follows at once, and prints the
window from the rise of ``ad_train`` to its fall:

::

    FIGURE retrain_start_ns 4071.664
    FIGURE retrain_end_ns 4228.767
    FIGURE retrain_cycles 235
    FIGURE retrain_fe_data_toggle_pct 36.26
    FIGURE retrain_fe_edge_toggle_pct 38.91

During the window the far end sends what the specification says it sends
in training: filler words, one header, then the PRBS payload. The toggle
rates are the share of sample bits that change from one cycle to the next,
over all 80 lanes. Both levels' ``[power]`` tables point at the window
(``from_ns``, ``to_ns``), so sign-off's power and IR checks are judged
there.

Window against the whole run
----------------------------

Both levels at the layouts of ``9f20340``. The
window figures come from the whole sign-off runs of each level
(``signoff run signoff/NAME.toml --record``). The whole-run figures come
from ``--only power,ir`` runs of the same layouts with a copy of each
configuration that leaves the window out; for the top that copy gives each
tile its own whole-run power (34.70 mW), as the window run gives each tile
its window power (28.83 mW).

==================  =========  =========  ==========
Figure              Window     Whole run  Window/run
==================  =========  =========  ==========
Tile power at TT    28.83 mW   34.70 mW   0.83
Top power at TT     245.74 mW  296.43 mW  0.83
of which the tiles  230.67 mW  277.62 mW  0.83
Tile drop, VDD_RX   0.343%     0.382%
Tile drop, VSS      0.305%     0.343%
Top drop, VDD       1.352%     1.512%
Top drop, VDD_RX    1.254%     1.509%
Top drop, VSS       1.157%     1.394%
==================  =========  =========  ==========

The window draws 17% less than the whole run. The filler is one constant
word, so the sample registers and the phase detectors see fewer changes
than on the PRBS payload (36% of the data bits change a cycle, against
about half on random data), and the checkers, which the window also runs,
are a small share of a lane. The steady data, not the window, is the
highest power that the bench reaches, so the drops at the window sit under
those of the whole run at both levels.

Both levels added
-----------------

The top drops from its bumps to the tile pins and each tile from its pins
to its cells, so the drops on VDD_RX and VSS add. VDD feeds the top's own
cells alone. ``flow/checks/ir_sum.py`` reads both sign-off reports and
fails when a rail's sum times 1.25 passes 3% (``make checks-ir``):

::

    power at the power point: tile 28.83 mW, top 245.74 mW
    rail        top %   tile %    sum %    x1.25  limit %
    VDD_RX      1.254    0.343    1.596    1.995     3.00
    VSS         1.157    0.305    1.463    1.829     3.00
    VDD         1.352        -    1.352    1.691     3.00
    ir_sum: PASS

The same sums over the whole run give 2.364% (VDD_RX), 2.171% (VSS) and
1.890% (VDD) at 1.25 times, also within 3%. No share was exceeded, so the
grid was not changed.

The script was seen failing on a copy of the top's report with its VDD_RX
drop raised to 2.2% (``tests/cases/ir_over.py``, ``make check-cases``:
3.23% against 3%) and on a missing report.

Not checked
-----------

* The activity comes from a simulation without cell delays, so glitch
  power is left out at both levels.
* The window holds one retraining attempt of 235 cycles at one seed. A
  failed attempt, which repeats the window, was not measured.
* The top counts each tile at the power of the tile's own run, spread over
  its pins, and not at the tile's own current map.
