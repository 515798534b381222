..
   ===========================================================================
   top-cts.rst : top clock trees on the lane's tree-stage views
   ===========================================================================

#######
top-cts
#######

The top was placed and its trees built on the lane's views from its clock-tree
database (``4_cts``), to try the top's tree before the lane was routed. Each run
used 4 threads; figures are at SS with placement parasitics.

top-cts-1: stock balancing
==========================

The tree builder balanced each lclkN branch against the lane's insertion
delay from its view, and put delay chains of twenty BUFx8 on the gated and the
ungated branches alike, so the sample registers were clocked at 1.67 ns:

.. code-block:: text

   13.63  902.23 ^ lclk3 (in)
   27.85  957.68 ^ delaybuf_58_lclk3/Y (BUFx8_ASAP7_75t_L)
   ...
   66.63 1476.73 ^ delaybuf_77_lclk3/Y (BUFx8_ASAP7_75t_L)
    7.60 1668.31 ^ u_lane_if3/lane_smp_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The cclk tree spanned the die, because the tap FIFO read sides and the
configuration channels' core sides were placed beside their lanes (lane 0's
at x = 218 and 422 um, the core's SRAMs from 562 um), and reached 490 to 705
ps against the specification's 350 ps (Design review, section 1, finding R2).
Hold repair inserted 8,064 buffers, 11.7% of the top's cell area.

top-cts-2: own lane balance, registers in the core
==================================================

Three changes followed. The tree is built with ``-no_insertion_delay``, each
lane's clock pin is moved onto its port net after the tree, and the top's
lclkN registers are put behind a buffer chain until their mean arrival is the
lane pin's plus the lane's own mean arrival (``lane_clock.tcl``). The lane
interfaces' cclk and hclk registers (404) are set firm at the west end of the
core before global placement and freed after it. A placement region for them
was tried first, and dropped: with it the timing-driven placer stopped with
RSZ-2008 and the legalizer with DPL-0017 and DPL-0036 in the SRAM gaps.

=============================  ==============  ==============
figure                         top-cts-1       top-cts-2
=============================  ==============  ==============
cclk arrivals (ps)             490 to 705      254 to 456
lclk0 register mean (ps)       up to 1,668     619
hold buffers (area share)      8,064 (11.7%)   3,056 (4.7%)
setup WNS cclk / lclk0 (ps)    -0.8 / +7.2     -0.2 / -273.6
=============================  ==============  ==============

The lclkN registers were later than their target without any chain (lane
0: 619 ps against 425 ps). After global routing the clock-tree script showed
why: lane 0's tap FIFO write side and channel lane side (299 registers) had
followed the firm cclk registers east to x = 502 to 537 um, while lane 0
stands at x = 2 to 168 um, so its tree spanned the die:

.. code-block:: text

   FAIL  lclk0 insertion 827.0 ps, limit 560 ps (281 sinks, u_lane0/lclk at 50.9 ps)
   FAIL  lclk0 skew 445.9 ps with offsets excluded, limit 100 ps
   FAIL  cclk insertion 426.2 ps, limit 350 ps (3836 sinks)

top-cts-3: lane registers on the lane's north edge
==================================================

Each lane's interface registers on its own clock, other than the sample and
LLR registers, are now set firm in a band along the lane's north edge before
global placement (217 a lane), where the plan puts them.

=============================  ==============  ==============
figure                         top-cts-2       top-cts-3
=============================  ==============  ==============
lclk0 insertion (ps)           827.0 (grt)     542.9
lclk0..3 skew (ps)             243 to 446      161 to 309
cclk insertion (ps)            426.2 (grt)     446.7
cclk skew (ps)                 159.3 (grt)     168.4
hist_read offset, plan -30     +1.6 (grt)      +0.2
setup WNS cclk / lclk0 (ps)    -0.2 / -273.6   +1.1 / +144.9
hold buffers inserted          6,309           6,010
hold-buffer area share         n/m             9.11%
SLVT share                     n/m             17.24%
=============================  ==============  ==============

Figures are those of ``scripts/check_clock_tree.tcl`` (placement parasitics on
``4_cts``, global-route estimates where marked) ``scripts/check_cells.tcl`` and of the flow's own report. The lane's
``4_cts`` gave 3.42% of hold-buffer area and 16.29% SLVT in the same check.
The lclkN insertion now meets its cap. The skew of lclkN counts the lane's
own registers together with the top's, which still spread over about 300 ps.
The cclk tree misses its cap by 97 ps and its skew by 88 ps, because each
bank's gate clones still get two levels of subtree under five levels of trunk,
and the early offset of the histogram read side is not achieved: its one level
up the subtree only brings it back to the mean of a wide spread. These misses
stay open.

After global routing of top-cts-3 (6 threads, 46 minutes, no overflow) the
flow's repair left setup at -168.1 ps on ``u_lane_if1/lane_smp_data[5]`` and
hold at -211.7 ps on ``u_lane_if1/u_cfg_channel/lane_rdata[1]`` at FF, after
443 more hold buffers. A path report on ``5_1_grt.odb`` with global-route
parasitics showed the cause on the capture clock:

