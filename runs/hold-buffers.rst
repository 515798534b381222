..
   ===========================================================================
   hold-buffers.rst : where the top's hold buffers sit
   ===========================================================================

############
hold-buffers
############

The top's hold buffers took 9.05% of its cell area on top-route-4 and 11.05%
in make-signoff-1, against the specification's limit of under 8%
(``scripts/check_cells.tcl``). Each buffer that repair named ``holdN`` was
traced through buffers to the start and end of its path and counted by class
(odb probe on the flow's databases, no timing):

==============================  =====================  ==========================
class                           top-route-4, routed    make-signoff-2, first top
==============================  =====================  ==========================
into a scan flop's SI           2,158 (157.3 um2)      2,290 (166.9 um2)
register to register            2,119 (154.5 um2)      1,790 (130.5 um2)
from ``smpN_*`` ports           620 (45.2 um2)         616 (44.9 um2)
from a lane output              316 (23.0 um2)         699 (51.0 um2)
into a bank SRAM input          507 (37.0 um2)         548 (39.9 um2)
into a delay-line SRAM input    257 (18.7 um2)         148 (10.8 um2)
from AHB ports                  222 (16.2 um2)         241 (17.6 um2)
from ``scan_lane_in`` ports     74 (5.4 um2)           63 (4.6 um2)
other ports                     45 (3.3 um2)           47 (3.4 um2)
total                           6,318 (460.6 um2)      6,442 (469.6 um2)
==============================  =====================  ==========================

The second column is the first top built for make-signoff-2 (commit
2c3630a, at global route), which the build of run record make-signoff
replaced before routing. Its lane outputs carry more buffers because the flow
now times the lane's view with the early derate that flat timing asks for
(run record flat-timing). The ports'
share, which the flow's 30 ps tightening of every early input delay
(``SOVA_PORT_HOLD_MARGIN``) sets, is 14 to 15% of the area. Scan links and
register-to-register paths are two thirds.

Scan links
==========

Of the 1,759 scan links with hold buffers in that build, 1,340 are in
the ``cclk`` chains, nearly all between flops on different leaf nets of the
tree. A link from a flop on an early leaf to one on a later leaf has only the
flop's clock-to-output at FF (30 to 38 ps) against the hold time, the 8 ps
uncertainty and the flow's hold margin of 15 ps, so about 7 ps of skew in
the wrong direction already needs a buffer:

.. code-block:: text

   u_lane_if1/u_tap_fifo/rd_data[10]$_DFFE_PN_/QN -> u_lane_if0/u_tap_fifo/rd_data[12]$_DFFE_PN_/SI
     launch clock 178.71 ps, capture clock 205.16 ps, clock-to-output 37.79 ps, slack +15.01 after repair

A trial on that build's tree database reordered the flops of each
``cclk`` and ``hclk`` chain after the tree, by bands of slow-corner arrival
(latest first) and by rows within a band, and repaired hold again with the
flow's margin:

====================  ====================  ==============================
arrival band          hold buffers          worst setup after repair
====================  ====================  ==============================
as stitched           5,518                 n/m
10 ps                 5,466                 -104.9 ps (a clock-gate enable)
2 ps                  5,052                 -96.2 ps (a clock-gate enable)
====================  ====================  ==============================

The order saves at most 8% of the buffers, since the bands follow the slow
corner and hold is checked at the fast one, and the trial broke setup on a
clock gate's enable. It was not put in the flow.

What is left
============

The share follows from the flow's two blanket margins, which were set because
global-route parasitics read long nets slower than extraction does (run record
top-eco). They are 15 ps of hold margin on every path and 30 ps on every early
input delay. Both are to be replaced by hold repair on extracted parasitics in
the ECO stage, which needs the ECO's routing to converge. The hold-buffer share
stays open in ``signoff/pending``.

make-signoff-3: the top on the routed lane's views, no port margin
==================================================================

Two causes were removed for make-signoff-3. The flow's 30 ps tightening of
every early input delay (``SOVA_PORT_HOLD_MARGIN``) is gone, and what
global-route wires hide at the ports is left to the ECO's hold repair on
extracted wires. The top is now built on the routed lane's views, whose
hold constraints at the lane's 51 constrained inputs read a median of
12 ps less at FF than the tree-stage views did (from 24 ps less to 13.5 ps
more), and whose clock-to-output arcs read 27 to 58 ps earlier, measured by
comparing make-signoff-2's two views arc by arc. The flow's 15 ps hold margin
stays. The table below gives the hold buffers of both builds.

==========================  ==================  ==================
                            make-signoff-2      make-signoff-3
==========================  ==================  ==================
hold buffers, tree stage    5,670               4,101
hold buffers, global route  901                 1,055
hold buffers, ECO           n/a                 1
share (``check_cells``)     9.20% (6,571)       7.36% (5,157)
top sign-off hold, FF       -2.1 ps             +9.2 ps
==========================  ==================  ==================

The ECO needed one hold buffer on the extracted routed top
(run record top-eco, top-eco-5), and sign-off's hold passes at every
corner in both modes. The share was read by ``check_cells.tcl`` on the ECO's
final database.

The margin before routing (trial hold-eco-1)
============================================

make-signoff-8 (run record make-signoff) failed the share at 8.00% (411.2 of
5,139.7 um2): the repair after the tree added 4,119 hold buffers, the repair
after global route 1,509 more, both with the top's margin of 15 ps on
estimated parasitics, and the ECO 13 on the extracted top with its margin of
8 ps. The trial built the top again from synthesis at commit 68fb4d8 with
``HOLD_SLACK_MARGIN`` at 8 ps instead of 15, on make-signoff-8's routed lane
(a worktree with the lane's folder linked from that build), with the thread
counts of ``make signoff`` (3 threads to global route, 12 for the route and
the ECO), from 18:47:46 to 20:09:42. Sign-off's timing groups then ran on it
(``signoff run signoff/sova_top.toml --only
parasitics,slack,electrical,corners,clocks -j 8``, a run of its own), then
the clock check and the four flat-timing sessions on that run's extraction
and make-signoff-8's lane run, then the four-state reset simulation and the
scan flush (``make -k -j2 own-top-scan own-top-reset``, 20:20 to 20:33):
reset ``PASS rtl`` and ``PASS netlist``, flush ``PASS sova_top flush``
(21 chains, 8,284 edges, ``scan_en`` protocol pass). The other checks of
sign-off (drc, lvs, gate-level simulation, equivalence, power, IR drop and
the rest) did not run on this top.

==============================  ========================  ========================
figure                          make-signoff-8 (15 ps)    hold-eco-1 (8 ps)
==============================  ========================  ========================
hold buffers after the tree     4,119 (300.3 um2)         2,441 (177.9 um2)
after global route              5,628 (410.3 um2)         3,835 (279.6 um2)
after the ECO                   5,641 (411.2 um2)         4,253 (310.0 um2)
hold-buffer share               8.00% (fails)             6.15% (5,038.2 um2)
global route, setup / hold      +1.15 / +8.92 ps          +0.78 / +3.64 ps
ECO before, setup / hold        +8.3 / +2.8 ps            +32.9 / -3.4 ps
ECO hold repair                 14 endpoints, 13 buffers  376 endpoints, 418
ECO after, setup / hold         +9.2 / +8.3 ps            +32.1 / +6.3 ps
sign-off setup SS / hold FF     +9.2 / +7.9 ps            +32.1 / +6.3 ps
clock slew at TT                26.9 ps                   26.9 ps
cclk insertion, skew            336.0, 57.2 ps            334.9, 56.5 ps
hist_read offset (plan -30)     -27.2 ps                  -28.0 ps
lclkN insertion, skew           488.4 to 521.3, 82.0 to   488.4 to 521.3, 82.0 to
                                82.3 ps                   84.1 ps
flat timing, worst              cclk +9.2, hold +0.9 ps   cclk +32.1, hold +0.9 ps
top detailed route, ECO route   31:02, 27:13              25:02, 25:12
wire after the route            467,326 um                463,623 um
==============================  ========================  ========================

The ECO's figures are the flow's SDC on the ECO's own extraction; the
sign-off row is sign-off's, the clock rows the clock check's, on each run's
extraction. In hold-eco-1 the ECO repaired 376 endpoints that the routed top
missed by up to 3.4 ps on extraction, and every other path kept the
narrower margin: the share fell by 1.85 points and setup at SS rose by
23 ps, since 1,388 fewer buffers load the paths. Flat timing's worst hold
(+0.9 ps) is inside the lanes and did not change. The top's margin is now
8 ps in ``flow/top/config.mk``; it has not yet been through a whole
``make signoff``.
