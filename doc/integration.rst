..
   ===========================================================================
   integration.rst : integrating paxton-sova into a chip
   ===========================================================================

#############################
paxton-sova integration guide
#############################

1 Design
========

paxton-sova is delivered as the level ``sova_top``, a rectangular block of about
2.5:1. Four copies of the hardened lane ``sova_lane`` sit in a row along its
south edge, lane 0 at the west. The strip above them holds the core on ``cclk``
with its twelve SRAM macros in the east, and the AHB-Lite slave on ``hclk``. The
die measures 698.544 x 284.580 um in run top-signoff-1 (specification, section
12.1). Everything that crosses between clocks, and every reset synchronizer, is
inside the block, so the chip sees six independent clock interfaces.

2 Views
=======

The table below lists the views of the block. The column on the right gives
what run make-signoff-3 delivered, built by the flow and judged by the
project's sign-off.

==============  ============================================  ===========================
view            content                                       delivered in make-signoff-3
==============  ============================================  ===========================
GDS             layout of each level, routed and finished     both levels, routed and
                with fill cells, the top's with the four      filled (``final.gds``)
                lanes
LEF             abstract of the lane, supply pins on M6       lane only, from its routed
                                                              database
Liberty         one corner per file (slow, typical, fast),    lane only, from its routed
                each written in a session of its own,         database and the flow's
                without driving cell or derates               extraction
netlist         gate-level Verilog of each level              both levels, routed, chains
                                                              stitched (``6_final.v``)
SPEF            parasitics of each level, one file per        both levels, SS, TT and FF
                corner                                        from sign-off's extraction
SDC             one file per level, selecting ``func`` or     both levels, both modes
                ``shift``
==============  ============================================  ===========================

The SDC files are ``constraints/sova_lane.sdc`` and
``constraints/sova_top.sdc``. Each selects its mode from ``SIGNOFF_MODE`` and
defaults to ``func``. It holds ``scan_en`` at its mode's value only at
sign-off. Setup is timed at SS, 0.63 V and 100 C with 5% on-chip variation,
and hold at SS and FF. The top has no LEF or Liberty view. The SRAM macros
have a typical view only, so figures that rest on them are estimates.

2.1 Sign-off status
-------------------

Both levels were routed to GDS and judged by the project's sign-off in both
modes at every corner in run make-signoff-3. Their clock trees carry the
scheduled offsets of the specification's section 12.5, and their scan chains
are stitched by clock domain. The lane gives SIGNOFF PASS with 27 checks
passed and the top SIGNOFF PASS with 29. Of the project's own checks only
the top's ``cclk`` tree misses, which section 9 lists.

The table below gives the results of both levels, with slack taken over both
modes and every corner. Every figure in it comes from make-signoff-3. The
clock figures and the scan flush come from the project's own checks in that
run, and the clock figures are measured on sign-off's extraction at SS.

==================================  ====================  ===========================
result                              ``sova_lane``         ``sova_top``
==================================  ====================  ===========================
verdict                             SIGNOFF PASS          SIGNOFF PASS
checks                              27 pass               29 pass
worst setup slack                   +23.1 ps              +10.8 ps, estimate
worst hold slack                    +1.1 ps               +9.2 ps
data slew over 0.32 ns at SS        none                  none
DRC, LVS and routing                pass                  pass
static IR drop, VDD and VSS         0.29% and 0.40%       1.29% and 1.29%, estimate
power on the bench's workload       44.39 mW              237.26 mW with the four
                                                          lanes, estimate
gate-level benches, routed netlist  22 of 22 pass         22 of 22 pass
``lclk`` insertion delay            373.5 ps in the lane  481.9 to 517.4 ps from
                                                          each ``lclkN`` pin
``lclk`` skew, offsets excluded     80.8 ps               80.8 ps
``cclk`` insertion delay and skew   no ``cclk``           362.4 and 101.4 ps,
                                                          estimate
scan flush, routed netlists         4 chains pass         21 chains pass
==================================  ====================  ===========================

The top's timing at the SRAM pins, its power and IR drop, and the ``cclk``
figures, which count the SRAM clock pins, rest on the SRAMs' typical views
and are estimates.

3 Clocks and resets
===================

The six clocks are mutually asynchronous. The table below lists them with the
caps that the block's clock trees must meet from its own clock pins
(specification, sections 5 and 12.5).

=========  ======  ==========================  ==================  ================
clock      edge    frequency                   insertion delay     skew
=========  ======  ==========================  ==================  ================
``lclkN``  south   1.125 GHz +/-300 ppm,       at most 560 ps      at most 100 ps
                   constrained at 888.6 ps