.. code-block:: text

   26.7  138.5 ^ clkbuf_3_0_0_lclk1/Y (BUFx12_ASAP7_75t_L)
  428.8  567.4 ^ u_lane_if1/u_cfg_channel/_323_/GCLK (ICGx1_ASAP7_75t_R)
  ...
 -211.0   slack (VIOLATED)

The same path with placement parasitics had 92.8 ps on that gate and +128 ps of
hold. ``clkbuf_3_0_0_lclk1`` stands in the south band (x 254.8, y 9.5 um) and
drives five sample registers there and three clock gates north of lane 1
(y 150.7 um). Its net's route guides run west along the south band, up the
10.8 um channel between lanes 0 and 1 and back east along the north edge,
about 300 um on M2 and M3. Setting the clock routing layers to M4-M7 in the
session (``set_routing_layers -clock``) left the guides on M2 and M3 (151 and
155 um), so the layer setting was not the fix. The output-port paths showed a
second cause: the LLR registers came 100 ps before the lclkN mean that the
port budgets count from (357 against 450 ps at SS), and hold repair put 14
buffers on each.

top-cts-4: lane crossings and early leaves
==========================================

Two steps were added to the top's tree, each behind a switch of the top's
configuration (``SOVA_LANE_CROSSING``, ``SOVA_BALANCE_LEAVES``):

* ``pre_cts.tcl``: each lclkN's sinks north of its lane (84 a lane: clock
  gates and registers) are moved behind a chain of three BUFx12 buffers placed
  in the south band, the middle of the nearest channel and the north band, so
  that the tree builder builds one tree on each side and the crossing is two
  short wires between placed buffers.
* ``clock_balance.tcl``: after the tree, each leaf net whose registers' mean
  arrival (SS, placement parasitics) is more than 30 ps before the clock's
  mean gets a BUFx4 between its driver and its loads, for up to six rounds.
  Only delay is added. A first version that aimed every leaf at the latest
  one would have delayed 485 of cclk's 501 leaves, and was stopped.

The run started from top-cts-3's ``3_place.odb`` in a separate build folder
(tree and global route with 3 threads, 7.7 and 25.0 minutes).

.. code-block:: text

   [INFO FLW-0929] lclk1: 84 north sinks behind a chain of 3 buffers at x 173.0 um.
   [INFO FLW-0941] Clock lclk1 after 6 rounds: leaves 288.4 to 601.3 ps, registers' mean 482.2 ps; 2 leaf nets still early.
   [INFO FLW-0941] Clock cclk after 2 rounds: leaves 334.8 to 458.5 ps, registers' mean 380.2 ps; 0 leaf nets still early.
   [INFO FLW-0932] lclk1: lane pin 57.2 ps, registers 521.9 ps behind 0 buffers, target 428.2 ps.

=================================  ==============  ==============
figure                             top-cts-3       top-cts-4
=================================  ==============  ==============
lclk0..3 insertion (ps)            479.7 to 548.0  609.9 to 658.5
lclk0..3 skew (ps)                 161 to 309      295 to 320
cclk insertion / skew (ps)         446.7 / 168.4   445.5 / 126.9
hist_read offset, plan -30         +0.2            -16.4 (pass)
hold buffers after the tree        6,010 (9.11%)   5,625 (8.49%)
global route: setup WNS (ps)       -168.1          -13.0 (1 endpoint)
global route: hold WNS (ps)        -211.7          +6.0
global route: hold buffers added   443             204
global route: overflow             0               0
global route: run time             46 min          25 min
=================================  ==============  ==============

Clock figures are ``scripts/check_clock_tree.tcl`` on ``4_cts`` with
placement parasitics; slack is the flow's repair report at global route. The
crossing removed the routed detour: setup and hold at global route are now
within 13 ps. The tree itself got later and still spreads: the north side
arrives through the chain and the clock gates at up to 660 ps, past the 560
ps cap, and the two leaf nets nearest each clock port (113 ps before
balancing) are still 140 ps early after six rounds. The top's lclkN registers
now stand 94 to 135 ps after the lane's own registers (mean 522 to 573 ps
against targets of 428 to 438 ps), so no chain was added. These misses stay
open; top-cts-4 was taken on to routing, since its timing at global route is
the one that can close.

top-cts-5: fixes from top-signoff-1
===================================

Five changes, each from an item of ``top-signoff.rst``: SRAM clock pins join
only leaves of their own clock source; gates whose registers span more than
40 um are cloned (``SOVA_GATE_SPAN``); the balance step adds a chain sized to
each early leaf's gap, with buffers of the leaf driver's type, for up to eight
rounds; every port that meets logic gets a buffer; and the top repairs with
``HOLD_SLACK_MARGIN = 15`` and ``SLEW_MARGIN = 20``. Tree and global route ran
with 4 threads from the same ``3_place.odb``.

