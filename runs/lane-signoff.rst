..
   ===========================================================================
   lane-signoff.rst : first full sign-off run of the lane
   ===========================================================================

############
lane-signoff
############

``signoff run signoff/sova_lane.toml -j 4`` ran on the routed lane of
``lane-route`` (commit 1c07c41), with both modes at the slow, typical and fast
corners, in 52 minutes. A first attempt ended without a verdict when the
kernel's out-of-memory killer stopped the command's own process (9 GB) while
the top's detailed routing shared the machine. It was run again with four
cores.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 208 s
   PASS  slack        30 of 30 items passed, 509 s
   PASS  clocks       10 of 10 items passed, 943 s
   PASS  routing      6 of 6 items passed, 1778 s
   PASS  ir           2 of 2 items passed, 2035 s
   PASS  drc          3 of 3 items passed, 2588 s
   PASS  gatesim      22 of 22 items passed, 2971 s
   PASS  mutants      2 of 2 items passed, 3084 s
   FAIL  electrical   7 of 13 items passed, 506 s
           fail slew/func/SS: 48 pins over; worst g_slice[3].u_slice/tag_exchange[2]$_DFF_P_/SE
           0.3894 ns (at most 0.32)
   SIGNOFF FAIL sova_lane (not signed off): 26 passed; failed: electrical, record

The run's figures: worst setup slack +13.1 ps and worst hold slack +1.3 ps
over both modes and all corners, 66,266 timed endpoints, 44.7 mW on the bench's
workload, cell area 13,164 um2 on a core of 22,635 um2, 426,740 um of wire.

Two items failed. The slew of 48 scan-enable pins in slice 3 exceeds the
Liberty limit by up to 69 ps at SS: the branch of ``scan_en`` into that slice
was left with too few buffers when the flow repaired the net, which it does
with ``scan_en`` free and so treats as an ordinary input. An ECO that buffers
that branch is the next step. The record check needs ``runs/signoff.csv``,
which only a whole run with ``--record`` writes. Both are listed in
``signoff/pending``. The earlier unread-input failure of the upper half of
``cfg_wdata`` was fixed in the configuration, since no lane register field is
above bit 15.

The project's own checks on the routed lane:

=====================================  =====================================
check                                  result
=====================================  =====================================
clock tree, sign-off's SS parasitics   pass: insertion 384.5 ps, skew 74.7 ps,
                                       offsets -25.3 and +27.2 ps
cell shares                            pass: SLVT 16.23%, hold buffers 3.58%
floorplan and chains                   pass: utilization 58.49%, four chains
                                       of 4,024 and 4,025 flops
scan flush, routed netlist (Icarus)    pass: 4 chains, 8,150 shift edges,
                                       0 wrong or unknown bits, 1,081 s
=====================================  =====================================

Sign-off writes its parasitics as ``SS.spef``, ``TT.spef`` and ``FF.spef``.
The clock-tree and flat-timing targets of the Makefile were corrected to those
names after the first attempt failed on a missing ``slow.spef``.

lane-signoff-2: the run with --record
=====================================

``signoff run signoff/sova_lane.toml -j 4 --record`` on the same routed lane
(its ECO did not finish, run record lane-route), in 51 minutes while the top's
global routing ran beside it. It wrote the lane's figures to
``runs/signoff.csv`` (the file is written by that command).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 967 s
   PASS  clocks       10 of 10 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 2689 s
   PASS  gatesim      22 of 22 items passed, 2832 s
   PASS  mutants      2 of 2 items passed, 2990 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sova_lane:record: remove the row
   SIGNOFF FAIL sova_lane (not signed off): 26 passed; failed: record; open: electrical; ...

Every check but two passed, with the same figures as lane-signoff (setup +13.1
ps, hold +1.3 ps, 44.7 mW). The scan-enable slew stands open under its pending
row. The record item failed only because the row that had stood for it was
still in ``signoff/pending`` once the run had written its figures. The row is
removed. A run after that is needed for a verdict of OPEN, and the top's
``levels`` check reads it.

lane-signoff-3: after the stale row was removed
===============================================

``signoff run signoff/sova_lane.toml -j 4`` on the same routed lane, in 53
minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN sova_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

Every check passes but the scan-enable slew, which stands in
``signoff/pending``. The top's ``levels`` check reads this run. By the
tool's help an OPEN lane leaves the top open, so the top's pending row for
``levels`` was removed. No top run has read it yet.
