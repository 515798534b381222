..
   ===========================================================================
   make-signoff.rst : make signoff from an empty build folder
   ===========================================================================

############
make-signoff
############

make-signoff-1
==============

``make signoff SIGNOFF_RECORD=--record`` in a checkout of its own, with
``build/`` an empty folder outside it, beside other work on the machine. The
lane ran with 8 threads, the top with 6, and the sign-off runs with
``-j 4``.

Starts
------

The first start (commit be6055a) ran the lane to its tree and views, and
then stopped where the lane's routing and the top's flow first ran side by
side under ``make -j2``: the flow's own Makefile, given the parallel job
server, lost the order of its stage files.

.. code-block:: text

   make[2]: *** No rule to make target '.../sova_lane/results/asap7/sova_lane/base/5_1_grt.sdc',
   needed by '.../sova_lane/results/asap7/sova_lane/base/5_route.sdc'.  Stop.

The flow is now called with ``-j1`` inside the parallel steps, and the build
folder was emptied for the second start (commit fcfd869, at 13:25). Its
checkout was moved forward twice during the lane's first steps, to efdebb8
(the top's port hold margin and last slew repair) and 0f4ecd4 (the ECO left
out of ``make signoff``). Neither changed an input of the lane, and the top
had not started. The running make, however, had read the Makefile of
fcfd869, whose third step still held the top's ECO, so at the start of that
step (16:51) the run was stopped and started a third time at 0f4ecd4. Both
levels' folders were kept by their digests:

.. code-block:: text

   flow_stamp: .../build/flow/sova_lane kept, inputs unchanged (35 files)
   flow_stamp: .../build/flow/sova_top kept, inputs unchanged (56 files)

and the run went on from the lane's views and the top's global route, with
nothing built twice but the lane's views and clock figures (a few minutes).

Stages
------

The flow's own elapsed times, by stage:

=====================  ==========  ==========
stage                  lane        top
=====================  ==========  ==========
synthesis              2:25        1:15
floorplan              1:09        0:53
placement              6:00        4:17
clock tree             7:13        5:17
global route           7:30        18:31
detailed route         2:51:38     (running)
fill, report, GDS      5:01        (running)
=====================  ==========  ==========

The lane's tree (its own check, tree stage): insertion 426.6 ps, skew 81.6
ps, acs_early -25.6 ps (plan -20), acs_late +28.8 ps (plan +20). The top's
global route: setup +3.9 ps after repair, hold +15.0 ps, 169 hold buffers,
4 slew misses after the last repair, repaired with 3 buffers.

The lane's sign-off run
-----------------------

``signoff run signoff/sova_lane.toml -j 4 --record`` ran beside the top's
detailed routing. Its first checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 46 s
   FAIL  structure    4 of 7 items passed, 52 s
           fail loop: 16 combinational loops not listed under [[allow]] what = "loop": (port_buffer_0), (port_buffer_1), ...
           fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": cfg_rdata[16], ...
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 189 s
   PASS  crossings    2 of 2 items passed, 372 s
   FAIL  equiv        4 of 6 items passed, 844 s
           fail outputs: 16 of 89 outputs differ from the synthesised netlist: cfg_rdata[16], ...
           fail loops: only in the final netlist: the loop through cfg_rdata[16], ...

The port buffers that ``post_cts.tcl`` adds after the tree were meant for
the top (top-signoff-1) but ran in the lane too, where this is their first
build. ``cfg_rdata[16]`` to ``[31]`` are constant outputs, each driven by a
tie cell on a net of the port's own name. The step moved the port behind a
buffer, and the netlist then ties and buffers the same name:

.. code-block:: text

   BUFx2_ASAP7_75t_R port_buffer_0 (.A(cfg_rdata[16]),
       .Y(port_buffer_0_net));
   TIELOx1_ASAP7_75t_L \u_config/_7570__378  (.L(cfg_rdata[16]));
   assign cfg_rdata[16] = port_buffer_0_net;

The step now runs only where ``SOVA_PORT_BUFFERS`` is set, in the top's
configuration. The lane of this run keeps the fault.

At 17:15 the kernel's out-of-memory killer ended the run (exit 137), when
its own Python process held 22.4 GB beside the top's detailed route
(18.4 GB) and a CI check started in another folder:

.. code-block:: text

   Out of memory: Killed process 29582 (openroad.bin) ... anon-rss:509956kB ... oom_score_adj:500
   Out of memory: Killed process 19513 (python3) ... anon-rss:22392792kB ... oom_score_adj:0
   /bin/bash: line 2: 19513 Killed                  signoff run signoff/sova_lane.toml -j 4 --record --out build/signoff/sova_lane

``make signoff`` went on, since each part's exit code is only judged at the
end (``build/signoff/sova_lane.status`` holds 137).

The top's sign-off run
----------------------