.. code-block:: text

   [INFO FLW-0928] 27 clock gates cloned into 77 more, at most 24 registers each.
   [INFO FLW-0923] 20 SRAM clock pins joined to leaf nets of their own clocks.
   [INFO FLW-0941] Clock lclk0 after 4 rounds: leaves 474.9 to 632.5 ps, registers' mean 518.8 ps; 0 leaf nets still early.
   [INFO FLW-0941] Clock cclk after 1 rounds: leaves 337.2 to 458.8 ps, registers' mean 386.8 ps; 0 leaf nets still early.
   [INFO FLW-0933] 19 ports that met logic got a buffer.

The delay lines' SRAM clocks now trace to ``cclk`` and the banks' to their
bank gate's clones, as in the RTL.

=================================  ==============  ==============
figure                             top-cts-4       top-cts-5
=================================  ==============  ==============
lclk0..3 insertion (ps)            609.9 to 658.5  621.2 to 658.9
lclk0..3 skew (ps)                 295 to 320      237 to 265
cclk insertion / skew (ps)         445.5 / 126.9   445.8 / 131.9
hist_read offset, plan -30         -16.4           -23.1
hold buffers after the tree        5,625 (8.49%)   7,521 (10.77%)
SLVT share                         17.22%          16.20%
global route: setup WNS (ps)       -13.0           -39.2 (3 endpoints)
global route: hold WNS (ps)        +6.0            +15.0
global route: hold buffers added   204             217
=================================  ==============  ==============

The lclkN skew still counts the lane's own registers with the top's; the
top's registers now stand within 30 ps below their mean or later, and the
spread that remains is the north side's later arrival through the crossing
chain and the gates. The wider hold margin costs 2.3 points of hold-buffer
area. Setup at global route is on the tap FIFO's read side (cclk).

Arrival by register group on top-route-3
========================================

The lclkN insertion and skew misses were traced on the routed top with
sign-off's SS extraction (capture clock paths of ``report_checks``, lane 0).
Times are from the lclk0 edge, with the early derate of a capture path.

.. code-block:: text

   lclk0 (in)                               37.6
   clkbuf_0_lclk0, clkbuf_1_1_0_lclk0       80.3, 116.1
   lane_cross_0_0 .. _2 (BUFx12 chain)      146.4, 178.9, 226.0
   north tree, three levels                 271.2, 302.6, 330.7
   llr_data[0] after three balance buffers  405.1
   u_tap_fifo/_873_/GCLK (ICGx1, 9.6 fF)    412.8   (76.4 ps in the gate)
   gate subtree, two levels                 465.0, 491.9   (mem[4][6])
   lane_smp_data[0] after 14 balance buffers  412.7 (south, from clkbuf_1_0_0)

By group, with ``get_property arrival_max_rise`` (late derate), lane 0's own
registers lie at 329 to 404 ps (the lane pin at 39.1 ps plus the routed
lane's 290 to 365 ps), the top's ungated lane-port registers at 455 to 480
ps, and the gated ones later, word by word: tap FIFO words at 460, 519, 531,
562 and up to 605 ps, ``lane_rdata`` at 557 ps. The skew of 252.5 ps is the
lane's earliest register against the latest gated word, and the insertion of
593.1 ps is that word.

Three causes stand out: the weak ICGx1 that the flow maps every gate to (76
ps into 9.6 fF, and a slow edge that the next buffer turns into another 52
ps), the two tree levels that the builder puts below each small gate, and
the balance step's target, the mean of the top's registers, which lies
behind the crossing chain instead of at the lane's own registers. The next
tree is to size the gates up, drive small gated groups without a subtree,
balance the top's registers to the lane's reference arrival, and, where the
north side cannot come earlier, delay the lane's clock pin to match it. Not
yet run.

top-cts-6: sized gates and a delayed lane pin
=============================================

The tree of top-route-3's ``3_place.odb`` again (tree and global route with
3 threads, in a folder of its own), with two changes from the arrival table
above: ``pre_cts.tcl`` sizes every clock gate and clone up to
``SOVA_GATE_CELL`` (ICGx4_ASAP7_75t_L) after cloning, and ``lane_clock.tcl``
delays each lane's clock pin behind BUFx4 stages where the top's registers
of that lane arrive after the lane's own mean, until the two means meet.
Global route also had this session's port hold margin and last slew repair
(``top-eco.rst``).

.. code-block:: text

   [INFO FLW-0927] 213 clock gates now ICGx4_ASAP7_75t_L.
   [INFO FLW-0941] Clock lclk0 after 3 rounds: leaves 428.0 to 530.4 ps, registers' mean 481.1 ps; 0 leaf nets still early.
   [INFO FLW-0934] lclk0: lane pin delayed to 126.7 ps behind 2 buffers, lane mean 497.7 ps against the top's 481.6 ps.
   [INFO FLW-0934] lclk1: lane pin delayed to 84.4 ps behind 1 buffers, lane mean 455.4 ps against the top's 446.8 ps.
   [INFO RSZ-0032] Inserted 6564 hold buffers.
   ...
   global route: setup repair   final | ... |    0.606 | ... | u_core/g_lane\[0\].u_lock/_4511_/ENA
   global route: hold repair    final | ... | 142 |  15.019 | u_core/g_lane[3].u_lock/window_limit[10]$_DFF_P_/SI
   top_post_grt.tcl             [INFO RSZ-0034] Found 11 slew violations.  [INFO RSZ-0038] Inserted 9 buffers in 11 nets.
                                wire7424/A  320.00  353.78  -33.78 (VIOLATED)

