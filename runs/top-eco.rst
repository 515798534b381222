..
   ===========================================================================
   top-eco.rst : top misses traced to global route, and the ECO
   ===========================================================================

#######
top-eco
#######

The top's sign-off misses of top-signoff-3 (hold on port paths, data slew on
the tap FIFO's read side, one bank leaf's clock slew, VSS drop) were traced on
top-route-3 with the flow's own databases. Each cause led to a change of the
flow, made before the first ``make signoff`` (run record make-signoff).

Hold on the port paths
======================

The same path was timed at FF with the flow's global-route parasitics on
``5_1_grt.odb`` and with sign-off's extraction on ``6_final.odb`` (probes
in openroad outside the flow, the lane's tree-stage views, fast corner
only):

.. code-block:: text

   global route   scan_lane_in[15] -> u_lane_if3/lane_smp_data[13]/SI   slack +33.9 ps
     port_buffer_9/Y   18.7 fF   data slew 122.7 ps   wire to SI 34.4 ps
     reference pin u_lane_if3/u_tap_fifo/mem[6][5]/CLK at 291.2 ps, capture clock 307.9 ps
   extracted      scan_lane_in[15] -> u_lane_if3/lane_smp_data[13]/SI   slack -19.4 ps
     port_buffer_9/Y   14.4 fF   data slew  71.8 ps   wire to SI 18.3 ps
     reference pin u_lane_if3/u_tap_fifo/mem[6][0]/CLK at 235.7 ps, capture clock 284.5 ps

Global routing estimates the long port nets and the lane crossing chain
slower than extraction, so a hold path from a port to a late register reads
25 to 38 ps better in the flow than at sign-off. With sign-off's extraction,
26 endpoints missed hold at FF, every one a sample register of a lane
interface (``D`` from ``smpN_*`` or ``SI`` from ``scan_lane_in``), worst
-21.8 ps. Inside the block the two parasitics agree to a few ps.

