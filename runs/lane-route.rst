..
   ===========================================================================
   lane-route.rst : lane routing, finishing and GDS
   ===========================================================================

##########
lane-route
##########

The lane of ``lane-cts-2`` was routed on M1 to M6 and finished (fill cells,
GDS merge) with 8 threads. The first detailed-routing attempt was stopped by
the kernel's out-of-memory killer at 80% of its first pass (26 GB), while a
mutant proof of another run held 20 GB; the second attempt had the machine to
itself until its last pass.

Global routing had no overflow (M2 50.2%, M3 39.3%, M4 23.8% of their
resources). Detailed routing took 2 h 55 min and 30 GB at its peak:

.. code-block:: text

   elapsed time = 00:37:49   Number of violations = 30030.
   elapsed time = 00:53:27   Number of violations = 3943.
   elapsed time = 00:43:09   Number of violations = 2658.
   elapsed time = 00:20:51   Number of violations = 52.
   elapsed time = 00:12:04   Number of violations = 0.

Most of the first pass's violations were on M2 (end-of-line keep-out 8,622,
spacing 1,944, shorts 2,872), where the register-exchange rows put their pins
close together. Total wire length is 426,742 um.

The table below gives the routed lane against the tree stage. Timing is from
the flow's database and extracted parasitics (``6_final.spef``) at SS for setup
and FF for hold; clock figures are from ``scripts/check_clock_tree.tcl`` with
the same parasitics, cell shares from ``scripts/check_cells.tcl``, utilization
from ``scripts/check_floorplan.tcl`` (fill and decap left out).

=============================  ==============  ==============
figure                         lane-cts-2      lane-route
=============================  ==============  ==============
setup WNS / TNS (ps)           +0.2 / 0        +9.6 / 0
hold WNS at FF (ps)            +5.9            -0.56
insertion (ps)                 430.9           384.5
skew, offsets excluded (ps)    80.8            74.7
acs_early, plan -20 (ps)       -20.8           -25.3
acs_late, plan +20 (ps)        +32.0           +27.2
hold-buffer area share         3.42%           3.58%
SLVT share                     16.29%          16.23%
utilization                    53.13%          58.49%
DRC markers of the router      n/m             0
=============================  ==============  ==============

The two hold misses (-0.56 and -0.15 ps) are scan inputs, ``u_tap/llr_tap[1]``
and ``u_map/g_symbol[0].u_lsb/llr[2]``, so they matter in shift only. The
worst setup path ends at a clock gate's SE pin from ``scan_en``.

The routed lane is ``img/lane_route.png`` (the flow's own routing picture).