The project's checks on the tree (placement parasitics, SS), against
top-cts-5 on the same placement:

=================================  ==============  ==============
figure                             top-cts-5       top-cts-6
=================================  ==============  ==============
lclk0..3 insertion (ps)            621.2 to 658.9  511.4 to 551.6
lclk0..3 skew (ps)                 237 to 265      92.7 to 138.2
cclk insertion / skew (ps)         445.8 / 131.9   440.1 / 127.0
hist_read offset, plan -30         -23.1           -21.6
hold buffers after the tree        7,521 (10.77%)  6,564 (9.57%)
SLVT share                         16.20%          16.62%
global route: setup WNS (ps)       -39.2           +0.6
global route: hold WNS (ps)        +15.0           +15.0
=================================  ==============  ==============

Every lclkN insertion now passes at the tree and lclk3's skew too; lclk0
(two gates' words late on the north side) is the worst at 138.2 ps. cclk did
not move: its latest sinks are the bank registers, whose tree the gate size
does not shorten much. One net stays over the slew limit after the last
repair (``wire7424``, 353.8 ps at global route). This tree has not been
routed; ``make signoff``'s run of this session was started before it.

top-cts-7 to top-cts-10: slow drivers, balance targets, cclk root
=================================================================

Four more trees on the same ``3_place.odb`` (2 threads each, tree stage
only), each adding one change to top-cts-6, with the settings given on the
flow's command line and then written into the top's configuration:

* top-cts-7: ``clock_balance.tcl`` first sizes up every tree buffer whose
  output edge is slower than 40 ps at SS (``SOVA_CLOCK_DRIVER_SLEW``; 33 and
  then 12 buffers), and ``lane_clock.tcl`` keeps the number of lane-pin
  stages that leaves the lane's and the top's means closest (top-cts-6 had
  put the lane up to 16 ps past the top).
* top-cts-8: leaves balanced to within 15 ps of the target instead of 30
  (``SOVA_BALANCE_WINDOW``).
* top-cts-9: the lane clocks balanced to their latest leaf instead of their
  mean (``SOVA_BALANCE_TO_LATEST``). The top's lclk0 leaves then lay at 515.0
  to 537.8 ps, and the lane's pin went to 153.2 ps behind three stages, which
  put the lane's latest register over the insertion limit.
* top-cts-10: a lane-pin stage is kept only while the lane's latest register
  stays within 550 ps (``SOVA_LANE_LATEST``), and cclk's tree starts at a
  BUFx16f beside its pin (``SOVA_CLOCK_ROOT_PORTS``), where the pin had
  driven 26.2 fF of wire to the first buffer (66.8 ps at the pin, 52.0 ps in
  that buffer).

.. code-block:: text

   [INFO FLW-0926] cclk: root buffer BUFx16f_ASAP7_75t_L beside its pin for 1380 loads.
   [INFO FLW-0942] Slow clock drivers, round 1: 36 sized up.
   [INFO FLW-0941] Clock lclk0 after 6 rounds: leaves 515.0 to 537.8 ps, registers' mean 525.8 ps; 0 leaf nets still early.
   [INFO FLW-0941] Clock cclk after 2 rounds: leaves 324.7 to 404.9 ps, registers' mean 357.3 ps; 0 leaf nets still early.
   [INFO FLW-0934] lclk0: lane pin delayed to 100.0 ps behind 1 buffers, lane mean 470.9 ps against the top's 526.7 ps.
   [INFO FLW-0934] lclk1: lane pin delayed to 111.0 ps behind 2 buffers, lane mean 482.0 ps against the top's 493.4 ps.
   [INFO RSZ-0032] Inserted 5977 hold buffers.

The gate and root-buffer messages ran as FLW-0927 and FLW-0926, numbers
that other steps also use; they are FLW-0943 and FLW-0945 since. The
project's checks on each tree (placement parasitics, SS; the lane's figures
are its tree-stage ones, insertion 430.9 ps):

=============================  ===========  ===========  ===========  ===========  ===========
figure                         cts-6        cts-7        cts-8        cts-9        cts-10
=============================  ===========  ===========  ===========  ===========  ===========
lclk0 insertion / skew (ps)    551.6/138.2  526.1/102.0  526.1/102.0  576.9/80.8   526.1/89.8
lclk1 insertion / skew (ps)    511.4/114.4  511.4/112.1  511.4/112.1  536.7/80.8   536.7/80.8
lclk2 insertion / skew (ps)    512.3/114.4  512.3/111.3  512.3/111.3  537.7/80.8   537.7/80.8
lclk3 insertion / skew (ps)    511.7/92.7   511.7/105.7  511.7/97.7   562.3/80.8   537.0/80.8
cclk insertion / skew (ps)     440.1/127.0  421.8/112.0  421.8/97.0   421.8/97.0   396.0/91.7
hist_read offset, plan -30     -21.6        -16.4        -16.4        -16.4        -19.3
hold buffers after the tree    9.57%        9.47%        --           9.44%        8.64%
=============================  ===========  ===========  ===========  ===========  ===========