``signoff run signoff/sova_top.toml -j 4 --record`` on the top of this build
(the tree of commit 0f4ecd4, top-cts-5's steps, with the port hold margin,
the last slew repair and the new power grid). The checks that had ended at
18:28:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 47 s
   PASS  placement    4 of 4 items passed, 108 s
   OPEN  electrical   7 of 13 items passed, 181 s
           fail slew/func/SS: 3 pins over; worst place6441/A 0.3948 ns (at most 0.32), wire15068/A 0.3651 ns (at most 0.32)
   FAIL  slack        41 of 43 items passed, 182 s
           fail pending/hold/*: nothing fails under the pending row sova_top:slack:hold/*: remove the row
           fail setup/func/SS: -0.005822 ns (at least 0), u_lane_if0/u_tap_fifo/rd_bin[0]$_SDFFE_PN0N_/QN to
           u_lane_if0/u_tap_fifo/rd_data[14]$_DFFE_PN_/D; 1 of 11535 endpoints miss, by 0.005822 ns in all
   OPEN  clocks       38 of 40 items passed, 470 s
           fail slew/func/TT: 87.55 ps (at most 60), u_core/g_bank[1].u_bank/forward_data[49]$_DFF_P_/CLK; 12 of 5102 pins over
   PASS  exceptions, constrained, sdc, grid, crossings, lvs, coverage, bench, macros, power, routing

Hold passes in both modes at every corner (the port hold margin), the port skew
passes on every clock, and the data slew misses fell from 13 pins to 3. Setup
misses by 5.8 ps on the tap FIFO read path of lane 0, and the bank 1 clock leaf
is slower than on top-route-3 (87.6 against 79.4 ps at TT), since this tree has
no driver sizing. The hold row was removed from ``signoff/pending`` after the
run had started.

Later checks of the same run:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1589 s
   FAIL  ir           2 of 3 items passed, 1664 s
           fail pending/drop/VSS: nothing fails under the pending row sova_top:ir:drop/VSS: remove the row
   PASS  equiv        6 of 6 items passed, 1701 s
   PASS  rtl          7 of 7 items passed, 2073 s
   PASS  mutants      2 of 2 items passed, 2222 s

The grid change holds at sign-off: its own analysis reads 0.65% on VDD and
0.67% on VSS (4.54 and 4.69 mV), against 20.7% on VSS for top-route-3. The
rtl proof passes with the lock queues under ``[[retimed]]``. The VSS row
was removed from ``signoff/pending``.

The run ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4830 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sova_lane: no run of its own has judged this GDS; see 'signoff help levels'
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sova_top (not signed off): 24 passed; failed: ir, slack, levels; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

ir and slack failed on rows that no longer had a miss under them (removed
since) and slack on the 5.8 ps setup miss, and levels on the lane's missing
run.
Its figures are now the sova_top rows of ``runs/signoff.csv``: setup -5.8
ps, hold +6.7 ps, 5,117.2 um2 of cells, 362,502 um of wire, 58.8 mW.

The own checks
--------------

.. code-block:: text

   check_floorplan: pass                                      (lane and top)
   PASS  lclk insertion 383.8 ps, limit 560 ps (16098 sinks)  (lane, routed)
   PASS  lclk skew 75.4 ps with offsets excluded, limit 100 ps
   PASS  lclk group acs_early offset -30.2 ps, planned -20.0 ps, within 20 ps (2648 sinks)
   PASS  lclk group acs_late offset +23.5 ps, planned +20.0 ps, within 20 ps (2256 sinks)
   FAIL  lclk0 insertion 564.3 ps, limit 560 ps (281 sinks, u_lane0/lclk at 50.7 ps)
   FAIL  lclk0 skew 225.2 ps with offsets excluded, limit 100 ps
         (lclk1..3: insertion 541.2 to 549.9 ps, pass; skew 205.2 to 215.0 ps, fail)
   FAIL  cclk insertion 396.3 ps, limit 350 ps (3836 sinks)
   FAIL  cclk skew 126.8 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -24.4 ps, planned -30.0 ps, within 20 ps (72 sinks)
   PASS  SLVT share 16.36% (14702 of 89875 cells), limit 32%                     (lane)
   PASS  hold-buffer share 3.40% (6126 buffers, 446.6 of 13148.2 um2), under 8%  (lane)
   PASS  SLVT share 16.05% (6345 of 39524 cells), limit 32%                      (top)
   FAIL  hold-buffer share 11.05% (7760 buffers, 565.7 of 5117.2 um2), under 8%  (top)
   FAIL  128 loaded nets lack parasitics, as at u_lane0/port_buffer_0/Y ...      (flat timing)
   FAIL  func   slow   cclk                   setup        -5.8  u_lane_if0/u_tap_fifo/rd_bin[0]$_SDFFE_PN0N_/QN -> ...
   FAIL  func   slow   lclk0                  hold        -30.7  scan_lane_in[3] -> u_lane_if0/lane_smp_data[14]$_DFF_P_/SI

This build's top has the tree of top-cts-5, so its clock figures are those of
top-route-3 again. top-route-4 and top-cts-11 hold the tree changes (run
records top-route and top-cts). Flat timing fails on its own terms. The lane's
sign-off run had written its netlist and extraction before it was ended, and
the port buffers' nets of the lane's constant outputs (above) are not matched
between the two, so 128 loaded nets have no parasitics. The rest is timed as
given.

The last own checks and the verdict:

.. code-block:: text

   PASS rtl (41 s)                 four-state reset simulation, control outputs with X 0
   PASS netlist (561 s)
   sova_lane netlist .../sova_lane/results/asap7/sova_lane/base/6_final.v
     net port_buffer_0_net has two drivers
   FAIL sova_lane flush
   FAIL sova_top flush             (the lane's chain trace was not written)
   signoff: sova_lane exit 137
   signoff: sova_top exit 1
   signoff: own-checks exit 2
   make signoff exit 2

The four-state reset simulation passes on the RTL and the routed top. The
scan flush found the same port-buffer fault in the lane's netlist and could
not trace the top's chains through the lane without it. The third start took
184.5 minutes to the verdict (13:25 to 19:55 from the second start). What
failed is the next work: the lane without port buffers and with its slew
margin through a complete sign-off run, the top with the tree of top-cts-11,
and both sign-off runs with the machine to themselves (the lane's own run
held 22.4 GB).

make-signoff-2
==============

The second ``make signoff SIGNOFF_RECORD=--record``, in a checkout of its own
with ``build/`` an empty folder outside it. The lane was built first by its
own targets (``make lane-abstract-cts lane-clock``, then ``make
lane-abstract``, commit 61df3c9, from 20:56), and the top's placement, tree
and global route by ``make top-grt`` beside the lane's routing. The top was
built three times while the lane routed: the first (7ddcc35) was stopped to
add the lane view's early derate (run record flat-timing), and the second
(2c3630a) missed the crossing bound of lane 0's reset by 61 ps at global
route, which led to the new form of the lane-crossing step
(run record slew). The third (0a72514) is the top of this run. ``make
signoff`` itself started at 23:14 on commit 0438613, which differs from
0a72514 in records only, and kept both levels by their digests:

.. code-block:: text

   flow_stamp: .../build/flow/sova_lane kept, inputs unchanged (37 files)
   flow_stamp: .../build/flow/sova_top kept, inputs unchanged (62 files)

Stages
------

The flow's own elapsed times, by stage (h:min:s):

=====================  ==============  ==============
stage                  lane            top
=====================  ==============  ==============
synthesis              1:45            0:51
placement              5:07            4:02
clock tree             6:49            5:28
global route           10:24           9:46
detailed route         1:34:49 (12)    34:33 (12)
fill, report, GDS      3:42            7:15
views, clock figures   about 5 min     n/a
=====================  ==============  ==============

The lane took 127 minutes from synthesis to its views (20:56 to 23:04), its
detailed route 1 h 31 min against 2 h 46 min in make-signoff-1
(run record lane-route). The top's detailed route took 32.7 minutes of
router time on 12 threads (55 minutes on 6 in make-signoff-1), with a peak of
20.9 GB. The top's routing ran alone from 23:18 to 00:00, and the lane's
sign-off run started at 00:00.

The lane's sign-off run
-----------------------

``signoff run signoff/sova_lane.toml -j 4 --record``, from 00:00 to 00:50.
Until 00:19 it shared the machine with top-eco-2 (run record top-eco) and
a run of CI's flow and early checks in another folder. top-eco-2 was
stopped when free memory reached zero, while the run's Python process held
22.8 GB:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 878 s
   PASS  slack        30 of 30 items passed, 880 s
   PASS  clocks       10 of 10 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 2424 s
   PASS  gatesim      22 of 22 items passed, 2546 s
   PASS  mutants      2 of 2 items passed, 2665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sova_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The scan-enable slew of lane-signoff-3 is gone with the enable buffered by
slice and unit (run record slew). The run's figures, as written to
``runs/signoff.csv``:

=========================  ==================  ==================
figure                     lane-signoff-3      make-signoff-2
=========================  ==================  ==================
setup slack, worst         +13.1 ps            +23.1 ps
hold slack, worst          +1.3 ps             +1.1 ps
power (bench workload)     44.73 mW            44.39 mW
cell area                  13,164.2 um2        13,150.4 um2
wire length                426,742 um          425,725 um
electrical (slew)          48 pins over        pass
verdict                    OPEN                SIGNOFF PASS
=========================  ==================  ==================

The top's sign-off run
----------------------

``signoff run signoff/sova_top.toml -j 4 --record``, from 00:50 to 02:15,
alone but for the layout pictures and, from 01:37, the own checks' flat
timing, cell shares and clock trees run a first time in the same folder:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 539 s
           fail slew/func/SS: 1 pins over; worst u_lane_if3/u_cfg_channel/_251_/Y 0.3272 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_lane_if3/u_cfg_channel/_251_/Y 0.3272 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 543 s
           fail hold/func/FF: -0.002096 ns (at least 0), u_lane1/llr_data[8] to u_lane_if1/llr_data[8]$_DFF_P_/D; 1 of 11114 endpoints miss, by 0.002096 ns in all
           fail hold/shift/FF: -0.002096 ns (at least 0), u_lane1/llr_data[8] to u_lane_if1/llr_data[8]$_DFF_P_/D; 1 of 11114 endpoints miss, by 0.002096 ns in all
   PASS  clocks       40 of 40 items passed, 1303 s
   PASS  ir           2 of 2 items passed, 1871 s
   PASS  gatesim      22 of 22 items passed, 2080 s
   PASS  drc          3 of 3 items passed, 5338 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sova_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The four misses of make-signoff-1 that this build set out to close are
closed at sign-off: the tap FIFO's setup (worst setup now +22.0 ps, on a
delay-line address in the core), the data slew of the lane crossings, bank
1's clock slew (worst clock pin 32.1 ps at TT, against 60) and ``levels``,
which passes on the lane's own SIGNOFF PASS of the same GDS. Two new misses
are left. One LLR capture at the top misses hold by 2.1 ps at FF: the flow
repaired it against the lane's tree-stage views, which put that pin's
clock-to-output at 337.5 ps where the routed lane's views that sign-off reads
give 279.2 ps (run record flat-timing). A gate output in lane 3's
configuration channel has 0.327 ns of slew against 0.32 at SS. Both are the
ECO's work on the routed top (run record top-eco), which has not yet run
to the end, and both stand in ``signoff/pending``. The table below compares
the top's two sign-off runs.

=========================  ==================  ==================
figure                     make-signoff-1      make-signoff-2
=========================  ==================  ==================
setup slack, worst         -5.8 ps             +22.0 ps
hold slack, worst          +6.7 ps             -2.1 ps (1 endpoint)
data slew over 0.32 ns     3 pins (0.395)      1 pin (0.327)
clock slew, worst at TT    87.6 ps             32.1 ps
IR drop VDD / VSS          0.65% / 0.67%       1.29% / 1.29%
power                      58.82 mW            237.18 mW
cell area                  5,117.2 um2         5,205.9 um2
wire length                362,502 um          461,122 um
levels                     fail (no lane run)  pass
verdict                    FAIL, 24 passed     FAIL, 27 passed
=========================  ==================  ==================

The top's power and IR drop now count the four lanes at the lane run's own
power (44.39 mW each), which make-signoff-1 could not, since its lane run
was killed. The wire grew by 99 mm. The tap FIFOs' storage outputs, which
now cross to the core, were estimated at about 100 mm from the placement
(run record tap-fifo-read), and the lane-crossing chains add to it.

The layout pictures of this run are ``img/top_ms2.png`` and
``img/lane_ms2.png`` (``make pictures PICTURE_STAGE=6_final``).

The project's own checks
------------------------

``make own-checks`` on the two routed levels, with sign-off's extraction
(flat timing, cell shares and clock trees had run once before in the same
folder, from 01:37, with the same results):

.. code-block:: text

   check_floorplan: pass                                                         (lane, top)
   PASS  lclk insertion 373.5 ps, limit 560 ps (16098 sinks)                      (lane)
   PASS  lclk skew 80.8 ps with offsets excluded, limit 100 ps
   PASS  lclk group acs_early offset -27.6 ps, planned -20.0 ps, within 20 ps (2648 sinks)
   PASS  lclk group acs_late offset +25.9 ps, planned +20.0 ps, within 20 ps (2256 sinks)
   PASS  lclk0 insertion 478.8 ps, limit 560 ps (281 sinks, u_lane0/lclk at 105.3 ps)   (top)
   PASS  lclk1 skew 86.4 ps with offsets excluded, limit 100 ps
   PASS  cclk insertion 344.7 ps, limit 350 ps (3836 sinks)
   FAIL  cclk skew 82.0 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -13.6 ps, planned -30.0 ps, within 20 ps (72 sinks)
   PASS  SLVT share 16.28% (14630 of 89854 cells), limit 32%                      (lane)
   PASS  hold-buffer share 3.37% (6074 buffers, 442.8 of 13150.4 um2), under 8%
   PASS  SLVT share 15.96% (6339 of 39706 cells), limit 32%                       (top)
   FAIL  hold-buffer share 9.20% (6571 buffers, 479.0 of 5205.8 um2), under 8%
   PASS  every loaded net has parasitics                                          (flat timing)
   FAIL  func   fast   lclk1                  hold         -7.1  u_lane1/u_map/g_symbol[0].u_msb/llr[2]$_SDFF_PN0_/QN -> u_lane_if1/llr_data[8]$_DFF_P_/D
   PASS  func   slow   cclk                   setup        22.0  u_core/g_lane[3].u_lock/read_index[3]$_SDFFE_PP0P_/QN -> ...
   PASS  func   slow   path delay             setup        50.4  u_lane_if0/u_tap_fifo/mem[3][2]$_DFFE_PP_/QN -> u_lane_if0/u_tap_fifo/rd_data[2]$_DFFE_PN_/D
   PASS rtl (38 s)                 four-state reset simulation, control outputs with X 0

Every ``lclkN`` limit now passes after routing (make-signoff-1: lclk0
insertion 564.3 ps, skew up to 225.2 ps), and so does ``cclk``'s insertion
(396.3 ps before). ``cclk``'s skew misses by 2.0 ps. Flat timing passes every
setup, the tap FIFO's crossing included, and every hold but the LLR capture
that sign-off also misses. The scan-input misses of make-signoff-1 are gone
(run record flat-timing).

The scan flush and the verdict:

.. code-block:: text

   RESULT chains 4, failing 0, edges 8150
   PASS sova_lane flush
   RESULT chains 21, failing 0, edges 8284
   PASS sova_top flush
   signoff: sova_lane exit 0
   signoff: sova_top exit 1
   signoff: own-checks exit 2
   make signoff end rc=2 Sat Dec 26 03:15:19 UTC 2026 240 min

``make signoff`` took 240 minutes from its start (23:14) to its verdict, with
both levels' builds already made. From the lane's synthesis (20:56) it was 6 h
19 min, which includes the two top builds that were replaced while the lane
routed (about 45 minutes of top work, run beside the lane) and 15 minutes of
restarts. Counting the stages alone, one pass from an empty folder is about 2 h
7 min to the lane's views (the top's placement, tree and global route, 22
minutes, beside them), 42 minutes for the top's routing and finish, 50 minutes
for the lane's sign-off, about 90 minutes for the top's (its DRC alone took 89
minutes, with the other checks beside it) and 60 minutes for the own checks:
about 6 h 10 min, against the goal of 4.5 hours. With one large job at a time
no run was killed for memory. The top's DRC and the own checks, which run after
it, are now the longest steps after the lane's routing.

make-signoff-3
==============

Commit 88888e9. The top is built on the routed lane's views and clock
figures, without the flow's port hold margin, with a gate clone on each
bank SRAM clock pin, and ``make signoff`` runs the top's ECO
(run record top-eco, top-eco-5). The lane's inputs are those of
make-signoff-2, so its folder was a copy of make-signoff-2's lane, kept by
its digest. This run is not from an empty folder.

How it ran
----------

The top was built by its own targets before ``make signoff`` started, in a
worktree of the same input content: ``lane-abstract lane-clock top-grt``
from 04:00 (top global route done at 04:31, 3 threads), then ``top-final``
from 04:37, whose detailed route took 34.7 minutes on 12 threads. Checking
out the commit in that worktree during the run renewed the dates of the
top's configuration and SDC, and the flow's make then began the top again
from synthesis after routing. It was stopped in its tree stage at 05:18.
Those stages (synthesis to placement) were rewritten with the same inputs,
and the routed database stayed.

``make signoff SIGNOFF_RECORD=--record`` started at 05:18 and kept both
levels by their digests:

=====================================  ==============  ===================
step                                   time            result
=====================================  ==============  ===================
lane views and clock figures           05:18 to 05:21  kept lane
lane sign-off, beside top-grt (kept)   05:21 to 06:06  SIGNOFF PASS, 27
top finish, ECO, final report, GDS     06:06 to 06:58  converged, 0 DRC
lane own checks, beside the ECO        06:07 to 06:24  pass
top sign-off                           06:58 to 08:03  killed (memory)
top own checks                         08:03 to 08:19  killed (memory)
=====================================  ==============  ===================

At 08:03 a partial CI run in another folder (``check-rtl``, whose top
``design`` check ran Yosys at 24.8 GB) shared the machine with the top's
sign-off run, and the kernel's OOM killer ended the sign-off run and then
the top's own checks. The top's sign-off passed every check but ``drc``,
``levels`` and the figures before it was killed (``slack``, ``electrical``,
``clocks`` and ``ir`` among them). ``make signoff-top`` and
``make signoff-own-top`` were run again from 08:37, alone, followed by
``make signoff-verdict``.

The top's sign-off run
----------------------

``make signoff-top SIGNOFF_RECORD=--record`` from 08:37 to 10:22, alone but
for the top's own checks from 09:54 (``make signoff-own-top``, which reads
the run's SPEF, started once the run had written it, when its DRC windows
were the only work left):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 414 s
   PASS  slack        42 of 42 items passed, 418 s
   PASS  clocks       40 of 40 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 806 s
   PASS  ir           2 of 2 items passed, 2336 s
   PASS  gatesim      22 of 22 items passed, 2844 s
   PASS  equiv        6 of 6 items passed, 2894 s
   PASS  mutants      2 of 2 items passed, 3476 s
   PASS  drc          3 of 3 items passed, 6172 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below sets the top's figures against make-signoff-2.

=========================  ==================  ==================
figure (sova_top)          make-signoff-2      make-signoff-3
=========================  ==================  ==================
setup, SS                  +22.0 ps            +10.8 ps
hold, FF                   -2.1 ps             +9.2 ps
worst data slew            0.327 ns (fail)     within 0.32 ns
clock slew, TT             32.1 ps             30.7 ps
IR drop                    1.29%               1.29%
power (lanes included)     237.18 mW           237.26 mW
cell area                  5,205.9 um2         5,108.6 um2
wire length                461,122 um          459,526 um
=========================  ==================  ==================

The worst setup path ends at a delay line's SRAM address pin
(``u_core/g_lane[3].u_delay_line/u_ram/u_ram/addr_in[0]``), so that figure
rests on the SRAM's typical-only view and is an estimate. The worst hold is
``u_ahb_slave/bridge_write`` from ``ahb_hwrite``. The DRC took 103 minutes
(89 in make-signoff-2). The lane's run renewed nothing in
``runs/signoff.csv``, since its figures equal make-signoff-2's, and the top's
run renewed its rows.

The own checks and the verdict
------------------------------

The lane's own checks ran beside the ECO (06:07 to 06:24), the top's after
its sign-off run had written its SPEF (09:54 to 10:36):

.. code-block:: text

   check_floorplan: pass                                                        (lane, top)
   PASS  lclk insertion 373.5 ps, limit 560 ps (16098 sinks)                     (lane)
   PASS  lclk0 insertion 517.4 ps, limit 560 ps (281 sinks, u_lane0/lclk at 143.9 ps)   (top)
   PASS  lclk1..3 insertion 481.9 to 483.7 ps, skew 80.8 ps each
   FAIL  cclk insertion 362.4 ps, limit 350 ps (3836 sinks)
   FAIL  cclk skew 101.4 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -17.0 ps, planned -30.0 ps, within 20 ps (72 sinks)
   PASS  hold-buffer share 3.37% (6074 buffers, 442.8 of 13150.4 um2), under 8%  (lane)
   PASS  hold-buffer share 7.36% (5157 buffers, 375.9 of 5108.6 um2), under 8%   (top)
   PASS  SLVT share 16.55% (6337 of 38300 cells), limit 32%                      (top)
   flat timing: every clock passes in both modes at SS and FF
   PASS rtl (51 s), PASS netlist (538 s)                                         (four-state reset)
   PROTOCOL PASS scan_en changes 3, checked 3, violations 0, least 18.000 ns before an edge (at least 16.000) ...
   RESULT chains 4, failing 0, edges 8150       PASS sova_lane flush
   RESULT chains 21, failing 0, edges 8284      PASS sova_top flush
   signoff: sova_lane exit 0
   signoff: sova_top exit 0
   signoff: own-checks-lane exit 0
   signoff: own-checks-top exit 2

Both levels are signed off. Of the project's own checks only the ``cclk``
tree misses (run record top-cts), and it stands in ``signoff/pending``.

Stage times
-----------

The flow's own elapsed times, for one pass from an empty folder with this
run's order (the lane's stages are make-signoff-2's, whose build this run
kept):

===========================================  ==========================
step                                         time
===========================================  ==========================
lane, synthesis to routed views (12 threads  about 2 h 6 min
to route)
lane sign-off, beside the top's placement,   45 min (top: 31 min)
tree and global route
top detailed route (12 threads) and finish   34.7 + 7 min
top ECO: extraction, repair, route, report   about 45 min (route 32.6)
lane own checks, beside the ECO              17 min
top sign-off                                 105 min (DRC 103 min)
top own checks                               42 min
===========================================  ==========================

That is about 7 hours, against the goal of 4.5: building the top on the
routed lane's views puts the top's placement after the lane's routing, the
ECO adds 45 minutes, and the top's DRC, which is sign-off's own, took 103
minutes. No job of the run itself was killed for memory. The OOM kill came
from a partial CI run started beside it.

make-signoff-4
==============

Commit d3b22e0, the third ``cclk`` tree (run record top-cts, top-cts-12).
``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` ran in a worktree
of that commit, with ``build/`` a copy of make-signoff-3's lane folder (the
lane's inputs are unchanged since make-signoff-2, and its digest kept it)
and no top folder. The run is therefore not from an empty folder. A first
start with ``SIGNOFF_RECORD="--record --release"`` stopped at once, since
signoff refuses to write the record in a release run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It was stopped after three minutes and started again with ``--record``
alone, and the release bars were run afterwards by ``make release``.

How it ran
----------

The table below gives each step's span, from the log and status files.

=======================================  ==============  ======================
step                                     time            result
=======================================  ==============  ======================
lane views and clock figures (kept)      12:06 to 12:09  kept lane
lane sign-off, ``-j 6``                  12:09 to 12:44  SIGNOFF PASS, 27
top synthesis to global route, beside    12:09 to 12:38  3 threads
it
lane own checks, beside the top's route  12:44 to 13:07  pass
top detailed route (12 threads)          12:44 to 13:20  35.8 min, 0 violations
top finish                               13:20 to 13:29  8.3 min
top ECO, extraction to GDS               13:29 to 14:13  8 cells, route 0
top sign-off, ``-j 6``                   14:14 to 15:22  SIGNOFF PASS, 29
top own checks                           15:22 to 16:06  all but cclk pass
hand-off views and read-back, after      16:11 to 16:20  92 items pass
the run (see below)
=======================================  ==============  ======================

The run's commit predates the views step of ``make signoff``, so its
verdict has four parts. ``make views views-check`` ran on its build
afterwards, in a worktree of commit 9811a87, and every view of both levels
read back (``views_check: 92 pass, 0 fail``; the top's SDC view gives
sign-off's worst setup of +11.5 ps at SS and hold of +6.3 ps at FF).

.. code-block:: text

   FAIL  cclk insertion 361.6 ps, limit 350 ps (3836 sinks)
   FAIL  cclk skew 87.1 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -24.3 ps, planned -30.0 ps, within 20 ps (72 sinks)
   PASS  SLVT share 16.63% (6353 of 38207 cells), limit 32%
   PASS  hold-buffer share 7.23% (5059 buffers, 368.8 of 5101.7 um2), under 8%
   flat_timing: pass                     (func and shift, SS and FF)
   PASS rtl (38 s), PASS netlist (567 s)  (four-state reset)
   RESULT chains 21, failing 0, edges 8284
   PASS sova_top flush
   signoff: sova_lane exit 0
   signoff: sova_top exit 0
   signoff: own-checks-lane exit 0
   signoff: own-checks-top exit 2

The ECO (top-eco-6) read setup +7.0 ps, hold +8.4 ps and two slew
violations on the routed top, resized six cells and added two buffers,
routed every signal net again from its guides to 0 violations, and left
setup +11.5 ps and hold +6.3 ps on its own extraction.

The top's sign-off run at ``-j 6`` took 68 minutes, its DRC 4,061 s,
against 105 and 103 minutes at ``-j 4`` in make-signoff-3. The kernel's OOM
killer ended the two Yosys processes of the top's mutant proofs (27.1 and
27.9 GB resident) in the run's first twenty minutes, as in the earlier
runs, and ``mutants`` passed without them. Available memory touched 0 GB
for a minute at 14:22, and nothing else was ended. The top's release run
lost its two proofs (15.5 and 26.4 GB) the same way.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 185 s
   PASS  clocks       40 of 40 items passed, 884 s
   PASS  power        8 of 8 items passed, 1030 s
   PASS  gatesim      22 of 22 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1696 s
   PASS  equiv        6 of 6 items passed, 2085 s
   PASS  mutants      2 of 2 items passed, 2169 s
   PASS  drc          3 of 3 items passed, 4061 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below sets the top's figures against make-signoff-3.

=========================  ==================  ==================
figure (sova_top)          make-signoff-3      make-signoff-4
=========================  ==================  ==================
setup, SS                  +10.8 ps            +11.5 ps
hold, FF                   +9.2 ps             +6.3 ps
clock slew, TT             30.7 ps             29.9 ps
IR drop                    1.29%               1.29%
power (lanes included)     237.26 mW           237.31 mW
cell area                  5,108.6 um2         5,101.7 um2
wire length                459,526 um          459,278 um
cclk insertion / skew      362.4 / 101.4 ps    361.6 / 87.1 ps
hold-buffer share          7.36%               7.23%
=========================  ==================  ==================

Release bars
------------

``make release`` (``signoff run --release``, ``-j 6``) ran on this build in
worktrees of later commits whose design, flow and constraint files equal
d3b22e0's: the lane's at commit 5a70c74 from 14:51 to 15:27, beside the
top's sign-off run, and the top's at commit 9811a87, which holds this
run's record, from 15:28 beside the top's own checks.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3595 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run first stopped at 20:49 with ``OSError: [Errno 28] No
space left on device``, when the build disk filled. Old build folders were
removed, and the run was started again at 21:39 and passed at 22:39. Its
two mutant proofs were ended by the OOM killer as in the sign-off run.
   PASS  drc          3 of 3 items passed, 3490 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Stage times
-----------

A pass from an empty folder in this order would take the lane's own stages
from make-signoff-2 (synthesis to routed views about 2 h 6 min, of which
detailed route 95 min on 12 threads) and this run's other stages: lane
sign-off 35 min (the top's placement to global route, 29 min, beside it),
top route and finish 44 min, ECO 44 min, top sign-off 68 min, own checks
44 min and views 9 min, about 6 h in all, against the goal of
4.5 h. Sign-off at ``-j 6`` saved 37 minutes on the top's DRC.

make-signoff-5
==============

Commit 6d9eed0, the clock ECO step (run record top-cts, top-cts-13).
``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` ran in a worktree
of that commit, with ``build/`` a copy of make-signoff-4's flow folders. The
step changed only ``flow/scripts/clock_eco.tcl``, ``top_eco.tcl`` and
``flow/flow.mk``, which are not inputs of either level's digest, so both
levels were kept up to the routed top and the run began at the lane's views
and the top's ECO. It is therefore not a run from an empty folder.

How it ran
----------

The table below gives each step's span, from the log and the files'
times.

=======================================  ==============  ======================
step                                     time            result
=======================================  ==============  ======================
lane views and clock figures (kept)      17:27 to 17:30  kept lane
lane sign-off, ``-j 6``                  17:30 to 18:07  SIGNOFF PASS, 27
top ECO: extraction, clock step          18:07 to 18:09  56 swaps
top ECO: repair, route, report, GDS      18:09 to 18:52  9 cells, route 0
lane own checks, beside the ECO          18:07 to 18:27  pass
top sign-off, ``-j 6``                   18:52 to 19:50  SIGNOFF PASS, 29
top own checks                           19:50 to 20:28  pass
hand-off views and read-back             20:28 to 20:36  92 items pass
=======================================  ==============  ======================

.. code-block:: text

   PASS  cclk insertion 340.1 ps, limit 350 ps (3836 sinks)
   PASS  cclk skew 60.8 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -21.8 ps, planned -30.0 ps, within 20 ps (72 sinks)
   PASS  SLVT share 16.77% (6408 of 38208 cells), limit 32%
   PASS  hold-buffer share 7.23% (5060 buffers, 368.9 of 5101.8 um2), under 8%
   flat_timing: pass                     (func and shift, SS and FF)
   PASS rtl (26 s), PASS netlist (469 s)  (four-state reset)
   RESULT chains 21, failing 0, edges 8284
   PASS sova_top flush
   views_check: 92 pass, 0 fail
   signoff: sova_lane exit 0
   signoff: sova_top exit 0
   signoff: own-checks-lane exit 0
   signoff: own-checks-top exit 0
   signoff: views exit 0

``make signoff`` exited 0 after 3 h 9 min. Every lane figure equals
make-signoff-4's. Flat timing's worst setup is ``cclk`` at SS (+11.6 ps),
its worst hold +1.1 ps inside the lanes at FF, as before.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 401 s
   PASS  clocks       40 of 40 items passed, 694 s
   PASS  gatesim      22 of 22 items passed, 1282 s
   PASS  equiv        6 of 6 items passed, 1432 s
   PASS  mutants      2 of 2 items passed, 1831 s
   PASS  drc          3 of 3 items passed, 3472 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sova_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below sets the top's figures against make-signoff-4.

=========================  ==================  ==================
figure (sova_top)          make-signoff-4      make-signoff-5
=========================  ==================  ==================
setup, SS                  +11.5 ps            +11.6 ps
hold, FF                   +6.3 ps             +8.1 ps
clock slew, TT             29.9 ps             29.9 ps
IR drop                    1.29%               1.29%
power (lanes included)     237.31 mW           237.35 mW
cell area                  5,101.7 um2         5,101.8 um2
wire length                459,278 um          459,314 um
cclk insertion / skew      361.6 / 87.1 ps     340.1 / 60.8 ps
hold-buffer share          7.23%               7.23%
SLVT share                 16.63%              16.77%
=========================  ==================  ==================

Memory
------

The kernel's OOM killer ended both Yosys processes of the top's mutant
proofs (28.2 and 27.1 GB resident) at 19:01 and 19:08, as in every top
sign-off run since make-signoff-2. Sign-off then notes that survivors were
not tried for differences that no output uses (``yosys exited with -9``),
so the killed proofs can only leave a mutant a survivor, and ``mutants``
passed with them. A first start of the lane's release run (below) beside
the top's sign-off was ended by the OOM killer at 19:24 (22.4 GB, started
with the highest OOM score so that it would go first), and was run again
after the top's sign-off. Nothing else was ended.

Release bars
------------

``make release`` (``signoff run --release``, ``-j 6``) ran on this build in
worktrees of later commits whose design, flow and constraint files equal
6d9eed0's: the lane's at commit a01a063 from 19:53 to 20:24, beside the
top's own checks, and the top's at commit 2a4f526, which holds this run's
record and the emptied pending list, from 21:39.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sova_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3595 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sova_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run first stopped at 20:49 with ``OSError: [Errno 28] No
space left on device``, when the build disk filled. Old build folders were
removed, and the run was started again at 21:39 and passed at 22:39. Its
two mutant proofs were ended by the OOM killer as in the sign-off run.

Stage times
-----------

From an empty folder in this order, a pass would take the lane's own stages
of make-signoff-2 (synthesis to routed views about 2 h 6 min) and this run's
other stages (lane sign-off 37 min with the top's placement to global
route, 29 min in make-signoff-4, beside it; the top's route and finish,
44 min in make-signoff-4; ECO 45 min; top sign-off 58 min; own checks
38 min; views 8 min), about 5 h 56 min in all, against the goal of 4.5 h.
It was not run from an empty folder.

The lane's detailed route is the largest stage. Its log in make-signoff-2
(the lane of this run) gives 91 minutes on 12 threads and a peak of
29.6 GB. The first pass ended with 24,405 violations, and the second pass,
at 31.6 minutes, took longer than the first (21.0 minutes):

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       29      0   1449      0   1905      0    695      0    108      0     12
   Recheck             27      0   4482      0   2985      0    864      0    142      0      4
   Short                0      2   1195     29    415     19    426     21    126      0     11
   eolKeepOut           0      0   6585      0    511      0    734      0     63      0      6
   Total wire length on LAYER M2 = 88397 um.
   Total wire length on LAYER M3 = 162758 um.
   Total wire length on LAYER M4 = 135136 um.
   Total wire length on LAYER M5 = 33925 um.
   Total wire length on LAYER M6 = 8060 um.

M2 carries most of the first pass's violations, while M5 and M6 carry a
tenth of the wire. Moving more of the lane's wire to M5 and M6 at global
route (the layer adjustments of ``flow/lane/config.mk``) is the next
change to try; it has not been run.