Fix: the SDC takes ``SOVA_PORT_HOLD_MARGIN`` from the flow (30 ps in the
top's configuration) and lowers every early input delay by it. Sign-off sets
its mode and reads the budgets unchanged.

Slew on the tap FIFO's read side
================================

.. code-block:: text

   Net net5587 (global route, SS)
    Wire capacitance: 74.296
    place5588/Y output (BUFx24_ASAP7_75t_L) (149, 159)
    u_lane_if0/u_tap_fifo/rd_data[15]$_DFFE_PN_/D input (538, 162)   slew 689.5 ps

The net was already over the 320 ps limit at global route, 389 um long
behind one BUFx24. The flow's slew repair at global route had buffered 47
nets, and its timing repair after it removed 12 buffers
(``RSZ-0059 Removed 12 buffers``), so this slew was never repaired again.

Fix: ``SKIP_BUFFER_REMOVAL = 1`` in the top's configuration, and
``top_post_grt.tcl`` repairs slew once more after the timing repair.

Clock slew of the bank leaves
=============================

At SS with sign-off's extraction, the slowest clock pins are the bank 1 leaf
with its SRAM's ``wclk`` (96.0 ps, against 79.4 ps at TT in top-signoff-3),
the lanes' ``lclk`` pins (74.4 to 85.2 ps) and the delay lines' SRAM clocks
(71 ps). The ECO below sizes up the drivers of clock pins over 60 ps at SS.

VSS drop
========

The core grid stopped at the lane macro grid's halo, which was the rows'
halo (1.08 um). The M5 straps of VSS then began at y = 151.177 um, north of
the rail at y = 150.66 um of the row next to each lane, and that rail had no
via along the lanes (``pdn_probe``: 4 vias over lane 0, 97 after the fix).
With the lane grid's halo at 0.27 um north and south, the flow's own drop
analysis of ``3_place.odb`` at SS, all straps fed:

=========================  ==============  ==============
grid                       VSS worst drop  VSS share
=========================  ==============  ==============
lane halo 1.08 um          156 mV          24.76%
lane halo 0.27 um          5.15 mV         0.82%
=========================  ==============  ==============

Sign-off's figure (its own sources) follows from the next sign-off run.

The ECO on the routed top (top-eco-1)
=====================================

``flow/scripts/top_eco.tcl`` on top-route-3 (``6_final.odb``, the routed
lane's views, 4 threads): extraction as sign-off makes it, the SDC read on
the final tree, clock-driver sizing, slew, setup and hold repair, then the
new and resized cells legalized with every other cell locked.

.. code-block:: text

   top_eco: before setup -8.2 ps, hold -21.8 ps, 13 slew violations
   top_eco: clock driver clkbuf_1_0__f_u_core\/g_bank\[1\].u_bank\/gated_clk_clone2 BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   ... 15 clock drivers sized up in two rounds; two were still over 60 ps at BUFx16f
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 21 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT   (setup +14.1 ps)
   [INFO RSZ-0032] Inserted 94 hold buffers.                              (hold +8.1 ps)
   top_eco: 134 cells moved or new, 263 nets to route again

Two earlier starts ended before routing, one on the route command's
iteration argument (``STA-0574``), one killed for memory while CI's proofs
ran beside it. The repairs closed setup, hold and slew on the extracted
parasitics. The detailed router, started with the old wires in place and only
the touched nets' wires removed, did not converge:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     356751
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 29560 violations.
       Completing 20% with 71935 violations.
       Completing 30% with 441891 violations.

against 370 violations at 20% of the first pass of the top's own detailed
route. It was stopped there. The router had guides for every net and read the
old wires as conflicts. The script now removes every signal wire after the
incremental global route and routes the whole top again from the guides, as
a fresh detailed route does (about an hour on 8 threads). That version has
not run yet, and ``top-eco`` is not part of ``make signoff``. The lane's
slew ECO (``lane-eco``, run record lane-route) left the old wires in place
too, which likely explains its growth to 8,473 violations.

The cause of top-eco-1's growth (probes on top-route-4)
=======================================================

The same routed top (top-route-4's ``6_final.odb``, the lane's routed views)
was given to the detailed router in a session of its own with each step of
the ECO added or left out, and only the first tenth of the router's first
pass was watched (2 threads each, probes outside the flow):

==========================================================  =========================
session before ``detailed_route``                           violations at 10%
==========================================================  =========================
database read, nothing else                                 51 (93 at 20%)
extraction, repairs, legalization, touched nets' wires      28,345
removed, incremental global route (the ECO as it was)
the same with no repair and no edit (0 cells, 0 nets)       28,655
no repair, no extraction (fillers removed, incremental      51
global route)
no repair, no incremental global route (with extraction)    28,655
==========================================================  =========================

The extraction is the cause. OpenRCX rewrites the wires that it reads in the
session's database, and the router then reads the unchanged block as
violations everywhere. The fillers, the incremental global route and the
edits themselves make no difference at this point. ``top_eco.tcl`` now
extracts the routed top in a session of its own (``SOVA_ECO_STEP=extract``)
and writes the SPEF, which the repair session reads, and it writes the
repaired database before its closing extraction. Routing again only the nets
whose pins changed or moved is the default once more
(``SOVA_ECO_REROUTE=touched``); ``all`` keeps the full reroute from the
guides.

top-eco-2 (the new form on top-route-4)
---------------------------------------

``top_eco.tcl`` in its new form on the same top (2 threads, a probe outside
the flow, routing only the touched nets):

.. code-block:: text

   top_eco: before setup 9.9 ps, hold -10.7 ps, 3 slew violations
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 16 nets.
   [INFO RSZ-0032] Inserted 116 hold buffers.
   top_eco: 128 cells moved or new, 129 nets to route again
   [INFO DRT-0157] Number of guides:     346099
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 131 violations.
       Completing 30% with 615 violations.
       Completing 50% with 1139 violations.
       Completing 70% with 1300 violations.

Setup before the repairs reads +9.9 ps, as sign-off read it on this layout.
Hold reads -10.7 ps because the ECO reads the flow's constraints, with the
30 ps tightening of the early input delays. The first pass no longer
explodes (1,300 violations at 70%, against 441,891 at 30% in top-eco-1), but
it was stopped there, since it held 18.7 GB while the lane's sign-off run of
make-signoff-2 reached 22.8 GB and the machine had no memory left. Whether
the later passes close the violations, and how long the ECO takes with more
threads, is not measured. ``top-eco`` stays out of ``make signoff`` until
it has run to the end once.

top-eco-3 (make-signoff-2's top)
--------------------------------

The new form on a copy of make-signoff-2's routed top, with the routed
lane's views (8 threads, outside ``make signoff``):

.. code-block:: text

   top_eco: before setup 22.0 ps, hold -10.5 ps, 1 slew violations
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   top_eco: 31 cells moved or new, 32 nets to route again
   [INFO DRT-0199]   Number of violations = 1358.
   [INFO DRT-0199]   Number of violations = 1212.
       Completing 40% with 1211 violations.
   [ERROR DRT-1231] Pin u_core/g_lane\[3\].u_lock/queue_taps\[0\]\[28\]$_DFFE_PP_/SI does not have access point
   Error: top_eco.tcl, 227 DRT-1231

Setup and the slew count before the repairs equal sign-off's on this top;
hold reads -10.5 ps against sign-off's -2.1 ps because the ECO reads the
flow's constraints, whose early input delays are tightened by 30 ps. The
router kept about 1,200 violations through two passes, though only 32 nets
were routed again: a fresh session reads some of the routed block as
violations (the database-only probe above found 93 by a fifth of its first
pass), and these fell slowly. In the third pass it stopped on a pin of an
untouched net with no access point, the fault that ``lane_eco.tcl`` answers
by removing that net's wires and routing again. ``top_eco.tcl`` does not do
that yet, so the ECO has not run to the end and stays out of ``make
signoff``.

top-eco-4 (make-signoff-2's top, retry past DRT-1231)
-----------------------------------------------------

The same top with the DRT-1231 retry of ``lane_eco.tcl`` added and 12
threads, the SDC read without the flow's port hold margin (a trial outside
the flow):

.. code-block:: text

   top_eco: before setup 22.0 ps, hold -10.5 ps, 1 slew violations
   [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   top_eco: 29 cells moved or new, 30 nets to route again
   [INFO DRT-0199]   Number of violations = 1357.
   [INFO DRT-0199]   Number of violations = 1212.
   [ERROR DRT-1231] Pin u_core/g_lane\[3\].u_lock/queue_taps\[0\]\[28\]$_DFFE_PP_/SI does not have access point
   top_eco: routing attempt 1 stopped on ...; net u_core/g_lane\[3\].u_lock/_0308_ is routed again
       Completing 10% with 1255 violations.
       Completing 20% with 1320 violations.

Hold read -10.5 ps before the repairs with and without the port margin, so
that figure is the lane view's early derate of the flow's SDC (0.92 on the
lane's arcs, which flat timing asks for), not the margin. The router's
passes each swept the whole top in about 15 minutes for 30 touched nets and
held about 1,200 violations. The same pin stopped the third pass at 40%, and
the second attempt started again near 1,300 violations. It was stopped after
35 minutes, the time in which the top's own detailed route converges from
its guides (34.5 minutes on 12 threads in make-signoff-2).

Routing only the touched nets therefore saves nothing on this router, which
sweeps every region in its first passes, and it does not converge. The ECO
now removes every signal wire after the placement edits and routes the top
again from its guides (``SOVA_ECO_REROUTE=all``), which only new and resized
cells change. The retry stays in ``flow/scripts/route_eco.tcl`` for both
levels' ECOs. ``top-eco`` is part of ``make signoff``.

top-eco-5 (make-signoff-3)
--------------------------

``make signoff`` now runs ``top-eco`` on the routed top (run record
make-signoff, make-signoff-3): extraction in its own session, then the repairs
on that extraction and the routed lane's views (12 threads), with every signal
wire removed after the placement edits and the top routed again from its
guides:

.. code-block:: text

   top_eco: before setup 7.1 ps, hold 7.7 ps, 1 slew violations
   top_eco: clock driver sram_clock_7 (ICGx4_ASAP7_75t_L) has no larger size here   (8 such)
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   top_eco: 7 cells moved or new, 39208 nets to route again
   [INFO DRT-0199]   Number of violations = 11809.
   [INFO DRT-0199]   Number of violations = 1296.
   [INFO DRT-0199]   Number of violations = 785.
   [INFO DRT-0199]   Number of violations = 36.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:29:54, elapsed time = 00:32:35, memory = 19744.33 (MB), peak = 23189.14 (MB)
   top_eco: after  setup 10.8 ps, hold 9.2 ps, 0 slew violations

The figures are the flow's SDC on the ECO's own extraction, with the lane
view's early derate of 0.92 that flat timing asks for. The top built on the
routed lane's views needed one hold buffer here (make-signoff-2's top, built
on the tree-stage views, needed 24 in top-eco-4). The slew repair took the
one pin over 0.32 ns (``u_lane_if3/u_cfg_channel/_249_/Y``, 0.345 ns) and
ten near it. The eight clock-gate clones that drive the banks' SRAM clock
pins read over the ECO's 60 ps clock-slew threshold at SS, which it cannot
size up since it sizes buffers only. Sign-off judges clock slew at TT. The
route from the guides converged in 32.6 minutes with a peak of 23.2 GB.

top-eco-6 (make-signoff-4)
--------------------------

The same stage on make-signoff-4's top, whose ``cclk`` tree changed (run
record top-cts, top-cts-12):

.. code-block:: text

   top_eco: before setup 7.0 ps, hold 8.4 ps, 2 slew violations
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 6 nets.
   [INFO RSZ-0033] No hold violations found.
   top_eco: 8 cells moved or new, 39127 nets to route again
   [INFO DRT-0199]   Number of violations = 11929.
   [INFO DRT-0199]   Number of violations = 1298.
   [INFO DRT-0199]   Number of violations = 731.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   top_eco: after  setup 11.5 ps, hold 6.3 ps, 0 slew violations

The repair needed no hold buffer, and the route from the guides converged in
33 minutes on 12 threads. Sign-off then read +11.5 ps of setup and +6.3 ps
of hold on its own extraction (run record make-signoff, make-signoff-4).

top-eco-7 (make-signoff-5)
--------------------------

The same stage on make-signoff-4's routed top, now with the clock step
ahead of the repair (run record top-cts, top-cts-13). The 56 threshold-voltage
swaps moved hold at FF from +8.4 to +7.8 ps before the repair, which added
one hold buffer:

.. code-block:: text

   top_eco: before setup 7.0 ps, hold 7.8 ps, 2 slew violations
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 6 nets.
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   top_eco: 9 cells moved or new, 39127 nets to route again
   [INFO DRT-0199]   Number of violations = 12175.
   [INFO DRT-0199]   Number of violations = 1159.
   [INFO DRT-0199]   Number of violations = 720.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   top_eco: after  setup 11.6 ps, hold 8.1 ps, 0 slew violations

The route converged in 32.3 minutes on 12 threads (peak 22.8 GB). Sign-off
read +11.6 ps of setup at SS and +8.1 ps of hold at FF on its own
extraction (run record make-signoff, make-signoff-5).