With top-cts-10 every lclkN insertion and skew passes at the tree stage, the
lane's own window (80.8 ps) now being the skew of three of them. cclk still
misses both limits at the tree stage (396.0 against 350 ps, 91.7 against
80 ps); on top-route-3 routing took 59.6 ps off the tree stage's cclk
insertion, which would bring it near the limit, not yet measured. A tree
built by the tree builder with ``-root_buf BUFx16f_ASAP7_75t_L`` and no
BUFx4 in its buffer list, on top of top-cts-6, was tried before top-cts-7
and dropped: its hist_read offset fell to -3.8 ps and the skew of every clock
grew (lclk 137.6 to 156.3 ps, cclk 138.4 ps). top-cts-10 is being routed (top-route-4).

top-cts-11: clock wires estimated as M7
=======================================

top-route-4's port-skew miss came from the estimate that the tree steps use.
The tree-stage arrivals of top-cts-10 (placement parasitics) were compared,
register by register, with the routed arrivals of top-route-4 at SS
(sign-off's extraction), with the clock wires estimated as M5 (the setting
then), M6 and M7:

=====================  ===============  ===============  ===============
routed less estimate   lclk3 north      lclk3 south      cclk (mean, sd)
=====================  ===============  ===============  ===============
M5                     -66.6 ps         -23.4 ps         -32.5, 3.3 ps
M6                     -47.0 ps         -21.1 ps         n/m
M7                     -24.6 ps         -13.9 ps         +1.6, 5.3 ps
=====================  ===============  ===============  ===============

With M5 the north side, behind the long crossing and band wires, came 43 ps
earlier than the south side relative to the estimate; with M7 the gap is
10.7 ps. ``set_rc.tcl`` now takes the clock layer from
``SOVA_CLOCK_WIRE_LAYER`` (M7 at the top; the lane keeps M5). The tree of
top-cts-10 again on the same placement, with M7 (2 threads):

.. code-block:: text

   [INFO FLW-0941] Clock lclk0 after 5 rounds: leaves 467.5 to 489.8 ps, registers' mean 478.4 ps; 0 leaf nets still early.
   [INFO FLW-0941] Clock cclk after 1 rounds: leaves 297.8 to 372.2 ps, registers' mean 327.0 ps; 0 leaf nets still early.
   [INFO FLW-0934] lclk0: lane pin delayed to 96.1 ps behind 1 buffers, lane mean 467.1 ps against the top's 479.5 ps.
   [INFO RSZ-0032] Inserted 6026 hold buffers.
   PASS  lclk0 insertion 522.5 ps, limit 560 ps (281 sinks, u_lane0/lclk at 91.6 ps)
   PASS  lclk0 skew 80.8 ps with offsets excluded, limit 100 ps
   ...   lclk1..3 insertion 509.0 to 509.8 ps, skew 80.8 ps (all PASS)
   FAIL  cclk insertion 364.1 ps, limit 350 ps (3836 sinks)
   FAIL  cclk skew 81.3 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -17.9 ps, planned -30.0 ps, within 20 ps (72 sinks)
   FAIL  hold-buffer share 8.74% (6026 buffers, 439.3 of 5026.3 um2), under 8%

Every lclkN limit passes at the tree stage, cclk misses by 14.1 ps of
insertion and 1.3 ps of skew, and the hold-buffer share is 8.74%. This tree
has not been routed.

make-signoff-2's cclk skew: the SRAM clock pins
===============================================

``check_clock_tree.tcl`` read cclk's skew at 82.0 ps on make-signoff-2's
routed top (SS, sign-off's SPEF). A probe on the same database and
parasitics listed every sink's arrival, less its planned offset. The two
ends were two free registers on one balance buffer and bank 6's SRAM
clock pins:

.. code-block:: text

   271.8  u_core/word_bits[2]$_DFF_P_/CLK        balance_cclk_480/Y
   280.2  u_core/u_regs/min_bin[23]$_SDFFE_PN0P_/CLK   (then 515 sinks up to 290)
   344.7  u_host_bridge/lane_wdata[24]$_DFFE_PP_/CLK   (latest register)
   323.7  u_core/g_bank[6].u_bank/u_ram/u_ram/rclk     hist_read, planned -30 ps: 353.7 less offset
   353.9  u_core/g_bank[6].u_bank/u_ram/u_ram/wclk     no group

The trace from bank 6's pins up the tree shows where the time goes:

.. code-block:: text

   rclk  sram_clock_7/Y (BUFx8)                at 321.5, input slew 17.3, output slew 47.4 ps
         u_icg_clone2/GCLK (ICGx4, fanout 2)   at 278.8
   wclk  sram_clock_8/Y (BUFx8)                at 352.0
         clkbuf_0_..._gated_clk_clone2/Y       at 307.8
         u_icg_clone2/GCLK                     at 278.8

The buffer that ``top_tree.tcl`` put beside each SRAM clock pin costs 42 to
44 ps at SS into the pin's 25 fF, with a clean input edge and a 15 um wire.
The rclk pins had been moved up to their gate's output by the offset step,
so their buffer added a stage that the offset had taken away; the wclk pins
kept their depth and gained the stage on top of it. A pin behind a clock gate
now gets a clone of that gate of its own, fed as the gate is and placed
beside the pin, one stage after the gate's clock input
(``flow/scripts/top_tree.tcl``); pins not behind a gate (the delay lines'
SRAMs) keep the buffer. The liberty tables give an ICGx4 into 23 fF 52 ps
and a 72 ps edge at SS, against 42 ps for the BUFx8 after the gate's own
stage. At global route, with its pessimistic wires, the new tree read
406.5 ps of insertion and 101.0 ps of skew (make-signoff-2's top at the same
stage: 396.0 and 83.4 ps), the latest sinks now being banks 6 and 7's
forwarding registers (403.7 to 406.5 ps) and bank 7's rclk (385.1 ps, 415.1
less its offset).

