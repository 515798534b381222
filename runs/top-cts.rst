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

The lclkN registers are now later than their target without any chain (lane
0: 619 ps against 425 ps), because the tree's trunk runs from the south pin to
a root at the registers' centre north of the pin, through three repeaters
(226 ps), and then fans out over the lane's height. The worst lclk0 setup
path ends at the lane's ``scan_in`` pin from the last interface register of
its chain. The cclk tree is still 106 ps over its cap. Both are open and are
taken up in the routed top's record.
