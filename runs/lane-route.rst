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
mutant proof of another run held 20 GB. The second attempt had the machine to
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
and FF for hold. Clock figures are from ``scripts/check_clock_tree.tcl`` with
the same parasitics, cell shares from ``scripts/check_cells.tcl`` and
utilization from ``scripts/check_floorplan.tcl`` (fill and decap left out).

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

lane-eco: slew ECO on the routed lane, not finished
===================================================

Sign-off's electrical miss (48 scan-enable pins over the 0.32 ns Liberty
limit, run record lane-signoff) is on one net. The flow's own extraction of the
routed lane gives the same slews as sign-off's (0.389 ns on
``g_slice[3].u_slice/tag_exchange[2]$_DFF_P_/SE`` in both), so an ECO stage
can find its nets itself. All 48 pins are loads of ``net10486``, driven by a
BUFx6f placed during repair, with 73 SE loads spread over four slices. A Vt
swap of its driver alone brought the worst pin to 0.358 ns (LVT) and 0.340 ns
(SLVT), still over the limit.

``flow/scripts/lane_eco.tcl`` (``make -f flow/flow.mk lane-eco``) reads the
routed lane with its extraction, lists the nets of the pins that
``report_check_types -max_slew -violators`` reports, cuts each net's loads
into groups of at most 20 by location, drives each group from a BUFx4f at its
centre (``insert_buffer``), legalizes only the new buffers, destroys the
touched nets' wires and routes again with global routing's incremental mode
around the edit:

.. code-block:: text

   lane_eco: 48 report lines over the slew limit, on 1 nets: net10486
   lane_eco: net net10486, 74 loads in 4 groups
   lane_eco: eco_slew_buf_017307 drives eco_slew_net_017302 with 18 loads
   ...
   lane_eco: 4 buffers inserted

Detailed routing on the routed lane was the cost. With 4 threads its 0th
iteration covered the whole lane (about 7 minutes for each tenth), and at 13.5
minutes it stopped on a net that the ECO had not touched, far from the new
buffers:

.. code-block:: text

   [ERROR DRT-1231] Pin u_collector/slot\[2\]\[1219\]$_DFFE_PP_/SE does not have access point

The script now destroys that net's wire and routes again, up to eight times,
and the second attempt got past the point. Its 0th iteration then reported
6,380 violations at 60% and 8,473 at 80%, against 0 in the first tenths, and
peaked at 22 GB. After 91 minutes a memory guard stopped it, while the
top's detailed routing and sign-off shared the machine. The
stage is kept, outside ``make signoff``, and the lane's final database is the
routed one of ``lane-route``. The miss stays in ``signoff/pending``. What would
close it: repair the lane at global route with a slew margin (the top now
uses ``SLEW_MARGIN = 20``), or find why the ECO's routing grows violations on
untouched nets before running it again.

Routing time (make-signoff-2)
=============================

The lane's detailed route took 2 h 46 min on 8 threads in make-signoff-1, of
which the first two iterations took 35 and 51 minutes. Its guides put most of
the wire on the lowest layers, with the platform's stock derating of 0.25 on
every layer:

.. code-block:: text

   M2              528824        267302           50.55%
   M3              791413        310983           39.29%
   M4              607760        142532           23.45%
   M5              584019         22123            3.79%
   M6              371076          5310            1.43%

``flow/scripts/route_layers.tcl`` now sets the global router's derating per
layer (``SOVA_LAYER_ADJUSTMENT``: 0.6, 0.45, 0.2, 0.15 and 0.15 on M2 to M6)
at global routing, so that placement does not read it. On make-signoff-1's
lane tree the change moved M2's demand to 162,917 and M5's to 62,247, with no
overflow. The lane also routes on 12 threads now (``LANE_ROUTE_CORES``),
since the top's stages beside it take three. In make-signoff-2 the guides
read as below, and the table after them compares the two detailed routes.

.. code-block:: text

   M2              257322        162370           63.10%
   M3              539957        272372           50.44%
   M4              614024        236949           38.59%
   M5              651544         65638           10.07%
   M6              423096         13917            3.29%