The routed result (make-signoff-3, sign-off's SS SPEF,
``check_clock_tree.tcl``) is worse than make-signoff-2's:

.. code-block:: text

   FAIL  cclk insertion 362.4 ps, limit 350 ps (3836 sinks)
   FAIL  cclk skew 101.4 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -17.0 ps, planned -30.0 ps, within 20 ps (72 sinks)

The same probe on that top:

.. code-block:: text

   271.0  u_core/g_lane[1].u_lock/fetch_pending$_SDFF_PP0_/CLK   balance_cclk_588/Y
   281.7  u_core/word_bits[4]$_DFF_P_/CLK                       (then 321 sinks up to 290)
   362.4  u_core/g_bank[7].u_bank/forward_data[50]$_DFF_P_/CLK    clkbuf_1_0__f_..._gated_clk_clone2/Y
   342.4  u_core/g_bank[7].u_bank/u_ram/u_ram/rclk                sram_clock_11/GCLK, 372.4 less offset
   292.6 to 342.4  rclk of the eight banks (each behind its own ICGx4 clone)

The gate clones took each bank's SRAM clock pins off the buffer stage, but
an ICGx4 into the pin's 25 fF costs as much as that stage did, and each clone
inherits the arrival of its gate's input leaf, which spreads by 50 ps over
the eight banks (banks 5 and 7 latest). The latest registers are now the
forwarding registers under the banks' gated subtrees (362.4 ps, against
344.7 ps for make-signoff-2's latest, the host bridge's), which the leaf
balancing cannot make earlier: it only delays early leaves toward the mean.
Both ends of cclk's spread are therefore set by the banks' gated subtrees,
whose gate sits one level lower in the tree than the free leaves' last
buffer. The next step is in the tree itself: move each bank gate's clock
input up the tree until its subtree's arrival reaches the free leaves'
mean, as the offset step already does for early groups, and give the SRAM
clock pins a gate clone only where that clone's input is early enough. That
needs a new top and a new sign-off run, which have not been made.
cclk stays in ``signoff/pending`` at make-signoff-2's 82.0 ps, the best
figure so far.

top-cts-12: cclk's gated subtrees lifted (third attempt)
========================================================