``cclk``   east    1.0 GHz, shared with the    at most 350 ps      at most 80 ps
                   FEC
``hclk``   east    250 MHz                     no cap              no cap
=========  ======  ==========================  ==================  ================

In ``shift`` all six clocks run at 100 MHz with ``scan_en`` high.

Each clock has an active-low reset pin, as the table below gives. A reset is
asserted asynchronously and released on its domain's clock inside the block.
Each domain can be reset alone while the others run (specification,
section 7.2).

============  =========  ======  ================
pin           domain     edge    minimum low
============  =========  ======  ================
``lrstN_n``   ``lclkN``  south   64 ns
``crst_n``    ``cclk``   east    64 ns
``hrst_n``    ``hclk``   east    64 ns
============  =========  ======  ================

The reset pins have no timing budget outside the block. The block bounds the
route from each reset pin to its synchronizers by 888.6 ps. HOST_STATUS shows
on ``hclk`` which domains are in reset (interface description, section 6).

4 Port timing
=============

Every data port starts or ends at a register of the block. The budgets in the
table below are the time outside the block, counted from the mean clock
arrival at the block's registers of that clock (specification, section 11.2).
The chip's timing of these ports must therefore include the block's clock
insertion delay.

======  =========  ======================  ============================================
clock   direction  outside                 ports
======  =========  ======================  ============================================
lclkN   in         400 ps                  ``smpN_data``, ``smpN_valid``
lclkN   out        445 ps                  ``llrN_data``, ``llrN_valid``, ``llrN_tap``
cclk    in         500 ps                  ``fec_dec``, ``fec_valid``
hclk    in         2,200 ps                AHB inputs
hclk    out        2,000 ps                AHB outputs
each    in, out    100 ps in ``func``,     scan ports and ``scan_en``
                   2,500 ps in ``shift``
======  =========  ======================  ============================================

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF
load. The pin-to-pin LLR latency is 2D + 134 lane cycles, 150 at D = 8
(specification, section 4.1).

4.1 Scan enable
---------------

The test program may change ``scan_en`` only after a clock edge, never at
one. The change must come at least four functional cycles of each clock that
``scan_en`` reaches before that clock's next active edge. The table below
gives these times.

=========  =================  ===========
clock      functional period  four cycles
=========  =================  ===========
``lclkN``  888.6 ps           3.55 ns
``cclk``   1.0 ns             4 ns
``hclk``   4 ns               16 ns
=========  =================  ===========

The slowest clock sets the limit, so ``scan_en`` changes at least 16 ns before
the next active edge of any clock that it reaches. The edges that must see the
new value are the capture edge after the last shift and the first shift edge
after the capture. The edge just before the change must still see the old
value, so ``scan_en`` is held stable from that edge on. In ``shift`` every
clock runs at 10 ns, so the test program holds the clocks for at least two
shift periods around each change, with the change at least 16 ns before the
edge that follows it.

This protocol is the reason for the multicycle path that the top's flow puts
on ``scan_en``, four cycles for setup and three for hold, which keeps the hold
check on the launch edge (specification, section 11.2). The flow counts the
four cycles on the functional period of each capturing clock, which gives the
times in the table above. Sign-off holds ``scan_en`` at its mode's value and
does not time it across a change of mode.

5 Pins
======

Pins are on three edges, as the table below gives. The lane pins lie straight
below and above the lane that they serve, so each lane's group repeats at the
lane pitch of 176.256 um. The west edge has no pins.

=======  =====  ==============================================================
edge     layer  interfaces
=======  =====  ==============================================================
south    M5     per lane ``lclkN``, ``lrstN_n``, ``smpN_*`` and four bits each of
                ``scan_lane_in`` and ``scan_lane_out``, and ``scan_en``
                between lanes 1 and 2
north    M5     per lane ``llrN_*``, and ``fec_dec`` and ``fec_valid`` above the
                core in the east
east     M4     ``cclk``, ``crst_n``, ``hclk``, ``hrst_n``, the AHB-Lite slave,
                ``ahb_irq``, ``scan_core_*`` and ``scan_host_*``, above the
                lanes
=======  =====  ==============================================================

The placement rules are in the specification, section 12.2. The top has no
LEF, so the exact positions are those of its routed layout in make-signoff-3.

6 Power and grid
================

The block has one supply, VDD and VSS, on M7 straps 0.544 um wide at a pitch of
10.8 um. These straps are the block's supply pins, and the chip's grid joins
them from above. The block routes signals on M1 to M7. Inside, the lane's grid
stops at M6, whose straps are the lane's supply pins, and the top joins them
from M7.

The static IR drop inside the block is at most 3% on each rail, 1.0% in the lane
and 2.0% in the top (specification, section 12.6). The table below gives the
drop that sign-off measured in make-signoff-3.