===========================  ===================  ===================
detailed route               make-signoff-1       make-signoff-2
===========================  ===================  ===================
threads                      8                    12
iteration 0 violations       30,553 (35 min)      24,405 (21 min)
iteration 1                  4,092 (51 min)       2,996 (32 min)
iteration 2                  2,592 (42 min)       1,699 (22 min)
iteration 3                  86 (21 min)          51 (11 min)
last iterations              18, 18, 0 (17 min)   15, 10, 0 (6 min)
elapsed                      2 h 46 min           1 h 31 min
CPU time                     21 h 18 min          16 h 59 min
peak memory                  28.1 GB              29.6 GB
===========================  ===================  ===================

CPU time fell by a fifth with the derating alone, and the elapsed time by
45% with the threads as well. How much of each is the derating was not
separated by a run at the same thread count.

Global-route layer trial (lane-grt-1)
=====================================

``scripts/grt_layers.tcl`` routed make-signoff-2's lane globally again from
its ``5_1_grt.odb`` (after the flow's repair at global route) under three
sets of layer adjustments, on 4 threads (the third also on 3 threads with
the committed script, which gave the same report). Each took about ten
minutes, most of it in pin access. Demand per layer, from the congestion
report (resource in brackets where it changed):

=========  =====================  =====================  =====================
layer      A: 0.6 0.45 0.2        B: 0.6 0.6 0.45        C: 0.7 0.6 0.45
           0.15 0.15 (the flow)   0.1 0.1                0.1 0.1
=========  =====================  =====================  =====================
M2         164,215 (257,325)      163,338                126,946 (183,991)
M3         273,711 (539,957)      226,264 (389,428)      225,817
M4         234,930 (614,024)      191,824 (414,411)      211,087
M5         63,594 (651,544)       110,708 (658,807)      114,022
M6         14,069 (423,096)       60,710 (479,740)       75,638
overflow   0                      0                      0
wire       580,440 um             583,750 um             584,321 um
=========  =====================  =====================  =====================

Set C takes 23% of the demand off M2, where the first pass of the lane's
detailed route leaves most of its violations, and 18% off M3, for 0.7% more
guide length and no overflow; M5 and M6 take it. Whether it shortens the
detailed route, and what it does to the lane's timing, has not been
measured: that needs a full lane run (about 2 h), which did not fit beside
make-signoff-6, whose lane detailed route alone holds 22 to 30 GB. Set C is
the next change to run for the lane's routing time.

Set C in the flow (make-signoff-7)
----------------------------------

make-signoff-7 (commit 8b3f22c, run record make-signoff) built the lane
with set C in ``flow/lane/config.mk`` and its detailed route on 15 threads
(12 before). Its global route (flow, after repair) had no overflow, with
demand on M2 of 125,276 against 162,370 in make-signoff-6 and on M3 224,299
against 272,372. The detailed route's passes against make-signoff-6's (12
threads, set A), violations after each pass and minutes:

=====  ======================  ======================
pass   make-signoff-6 (A, 12)  make-signoff-7 (C, 15)
=====  ======================  ======================
0      24,405, 23.6            21,525, 22.9
1      2,996, 39.7             1,909, 34.7
2      1,699, 25.9             974, 18.6
3      51, 12.8                22, 9.3
end    0, 1:48:54 in all       0, 1:32:21 in all
=====  ======================  ======================

The flow's step took 1:36:11 against 1:52:54 (15% less), with 20 h 38 min
of CPU against 20 h 25 min and a peak of 30.8 GB against 28.9 GB. The
thread count and the adjustments changed together, so the share of each is
not known; the CPU time rose with the threads for a route with fewer
violations at every pass. The routed wire per layer moved as the guides
did (sign-off's ``routing`` figures, um):

=====  ==============  ==============
layer  make-signoff-6  make-signoff-7
=====  ==============  ==============
M2     86,362          69,468
M3     161,622         133,035
M4     135,642         117,662
M5     33,863          61,169
M6     8,236           42,419
all    425,725         423,753
=====  ==============  ==============

The lane's sign-off run passed with setup +40.0 ps at SS (+23.1 before) and
hold +0.9 ps at FF (+1.1 before), IR drop 0.29% and 0.39%, and 44.16 mW.