The trials ran on make-signoff-3's placement: the flow's tree stage was run
on it at three threads and stopped after the offsets step, and each variant
of ``top_tree.tcl`` was then applied to that database and measured at SS
with placement parasitics, the way ``check_clock_tree.tcl`` counts
(register and SRAM clock pins, arrival less planned offset, hist_read against
the free registers' mean). Placement figures read later than routed ones:
make-signoff-3's tree read 379.4 ps of insertion and 95.1 ps of skew here,
and 362.4 and 101.4 ps once routed.

A trace of the latest sinks on make-signoff-3's tree showed where the time
goes at a bank:

.. code-block:: text

   u_core/g_bank[6].u_bank/forward_data[23]$_DFF_P_/CLK
     clkbuf_1_0__f_..._gated_clk_clone1/Y   BUFx8   out 364.9  in 332.4  fanout 15
     clkbuf_0_..._gated_clk_clone1/Y        BUFx8   out 332.1  in 305.5
     u_icg_clone1/GCLK                      ICGx4   out 305.3  in 267.9
     clkbuf_4_6_0_clock_root_cclk_net/Y     BUFx16f out 224.3  in 175.6  fanout 34, slew 90.9 ps

The gate's own subtree is two buffer levels deep, and its input leaf is no
earlier than a free register's, so every bank register sits one gate and two
buffers below the free leaves' level. The variants below were measured.

=====================================================================  =========  ======  =========
variant                                                                insertion  skew    hist_read
=====================================================================  =========  ======  =========
make-signoff-3's tree (ICGx4 clones on the SRAM pins)                  379.4      95.1    -15.9
gates one level up a round, then all leaves balanced again             372.0      59.6    -2.7
as above, the group's pins held out of the balancing                   373.3      118.8   -51.3
gates lifted, put back where a level overshoots                        366.2      77.4    -20.4
head buffer of each gated subtree removed                              359.2      108.1   -18.2
SRAM clones on two trunks of their own from cclk's first branch        367.7      66.4    -26.4
SLVT clones, gates lifted, a BUFx4 pad where a level overshoots        352.9      60.6    -20.2
as committed: the best of where it was, lifted and padded; late        355.9      63.4    -23.1
balance buffers taken out (8 rounds)
=====================================================================  =========  ======  =========

Balancing all leaves again after the lift pulls the hist_read group back to
the mean, and holding the group out of it leaves the group too early, so the
balancing stays where it is and only the lift follows it. Removing the
subtrees' head buffers moved 154 subtrees, most of them outside the banks,
and lowered the mean without touching the banks. The trunks loaded cclk's
first branching net with two more buffers and raised every arrival by 6 to
8 ps. An SLVT ICGx4 on a bank's SRAM clock pin is about 10 ps faster into
the pin's 25 fF than the LVT one. The lift is sensitive to its margin: at
25 ps the same flow read 365.3 and 72.8 ps, and at 15 ps with a 20 ps floor
403.0 and 109.1 ps, where pads left gates late; the committed form therefore
keeps, for each padded gate, the state whose sinks lie least outside the
window, pads a gate once at most, and lets a padded gate that comes out late
again lift past its pad.

The committed form (``flow/scripts/top_tree.tcl``, with
``SOVA_SRAM_GATE_CELL``, ``SOVA_LIFT_CLOCKS``, ``SOVA_LIFT_MARGIN`` = 20 and
``SOVA_LIFT_FLOOR`` = 30 ps in the top's configuration) runs up to ten
rounds. Its routed result is make-signoff-4's.

On make-signoff-4's top the tree read 402.9 ps of insertion and 89.0 ps of
skew at global route (``check_clock_tree.tcl`` on ``5_1_grt.odb``, hist_read
-24.9 ps), against make-signoff-3's 406.5 and 101.0 ps there. Once routed,
on the flow's own extraction before the ECO, it read 359.0 and 84.5 ps
(hist_read -23.8 ps). A probe of the same database lists the ends:

.. code-block:: text

   274.5  u_core/g_lane[1].u_lock/fetch_pending$_SDFF_PP0_/CLK   (and word_bits[2], one balanced leaf)
   284.7  u_core/word_bits[4]$_DFF_P_/CLK                       (then 175 sinks up to 290)
   358.5 to 359.0  u_host_bridge/result_rdata[*]$_DFFE_PP_/CLK  (a gated subtree of the host bridge)
   358.7  u_core/g_bank[7].u_bank/forward_data[22]$_DFF_P_/CLK

The banks' gated subtrees no longer stand alone at the late end: the host
bridge's result registers, behind a gate that was not among the latest at
the tree stage (all below 355.9 ps there, against a mean of 333.8 ps), came
out as late. The early end is
the same pair of registers on one balanced leaf as in make-signoff-2 and
make-signoff-3 (271.8 and 271.0 ps there), 10 ps before the next register;
without it the skew would read 74.3 ps. Both ends move between the tree
stage and the routed top by more than the margins that the tree step works
to, so a tree step on placement estimates alone does not hold cclk within
its limits; the next step is a clock ECO on the routed top's extraction
(a delay on that early leaf, and the late gates lifted there).

top-cts-13: clock ECO on the routed extraction (fourth attempt)
===============================================================

The tree step works on placement estimates, so this attempt acts on the
routed top instead. A trace of make-signoff-4's routed top with sign-off's
SS extraction shows where the late end spends its time:

.. code-block:: text

   u_host_bridge/result_rdata[29]$_DFFE_PP_/CLK                       361.6 ps
     clkbuf_2_2__f_u_host_bridge/_285_/Y   BUFx8_L    out 361.2  in 333.5  fanout 10
     clkbuf_0_u_host_bridge/_285_/Y        BUFx8_L    out 333.1  in 306.3
     u_host_bridge/_570_/GCLK              ICGx4_L    out 306.1  in 269.6
     clkbuf_4_3_0_clock_root_cclk_net/Y    BUFx16f_L  out 218.2  in 176.6  fanout 23, slew 57.3 ps

The gate sits 84 um east of the buffer that drives it, and that wire costs
51 ps. Banks 4 to 7 hang on the same buffer, and their gated subtrees make
up every sink past 340 ps (106 sinks past 350 ps). The early end is the pair
of registers behind ``balance_cclk_587`` and ``balance_cclk_588`` (274.5 ps),
10 ps before the next register.

``flow/scripts/clock_eco.tcl`` runs in the ECO stage between the extraction
and the repair, on the flow's extraction at SS, and counts sinks as the clock
check does. With a margin of 10 ps it sets a late cut at 340 ps and an early
cut at 280 ps. A clock buffer or gate whose whole cone arrives after the late
cut gets the next faster threshold voltage, and one whose whole cone arrives
before the early cut the next slower one. A cell that reaches a sink past
the late cut, and whose earliest sink is after 300 ps, also gets a faster
one. The swaps keep footprints and pins, so nothing moves. The figures are
at SS, from probes in OpenROAD outside the flow:

==============================================  =========  ======  =========  =====
database and parasitics                         insertion  skew    hist_read  swaps
==============================================  =========  ======  =========  =====
make-signoff-4 routed, flow extraction          359.0      84.5    -23.8      0
the same after clock_eco.tcl                    339.1      59.5    n/m        56
make-signoff-4 after its ECO, sign-off's SPEF   361.6      87.1    -24.3      0
the same, trial swaps (cuts 340 and 280 only)   344.9      65.2    -23.4      45
the same, with the 300 ps rule as committed     339.2      59.5    -22.3      53
==============================================  =========  ======  =========  =====

Setup at SS without derates stayed at +68.4 ps in the trial. The swaps
speed the launch of the bank forwarding registers and of the host bridge's
result registers, so their hold paths are left to the ECO's hold repair,
which runs after this step.

In make-signoff-5 the step made the same 56 swaps on make-signoff-4's routed
top (the top's folder was kept by its digest), and the ECO then rerouted
every signal net from its guides (run record top-eco, top-eco-7). The
project's clock check on sign-off's SS extraction of the result:

.. code-block:: text

   PASS  cclk insertion 340.1 ps, limit 350 ps (3836 sinks)
   PASS  cclk skew 60.8 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -21.8 ps, planned -30.0 ps, within 20 ps (72 sinks)

A probe of the ECO's own extraction read the same 340.1 and 60.8 ps. In it
the latest sinks are the configuration channel's hold registers of lane
interface 1 (339.2 to 340.1 ps), and the early end is still the pair behind
``balance_cclk_588`` (279.3 ps, that buffer now RVT), 5 ps before the next
register. The SLVT share rose from 16.63% to 16.77% (6,408 of 38,208
cells).

=========================  ==================  ==================
figure (cclk, SS, routed)  make-signoff-4      make-signoff-5
=========================  ==================  ==================
insertion                  361.6 ps            340.1 ps
skew, offsets excluded     87.1 ps             60.8 ps
hist_read offset           -24.3 ps            -21.8 ps
earliest sink              274.5 ps            279.3 ps
=========================  ==================  ==================

top-cts-14: cclk under the 5% late derate (fifth attempt)
=========================================================

The specification's targets hold at SS with 5% OCV, and the top's SDC sets
the late derate of 1.05, but the clock check and the clock ECO took it off
before reading the arrivals. Every clock-path delay is scaled by the derate,
so the figures above come to 5% more: make-signoff-5's 340.1 ps to 357.1 ps,
make-signoff-7's 337.4 ps to 354.3 ps and make-signoff-8's 336.0 ps to
352.8 ps, each over the 350 ps cap.

Fix, in make-signoff-9 (commit 7d574cf): the clock check
(``scripts/check_clock_tree.tcl``) keeps the SDC's derates at both levels,
the clock ECO sets its cuts (late 340 ps, early 280 ps, shared 300 ps) on the
same derated arrivals, and ``cclk``'s root buffer beside its pin is a
BUFx16f in SLVT instead of LVT, since its delay is in every sink and the
ECO's rules never reach it (its cone holds the earliest sinks). The ECO's
report on the routed top's extraction:

.. code-block:: text

   cuts: late 340.0 ps, early 280.0 ps, shared 300.0 ps
   before: insertion 359.2 ps, skew 75.9 ps, earliest 283.3 ps (3836 sinks)
   round 1: 60 swaps, insertion 340.5 ps, skew 57.2 ps, earliest 283.3 ps
   round 2: 0 swaps, insertion 340.5 ps, skew 57.2 ps, earliest 283.3 ps

All 60 swaps are LVT to SLVT. The project's clock check on sign-off's SS
extraction of the final top, derates in place:

.. code-block:: text

   PASS  cclk insertion 339.3 ps, limit 350 ps (3836 sinks)
   PASS  cclk skew 56.5 ps with offsets excluded, limit 80 ps
   PASS  cclk group hist_read offset -29.5 ps, planned -30.0 ps, within 20 ps (72 sinks)
   PASS  lclk0 insertion 522.1 ps, limit 560 ps (281 sinks, u_lane0/lclk at 124.4 ps)
   PASS  lclk1 insertion 488.2 ps, limit 560 ps (281 sinks, u_lane1/lclk at 90.5 ps)

=============================  ==================  ==================
figure (SS, routed, derated)   make-signoff-8      make-signoff-9
=============================  ==================  ==================
cclk insertion                 352.8 ps (times     339.3 ps
                               1.05 of 336.0)
cclk skew, offsets excluded    60.1 ps (times      56.5 ps
                               1.05 of 57.2)
hist_read offset               n/m                 -29.5 ps
lclkN insertion                n/m                 488.1 to 522.1 ps
=============================  ==================  ==================

How much of the 13.5 ps the SLVT root gave and how much the ECO's derated
cuts is not separated: the two changed in one run, on a lane with repaired
RTL, and no figure of the tree before the ECO exists for make-signoff-8
under the derate.
