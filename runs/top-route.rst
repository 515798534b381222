..
   ===========================================================================
   top-route.rst : detailed routing, finishing and GDS of the top
   ===========================================================================

#########
top-route
#########

The top was routed three times from global route, and the third is the top's
layout now.

top-route-1 (top-cts-3)
=======================

``make -f flow/flow.mk top-route FLOW_CORES=8`` on top-cts-3's ``5_1_grt.odb``
(setup -168.1 ps and hold -211.7 ps at global route, see run record
top-cts). Three earlier attempts were stopped to keep the lane's routing and
sign-off from running out of memory. This one ran with the lane's ECO beside
it and peaked at 18.7 GB.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 11498.
   [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 1433.
   [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 765.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 11.
   [INFO DRT-0195] Start 6th stubborn tiles iteration. Number of violations = 0.
   Total wire length = 371489 um.
   Total number of vias = 377446.

It routed clean in 46.8 minutes. Since top-cts-4 had closed setup and hold at
global route to within 13 ps, against -168 and -212 ps here, this database was
not finished and the top went on from top-cts-4. It is kept out of the
repository like every database.

top-route-2 (top-cts-4)
=======================

Detailed routing of top-cts-4's ``5_1_grt.odb`` with 6 threads (the lane's ECO
had the other cores), then the flow's fill, final report and GDS with 4
threads (``make -f flow/flow.mk top-final``).

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 12079.
   [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 1349.
   [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 884.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 14.
   [INFO DRT-0195] Start 6th stubborn tiles iteration. Number of violations = 0.
   Total wire length = 360199 um.
   Total number of vias = 361014.
   Elapsed time: 57:57.09[h:]min:sec. ... Peak memory: 18745244KB.

The first GDS merge stopped on the lane:

.. code-block:: text

   [ERROR] LEF Cell 'sova_lane' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration named no layout for the lane. It now adds the lane's
final GDS (``build/flow/sova_lane/final.gds``) to ``ADDITIONAL_GDS``. This
layout was signed off as top-signoff-1.

top-route-3 (top-cts-5)
=======================

Detailed routing of top-cts-5's ``5_1_grt.odb`` with 8 threads, then fill,
final report and GDS (``make -f flow/flow.mk top-final FLOW_CORES=8``).

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 11841.
   [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 1274.
   [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 765.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 19.
   [INFO DRT-0195] Start 7th stubborn tiles iteration. Number of violations = 0.
   Total wire length = 364038 um.
   Total number of vias = 373082.
   Elapsed time: 52:31.49[h:]min:sec. ... Peak memory: 19894428KB.

The flow's own drop analysis in the final report gives the VSS miss that
sign-off found on top-route-2 (run record top-signoff):

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 1.75e-01 V
   Percentage drop  : 27.82 %

The project's own checks on this layout, with sign-off's SS parasitics:

.. code-block:: text

   ok    utilization 52.65% within 50.5 to 59.5%
   ok    4970 flops on 21 chains, synchronizers off every chain
   check_floorplan: pass
   PASS  SLVT share 16.09% (6360 of 39521 cells), limit 32%
   FAIL  hold-buffer share 11.00% (7738 buffers, 564.1 of 5129.8 um2), under 8%
   FAIL  lclk0 insertion 593.1 ps, limit 560 ps (281 sinks, u_lane0/lclk at 50.8 ps)
   FAIL  lclk0 skew 252.5 ps with offsets excluded, limit 100 ps
   FAIL  lclk1 insertion 566.0 ps, limit 560 ps (281 sinks, u_lane1/lclk at 46.4 ps)
   FAIL  lclk1 skew 229.8 ps with offsets excluded, limit 100 ps
   PASS  lclk2 insertion 542.5 ps, limit 560 ps (281 sinks, u_lane2/lclk at 46.9 ps)
   FAIL  lclk2 skew 205.8 ps with offsets excluded, limit 100 ps
   PASS  lclk3 insertion 554.2 ps, limit 560 ps (281 sinks, u_lane3/lclk at 47.0 ps)
   FAIL  lclk3 skew 217.3 ps with offsets excluded, limit 100 ps
   FAIL  cclk insertion 386.2 ps, limit 350 ps (3836 sinks)
   FAIL  cclk skew 126.9 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -22.2 ps, planned -30.0 ps, within 20 ps (72 sinks)

The routed top is ``img/top_route.png`` (``make -f flow/flow.mk pictures``).

top-route-4 (top-cts-10)
========================

Global and detailed routing of top-cts-10 (run record top-cts) on the same
placement as top-route-3, with the global-route changes made alongside it (port
hold margin, buffers kept through timing repair, last slew repair), global
route with 4 threads and detailed route with 6, then fill, the final report
and GDS. Its placement still has the old power grid, so the flow's own VSS
drop (52.61%) says nothing about the grid fix.

.. code-block:: text

   global route   setup repair  final | ... |  -49.818 | ... |  8 | u_lane_if0/u_tap_fifo/rd_data\[0\]$_DFFE_PN_/D
                  [INFO RSZ-0032] Inserted 341 hold buffers.
                  top_post_grt.tcl: [INFO RSZ-0034] Found 8 slew violations.  [INFO RSZ-0038] Inserted 6 buffers in 8 nets.
                  worst slack max -51.56   worst slack min 12.48
   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 11393.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 27.
   ...                                                 Number of violations = 0.
   Total wire length = 359601 um.
   Elapsed time: 1:01:03[h:]min:sec. ... Peak memory: 19090644KB.

At global route the tap FIFO read path of lane 0 missed setup by 51.6 ps:
its launching ``rd_bin`` leaf had been delayed 54 ps by the balance step and
its capturing ``rd_data`` sat behind a gate at 329 ps. After detailed routing
``signoff run signoff/sova_top.toml -j 3 --only slack,clocks,electrical``
(7 minutes, the routed lane's views) judged it:

.. code-block:: text

   FAIL  slack        42 of 44 items passed, 152 s
           fail pending/setup/*: nothing fails under the pending row sova_top:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row sova_top:slack:hold/*: remove the row
   OPEN  electrical   7 of 13 items passed, 152 s
           fail slew/func/SS: 3 pins over; worst wire13452/A 0.3917 ns (at most 0.32), wire13423/A 0.3846 ns (at most 0.32)
   FAIL  clocks       35 of 40 items passed, 438 s
           fail port_skew/func/SS/lclk2: 0.049412 ns (at most 0.04443), u_lane_if2/lane_smp_data[4]$_DFF_P_/CLK at 0.4625, mean 0.4131; 13 of 60 port registers over
           fail port_skew/func/SS/lclk3: 0.066661 ns (at most 0.04443), u_lane_if3/lane_smp_data[17]$_DFF_P_/CLK at 0.4806, mean 0.4139; 14 of 60 port registers over
           fail port_skew/func/TT/lclk3: 0.049335 ns (at most 0.04443), ...
           fail slew/func/TT: 72.432 ps (at most 60), u_core/g_bank[1].u_bank/forward_data[49]$_DFF_P_/CLK; 3 of 5102 pins over
   figures: period_ns=0.8886 setup_slack_ns=0.009916 hold_slack_ns=0.002393

Setup (+9.9 ps) and hold (+2.4 ps) pass in both modes at every corner, the
data slew misses fell from 13 pins to 3 and the clock slew misses from 12
pins to 3 (72.4 ps at TT). A new miss stands in the lclk2 and lclk3 port
skew: the lanes' sample registers, south beside the pin, come up to 67 ps
after their clock's mean. Balanced to the latest leaf on placement
estimates, they were given chains of short, well-estimated buffers, while
the north side's long tree wires, estimated slower than they extract,
came out earlier after routing. The balance step's estimate of the long
clock wires is the next thing to correct.

The project's checks on it, at SS with that run's extraction and the routed
lane's figures:

=================================  ==============  ==============
figure                             top-route-3     top-route-4
=================================  ==============  ==============
lclk0..3 insertion (ps)            542.5 to 593.1  469.3 to 488.5
lclk0..3 skew (ps)                 205.8 to 252.5  94.8 to 122.7
cclk insertion / skew (ps)         386.2 / 126.9   358.9 / 88.0
hist_read offset, plan -30         -22.2           -19.3
hold-buffer share                  11.00%          9.05%
SLVT share                         16.09%          16.67%
sign-off setup / hold (ps)         -8.2 / -22.6    +9.9 / +2.4
=================================  ==============  ==============

lclk1 and lclk2 now pass their skew, lclk0 and lclk3 miss by 22.7 and 13.2
ps, and cclk misses by 8.9 ps of insertion and 8.0 ps of skew. The layout is
``img/top_route4.png``. It was not given a complete sign-off run, since the
first ``make signoff`` (run record make-signoff, make-signoff-1) builds the
top from the commit before these tree changes.

Flat timing of top-route-4 with the routed lane (``scripts/flat_timing.tcl``
in sta, each mode at each corner in a session of its own), from the flow's
netlist of top-route-4 (``6_final.v``, since the partial sign-off run wrote
no netlist) with that run's SS and FF extraction, and the routed lane's
sign-off netlist and extraction (lane-signoff-3) on each of the four copies.
Worst slack per clock and mode over SS and FF, setup / hold in ps:

=======  =========================  =========================
clock    func setup / hold (ps)     shift setup / hold (ps)
=======  =========================  =========================
cclk     +9.9 / +7.5                +7,243.7 / +7.5
hclk     +1,317.5 / +12.4           +7,341.7 / +15.2
lclk0    +15.4 / -23.0              +7,246.2 / -7.4
lclk1    +15.4 / -9.4               +7,194.4 / +0.4
lclk2    +15.4 / -1.7               +7,211.0 / +6.0
lclk3    +15.4 / -7.7               +7,215.4 / +4.4
=======  =========================  =========================

.. code-block:: text

   FAIL  func   fast   lclk0                  hold        -23.0  scan_lane_in[3] -> u_lane_if0/lane_smp_data[14]$_DFF_P_/SI
   PASS  timed through u_lane0/smp_data: u_lane_if0/lane_smp_data[15]$_DFF_P_/QN -> u_lane0/u_distributor/data_q[15]$_DFF_P_/D (slack 383.8 ps)

Every remaining miss is a scan input into a lane sample register's SI, as on
top-route-3 (up to -110.4 ps there). Flat, the clock's mean takes in the
lane's own registers, so the port budgets count from another register than
in sign-off's run on the lane's view, where the same paths pass.

Global-route layer trial (top-grt-1)
====================================

``scripts/grt_layers.tcl`` (with ``GRT_LAYERS=M2-M7``) routed
make-signoff-6's top globally again from its ``5_1_grt.odb``, once with the
platform's adjustment of 0.25 on every layer (the flow's setting for the
top) and once with the lane's set C (lane-grt-1) and 0.1 on M7, each on 2
threads beside make-signoff-7's lane sign-off (about 16 minutes each, most
of it in pin access). Demand per layer from the congestion report, resource
in brackets:

=========  =========================  =========================
layer      0.25 on M2 to M7           0.7 0.6 0.45 0.1 0.1 0.1
=========  =========================  =========================
M2         351,025 (2,806,354)        150,764 (956,807)
M3         210,598 (3,531,329)        164,005 (1,735,380)
M4         174,389 (2,714,978)        237,682 (1,849,486)
M5         20,435 (2,662,175)         79,972 (3,003,827)
M6         49,182 (1,753,177)         184,621 (2,270,955)
M7         153 (1,760,260)            1,577 (2,301,070)
overflow   0                          0
wire       522,269 um                 531,542 um
=========  =========================  =========================

The second set takes 57% of the top's guide demand off M2 and 22% off M3
onto M4 to M6, for 1.8% more guide length and no overflow. In
make-signoff-6 the top's detailed route left 12,259 violations after its
first pass and took 37 minutes, and the ECO's second route of the whole top
41 minutes. Neither the detailed route nor the timing of the top under these
adjustments has been run; they change every stage of the top from global
route on, so they need a top run of their own.