======  ===========  ===========
rail    lane         top
======  ===========  ===========
VDD     0.29%        1.29%
VSS     0.40%        1.29%
======  ===========  ===========

The top's analysis counts each lane at its own routed power, 44.39 mW in
make-signoff-3. The top's figures rest on the SRAMs' typical views and are
estimates. The specification plans 3 mW for each ``fakeram_256x64`` and 2.5 mW
for each ``fakeregfile_128x64``.

7 Programming
=============

The block is programmed over AHB-Lite with 32-bit transfers. A lane register
with word address ``a`` of lane N is at 0x1000 + 0x400 N + 4 a (interface
description, section 3). A start-up follows the steps below.

1. Release the resets. HOST_STATUS reads 0 in bits 0 to 4 once every domain is
   out of reset as seen on ``hclk``. CORE_STATUS.CLEAR_BUSY reads 1 until the
   histogram banks are cleared, and counting waits for it.
2. Set the branch-metric targets TARGET\ :sub:`m` of each lane, if they differ
   from their reset values, while the lane carries no valid samples. Hold
   ``smpN_valid`` low for at least 150 lane cycles (the pin-to-pin latency at
   D = 8) before the write and until the write has completed.
3. Write the initial maps into SHADOW\ :sub:`k`, k = 0 to 31, if they differ
   from the reset maps (m = r div 4).
4. Request a swap by writing 1 to LANE_CTRL. The shadow set is copied into the
   active set at the next block start. Once it is, LANE_STATUS.SWAP_PENDING
   reads 0 and the swaps-done count of LANE_STATUS has grown by one.
5. Set the lock and fit parameters: LOCK_WINDOW, LOCK_HUNT, LOCK_HOLD,
   LOCK_FAILS, EPOCH_WORDS (at least 4 W + 512), FIT_SCALE, FIT_MIN_BIN and
   FIT_MIN_LANE.
6. Set CORE_CTRL.COUNT_EN to start counting and epochs.
7. Set CORE_CTRL.FIT_EN to let the fitting engine run at the end of each epoch.
8. Set CORE_CTRL.IRQ_EN to raise ``ahb_irq`` when FIT_DONE is set. On the
   interrupt, read FIT_STATUS0 to FIT_STATUS3 and LOCK_STATUS0 to LOCK_STATUS3,
   and write 1 to IRQ_STATUS bit 0 to clear it.

Shadow maps must not be written by the host while CORE_STATUS.FIT_BUSY is set.

8 Known limitations
===================

The limits below follow from the specification and the RTL.

* The window depth D is fixed when the lane is hardened, at 8. LANE_DEPTH reads
  it.
* A target changed while valid samples are in the lane may apply to blocks in
  flight with either value (specification, section 3.3).
* A tap that meets a full tap FIFO is dropped. The FIFO's overflow flag has no
  path to a host register, so a dropped tap is not reported.
* The delay line holds the newest 1,024 taps, and the lock follows a lag of at
  most 1,020 taps between the tap stream and the corrected words
  (specification, section 4.4).
* Corrected words that arrive while the banks are cleared after a core reset
  are compared but not counted.
* An epoch that ends before the previous one has been fitted and cleared is
  lengthened. A fit of four lanes takes about 8,600 core cycles.
* An access whose route is in reset, or enters reset before it completes, ends
  in a two-cycle ERROR. A write so ended may have taken effect. A reset of a
  lane during its fit aborts that lane's fit.
* Only 32-bit transfers are accepted, others end in ERROR. ``ahb_hburst`` and
  ``ahb_hprot`` are ignored, and only ``ahb_haddr[15:0]`` is decoded.
* Counters are read-only and saturate at 2\ :sup:`32` - 1.
* Timing through the SRAM macros rests on their typical view and is an
  estimate.

9 Open items
============

Both levels are signed off. The table below lists the own check that is
still open in make-signoff-3.

==============================================  ===============  ======================
item                                            limit            make-signoff-3
==============================================  ===============  ======================
``cclk`` insertion delay                        at most 350 ps   362.4 ps, estimate
``cclk`` skew, offsets excluded                 at most 80 ps    101.4 ps, estimate
==============================================  ===============  ======================

Run make-signoff-2 gave 344.7 and 82.0 ps with a buffer on each SRAM clock
pin. In both runs the latest sinks are the forwarding registers and SRAM
clock pins under the banks' clock gates, and the earliest are two free
registers on one balancing buffer, 10 ps ahead of the rest.

In the RTL, the tap FIFO's read data register is enabled without its read
reset. This has no functional effect, and its repair is an RTL change after
the freeze (Design review, section 2).
