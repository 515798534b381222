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
