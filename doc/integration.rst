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
die measures 698.544 x 284.580 um in run make-signoff-5 (specification, section
12.1). Everything that crosses between clocks, and every reset synchronizer, is
inside the block, so the chip sees six independent clock interfaces.

2 Views
=======

The views of both levels are written by ``make views`` from each level's
final database into ``build/views/LEVEL``, where LEVEL is ``sova_lane`` or
``sova_top``, and ``make views-check`` loads each of them back. ``make
signoff`` runs both after sign-off. The table below lists what is built for
each level, with CORNER one of SS, TT and FF and MODE one of ``func`` and
``shift``.

==========  ========================  ================================================
view        file                      content
==========  ========================  ================================================
GDS         ``LEVEL.gds``             final layout with fill cells, the lane's as
                                      routed, the top's after its ECO with the four
                                      lanes in it
LEF         ``LEVEL.lef``             abstract with supply pins, the lane's from its
                                      routed database, the top's from its final one
Liberty     ``LEVEL_CORNER.lib``      timing model of one corner, written in a
                                      session of its own on that corner's extraction
                                      and without driving cell, the top's with the
                                      lanes through the lane's model of the corner
netlist     ``LEVEL.v``,              routed gate-level Verilog without and with
            ``LEVEL.pg.v``            supply pins, fill, tap and decap cells left out
SPEF        ``LEVEL_CORNER.spef``     sign-off's extraction, which sign-off timed
SDC         ``LEVEL_MODE.sdc``        the level's constraints as sign-off reads them
                                      in that mode, written out by the timer
==========  ========================  ================================================

Each SDC file is the level's committed SDC read with ``SIGNOFF_MODE`` set to
its mode on the routed layout with propagated clocks, so it holds
``scan_en`` at the mode's value (section 4.1). The port budgets of section 4
count from the mean clock arrival at the level's registers. In the file each
budget names as its reference pin the register nearest that mean at SS, TT
and FF together, so the file applies to the delivered netlist only. Setup is
timed at SS, 0.63 V and 100 C with 5% on-chip variation, and hold at SS and
FF. The Liberty views carry no derate, so the chip applies its own.

The SRAM macros have a typical view only, so figures that rest on them are
estimates, the top's Liberty arcs through them among them. The kit has no
layout for the SRAMs, and their cells in the top's GDS are empty. Their
Liberty views have no supply pins, so a timer that links the netlist with
supply pins leaves out their 24 supply connections with a warning each.

All twelve files of each level were built from run make-signoff-5 by ``make
views`` and read back at every corner in both modes by ``make views-check``
(92 items pass). The read-back gives the worst slack that sign-off reported
for make-signoff-5, +11.6 ps of setup at SS and +8.1 ps of hold at FF on
the top. The first build of the views, from make-signoff-3, is run views-1
(run record views).

2.1 Sign-off status
-------------------

Both levels were routed to GDS and judged by the project's sign-off in both
modes at every corner in run make-signoff-5. Their clock trees carry the
scheduled offsets of the specification's section 12.5, and their scan chains
are stitched by clock domain. The lane gives SIGNOFF PASS with 27 checks
passed and the top SIGNOFF PASS with 29. The own checks of both levels pass.
At the top these are the floorplan, clock-tree, cell, flat timing, reset and
scan flush checks, and the clock-tree check of that run, which read the
tree without the SDC's derates, met the ``cclk`` limits that make-signoff-4
missed. Under the 5% late derate, as the specification states the limits,
make-signoff-5's ``cclk`` insertion is 357.1 ps against 350 ps (section 9).
The views of both levels are built and read back, and the run's final
verdict passes.

The build that is signed off now is make-signoff-10 (commit c0d35f6): the
RTL with two faults of make-signoff-5's RTL repaired (section 9), both
levels SIGNOFF PASS (lane 27 checks, top 29), every own check passing, and
``cclk`` at 339.3 ps insertion and 56.5 ps skew under the derate. Its
outline and hierarchy are make-signoff-5's; its layout was built anew in
make-signoff-9 and kept by make-signoff-10. The figures of this
guide are make-signoff-5's and have not been measured again on
make-signoff-10, except where a section names make-signoff-10.

The table below gives the results of both levels, with slack taken over both
modes and every corner. Every figure in it comes from make-signoff-5. The
clock figures and the scan flush come from the project's own checks in that
run, and the clock figures are measured on sign-off's extraction at SS.

==================================  ====================  ===========================
result                              ``sova_lane``         ``sova_top``
==================================  ====================  ===========================
verdict                             SIGNOFF PASS          SIGNOFF PASS
checks                              27 pass               29 pass
worst setup slack                   +23.1 ps              +11.6 ps, estimate
worst hold slack                    +1.1 ps               +8.1 ps
data slew over 0.32 ns at SS        none                  none
DRC, LVS and routing                pass                  pass
static IR drop, VDD and VSS         0.29% and 0.40%       1.29% and 1.29%, estimate
power on the bench's workload       44.39 mW              237.35 mW with the four
                                                          lanes, estimate
gate-level benches, routed netlist  22 of 22 pass         22 of 22 pass
``lclk`` insertion delay            373.5 ps in the lane  481.9 to 517.4 ps from
                                                          each ``lclkN`` pin
``lclk`` skew, offsets excluded     80.8 ps               80.8 ps
``cclk`` insertion delay and skew   no ``cclk``           340.1 and 60.8 ps,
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

Each clock has an active-low reset pin, as the table below gives with what
each reset clears. A reset is asserted asynchronously and released on its
domain's clock inside the block. Each domain can be reset alone while the
others run (specification, section 7.2).

============  =========  ======  ===========  ============================================
pin           domain     edge    minimum low  clears
============  =========  ======  ===========  ============================================
``lrstN_n``   ``lclkN``  south   64 ns        lane N and its interface, its maps and
                                              targets to their reset values, its lock to
                                              HUNT, its counts of the epoch marked
                                              invalid, a fit in progress for it aborted
``crst_n``    ``cclk``   east    64 ns        core registers to their reset values, taps
                                              in flight, delay lines, both halves of every
                                              histogram bank, locks to HUNT, the epoch
                                              count and a fit in progress
``hrst_n``    ``hclk``   east    64 ns        the AHB-Lite slave and the host side of the
                                              bridge
============  =========  ======  ===========  ============================================

A core reset leaves the lanes running with the maps they hold, and a host
reset leaves the core and lane registers as they are. Counting resumes after
a core reset once the banks are cleared (CORE_STATUS.CLEAR_BUSY).

A reset ends in its domain three rising edges of the domain's clock after the
pin is first sampled high. When ``lrstN_n`` is first sampled high at edge E of
``lclkN``, the sample at edge E + 6 is the first that lane N accepts
(specification, section 7.3). The reset pins have no timing budget outside the
block. The block bounds the route from each reset pin to its synchronizers by
888.6 ps. HOST_STATUS shows on ``hclk`` which domains are in reset (interface
description, section 6).

3.1 Insertion delay
-------------------

The table below gives the clock arrival at the block's registers, in ps from
the block's clock pin, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The top's own registers hold every data port, so the
equalizer on ``lclkN`` and the FEC on ``cclk`` must match their mean. For
``lclkN`` the lane's 16,098 registers are counted as well, from the arrival at
the lane's clock pin and the lane's own tree. The last column is the mean at
the top's registers that sign-off measured midway between early and late
arrival under the on-chip derates, and the port budgets of section 4 count
from the register nearest it.

=========  ======  =====  ======  ======  =====  ======  ======  ========
\                  top's registers        with the lane's        sign-off
-----------------  ---------------------  ---------------------  --------
clock      corner  min    mean    max     min    mean    max     mean
=========  ======  =====  ======  ======  =====  ======  ======  ========
``lclk0``  SS      431.1  452.7   466.9   426.3  470.8   517.4   445.2
``lclk0``  TT      322.4  342.5   354.1   307.0  339.8   372.9   337.1
``lclk0``  FF      261.1  279.3   289.7   240.3  266.4   292.1   275.0
``lclk1``  SS      418.2  427.1   442.2   392.6  437.3   483.7   420.9
``lclk1``  TT      315.0  322.7   336.0   283.6  316.5   349.5   318.2
``lclk1``  FF      255.6  262.7   275.0   222.7  248.7   275.0   259.3
``lclk2``  SS      401.9  414.7   429.9   390.9  435.3   481.9   408.3
``lclk2``  TT      302.9  313.2   323.3   282.6  315.3   348.5   308.5
``lclk2``  FF      245.8  254.8   263.5   222.0  248.0   273.7   251.1
``lclk3``  SS      402.5  414.1   432.0   392.4  436.8   483.5   407.5
``lclk3``  TT      302.7  312.1   325.0   283.5  316.2   349.5   307.4
``lclk3``  FF      245.4  253.5   264.8   222.7  248.6   274.4   249.8
``cclk``   SS      279.3  315.8   340.1                          309.4
``cclk``   TT      212.3  240.7   268.2                          236.2
``cclk``   FF      173.8  198.0   234.9                          194.5
``hclk``   SS      129.4  151.6   168.4                          148.1
``hclk``   TT       94.0  110.7   122.5                          108.4
``hclk``   FF       74.6   88.2    97.2                           86.5
=========  ======  =====  ======  ======  =====  ======  ======  ========

Every figure comes from make-signoff-5. The first six columns were measured
on the routed top and lane with sign-off's extraction, which gives the same
parasitics at every corner, and without on-chip derates
(``scripts/clock_arrivals.tcl``). The project's clock-tree check reads the same
arrivals at SS under the SDC's 5% late derate, so its insertion delays are 5%
above the latest arrivals here.
The twelve SRAM clock pins on ``cclk`` arrive at 285.8 to 313.5 ps at SS,
215.1 to 237.7 ps at TT and 176.0 to 196.0 ps at FF. These rest on the SRAMs'
typical view and are estimates.

4 Port timing
=============

Every data port starts or ends at a register of the top. The budgets in the
table below are the time outside the block in each mode, counted from the
mean clock arrival at the top's registers of that clock (specification,
section 11.2). The chip's timing of these ports must therefore include the
block's clock insertion delay of section 3.1.

======  =========  ==========  ==========  ============================================
clock   direction  ``func``    ``shift``   ports
======  =========  ==========  ==========  ============================================
lclkN   in         400 ps      400 ps      ``smpN_data``, ``smpN_valid``
lclkN   out        445 ps      445 ps      ``llrN_data``, ``llrN_valid``, ``llrN_tap``
cclk    in         500 ps      500 ps      ``fec_dec``, ``fec_valid``
hclk    in         2,200 ps    2,200 ps    AHB inputs
hclk    out        2,000 ps    2,000 ps    AHB outputs
each    in, out    100 ps      2,500 ps    scan ports and ``scan_en``
======  =========  ==========  ==========  ============================================

The functional budgets stand in ``shift`` as in ``func``, while every clock
runs at 10 ns, so every functional port keeps at least 7.7 ns inside the block
in ``shift`` (AHB inputs). Sign-off timed both modes at every corner in
make-signoff-5.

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

4.2 Scan chains
---------------

Scan is full, with chains by clock domain. The table below gives the chains of
the routed netlists of make-signoff-5 as the scan flush traced them, with N the
lane and k from 0 to 3. Each lane chain passes the top's ``lclkN`` registers of
lane N and then chain k of the lane. Every stage inverts, since the scan flops
have only an inverted output, so a chain of odd parity shifts out the inverse
of the bit that entered.

========================  =========================  =========  ================  ======
input                     output                     clock      flops             parity
========================  =========================  =========  ================  ======
``scan_lane_in[4N+k]``,   ``scan_lane_out[4N+k]``    ``lclkN``  4,090 (66 at the  even
k = 0, 2                                                        top, 4,024 in
                                                                the lane)
``scan_lane_in[4N+k]``,   ``scan_lane_out[4N+k]``    ``lclkN``  4,092 (67 and     even
k = 1, 3                                                        4,025)
``scan_core_in[k]``,      ``scan_core_out[k]``       ``cclk``   942               even
k = 0 to 2
``scan_core_in[3]``       ``scan_core_out[3]``       ``cclk``   943               odd
``scan_host_in``          ``scan_host_out``          ``hclk``   137               odd
========================  =========================  =========  ================  ======

To shift, the test program holds every reset pin high, raises ``scan_en`` by
the protocol of section 4.1 and runs all six clocks at 10 ns. Every clock
gate passes the clock while ``scan_en`` is high. A bit leaves a chain after
as many shift edges of the chain's clock as the chain has flops, so the
longest chain, 4,092 flops, takes 40.92 us. The 120 synchronizer flops of the
top (instances named ``*_sync``) and the 12 flops of the reset synchronizers
are in no chain.

5 Pins
======

Pins are on three edges, as the table below gives with the clock of each
group. The lane pins lie straight below and above the lane that they serve,
so each lane's group repeats at the lane pitch of 176.256 um. The west edge
has no pins. The positions are those of the top's routed layout in
make-signoff-5, which its LEF view from ``make views`` carries, in um from
the die's west edge (south and north edges, the lane pins of lane 0, plus
176.256 N for lane N) or from its south edge (east edge). The die measures
698.544 x 284.580 um.

=======  =====  =====================================  ===========  ===================
edge     layer  pins                                   clock        position, um
=======  =====  =====================================  ===========  ===================
south    M5     ``scan_lane_in`` bits 4N to 4N+3       ``lclkN``    5.868 to 22.236
south    M5     ``lrstN_n``                            async        33.132
south    M5     ``lclkN``                              clock pin    38.556
south    M5     ``smpN_valid``                         ``lclkN``    44.028
south    M5     ``smpN_data``                          ``lclkN``    49.452 to 142.092
south    M5     ``scan_lane_out`` bits 4N to 4N+3      ``lclkN``    147.564 to 163.884
south    M5     ``scan_en``                            every clock  349.260
north    M5     ``llrN_data``                          ``lclkN``    3.804 to 47.436
north    M5     ``llrN_valid``                         ``lclkN``    48.684
north    M5     ``llrN_tap``                           ``lclkN``    49.932 to 52.428
north    M5     ``fec_dec``                            ``cclk``     563.772 to 672.972
north    M5     ``fec_valid``                          ``cclk``     688.572
east     M4     ``scan_host_in``, ``scan_host_out``    ``hclk``     160.860, 161.820
east     M4     ``hrst_n``                             async        162.780
east     M4     ``hclk``                               clock pin    163.740
east     M4     AHB-Lite slave and ``ahb_irq``         ``hclk``     164.652 to 272.412
east     M4     ``cclk``                               clock pin    273.372
east     M4     ``crst_n``                             async        274.332
east     M4     ``scan_core_in``                       ``cclk``     275.292 to 278.124
east     M4     ``scan_core_out``                      ``cclk``     279.084 to 281.964
=======  =====  =====================================  ===========  ===================

The placement rules are in the specification, section 12.2.

6 Power and grid
================

The block has one supply, VDD and VSS, on M7 straps 0.544 um wide at a pitch of
10.8 um. These straps are the block's supply pins, and the chip's grid joins
them from above. The block routes signals on M2 to M7 (section 6.1). Inside,
the lane's grid stops at M6, whose straps are the lane's supply pins, and the
top joins them from M7.

The table below gives the power of the block on its supply in each mode, as
sign-off measured it in make-signoff-5. Sign-off computes power at TT
(0.70 V, 25 C) from the activity of the testbench's workload run on the routed
netlists, with every lane at full rate for 3,575 ns, ``lclkN`` at 888.6 ps,
``cclk`` at 1.0 ns, ``hclk`` at 4 ns and ``scan_en`` low. The lane's figure
comes from lane 0 in that run and counts for each of the four lanes.

==========================  ============  ============
part                        ``func``      ``shift``
==========================  ============  ============
four lanes, 44.39 mW each   177.57 mW     not measured
top's own cells             13.10 mW      not measured
twelve SRAM macros          46.69 mW,     not measured
                            estimate
block, on VDD               237.35 mW,    not measured
                            estimate
==========================  ============  ============

The block's 237.35 mW is a mean current of 339 mA at 0.70 V. Of each lane's
44.39 mW, 11.67 mW is in its clock tree, 15.03 mW in its flops and 17.69 mW
in its logic, with 0.22 mW of leakage among them. Of the top's own 13.10 mW,
8.43 mW is in its clock tree. The SRAMs' figure is 14.69 mW from their
typical views under the workload's activity, plus the specification's
planning figures that sign-off adds, 3 mW for each ``fakeram_256x64`` and
2.5 mW for each ``fakeregfile_128x64``. No power has been measured in
``shift``, because sign-off measures power in ``func`` alone.

The static IR drop inside the block is at most 3% on each rail, 1.0% in the
lane and 2.0% in the top (specification, section 12.6). The table below gives
the drop that sign-off measured at the power above in make-signoff-5, each
level fed at its own supply pins. A lane's cells see the sum of both levels'
drops.

======  ==========  ===============  ==========  ===============  ======
rail    lane share  lane             top share   top, estimate    sum
======  ==========  ===============  ==========  ===============  ======
VDD     1.0%        0.29% (2.06 mV)  2.0%        1.29% (9.04 mV)  1.59%
VSS     1.0%        0.40% (2.80 mV)  2.0%        1.29% (9.02 mV)  1.69%
======  ==========  ===============  ==========  ===============  ======

The top's analysis counts each lane at its own routed power and the SRAMs at
the figures above, so its drop is an estimate.

6.1 Routing layers
------------------

The table below gives the wire of each level by layer in make-signoff-5, from
sign-off's routing figures. The lane routes on M2 to M6 and leaves M7 to the
top. Its abstract obstructs M1 to M6 over the whole lane but a strip of
0.54 um at its west and east edges.

=====  ========  ========  ==============================================
layer  lane, um  top, um   used by the top over each lane
=====  ========  ========  ==============================================
M1     0         0         none
M2     86,362    188,850   none
M3     161,622   121,705   none
M4     135,642   107,203   none
M5     33,863    13,986    wires that end at the lane's pins
M6     8,236     27,442    none, the lane's supply straps
M7     0         127       the top's supply straps, no signal wire
=====  ========  ========  ==============================================

In the routed top of make-signoff-5 no signal wire passes over a lane, and
the top's wires reach each lane only at its pins. Apart from those ends, the
only wires of the top inside a lane's outline are M2 and M3 wires of its scan
and cross-lane buffer chains in the edge strips, 182 to 309 um at lanes 0, 2
and 3 and none at lane 1. The block uses every layer up to M7, so the chip
routes over it on M8 and M9.

7 Programming
=============

The block is programmed over AHB-Lite with 32-bit transfers. A lane register
with word address ``a`` of lane N is at 0x1000 + 0x400 N + 4 a (interface
description, section 3). A start-up follows the steps below.

1. Release the resets. HOST_STATUS reads 0 in bits 0 to 4 once every domain is
   out of reset as seen on ``hclk``. CORE_STATUS.CLEAR_BUSY reads 1 until the
   histogram banks are cleared, and counting waits for it. A lane whose reset
   ends after the core's has its first epoch skipped.
2. Set the branch-metric targets TARGET\ :sub:`m` of each lane, if they differ
   from their reset values, while the lane carries no valid samples. Hold
   ``smpN_valid`` low for at least 150 lane cycles (the pin-to-pin latency at
   D = 8) before the write and until the write has completed.
3. Write the initial maps into SHADOW\ :sub:`k`, k = 0 to 31, if they differ
   from the reset maps (m = r div 4).
4. Request a swap by writing 1 to LANE_CTRL. The shadow set is copied into the
   active set at the first block start at least four lane cycles after the
   request (specification, section 3.6). Once it is, LANE_STATUS.SWAP_PENDING
   reads 0 and the swaps-done count of LANE_STATUS has grown by one.
5. Set the lock and fit parameters: LOCK_WINDOW, LOCK_HUNT, LOCK_HOLD,
   LOCK_FAILS, EPOCH_WORDS (at least 4 W + 512), FIT_SCALE, FIT_MIN_BIN and
   FIT_MIN_LANE.
6. Set CORE_CTRL.COUNT_EN to start counting and epochs.
7. Set CORE_CTRL.FIT_EN to let the fitting engine run at the end of each epoch.
8. Set CORE_CTRL.IRQ_EN to raise ``ahb_irq`` when FIT_DONE is set. On the
   interrupt, read FIT_STATUS0 to FIT_STATUS3 and LOCK_STATUS0 to LOCK_STATUS3,
   and write 1 to IRQ_STATUS bit 0 to clear it.

Shadow maps and the fit settings (FIT_SCALE, FIT_MIN_BIN, FIT_MIN_LANE) must not
be written by the host while CORE_STATUS.FIT_BUSY is set. A fit setting written
then may give the lane being fitted maps that follow neither value.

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

Both levels are signed off, and every own check passes, in make-signoff-10
(commit c0d35f6), whose ``cclk`` tree meets its limits under the SDC's 5%
late derate: insertion 339.3 ps and skew 56.5 ps at SS on sign-off's
extraction. make-signoff-5, whose figures this guide gives, was judged
without the derate; the table below gives its ``cclk`` figures and those of
the two runs before it as measured then, at SS on sign-off's extraction.
With the late derate of 1.05, make-signoff-5's insertion comes to 357.1 ps,
over the limit. The figures count the SRAM clock pins and are estimates.

make-signoff-5's RTL also holds two faults that commit 7d574cf repaired: a
swap request in the three lane cycles after a copy at ``sova_lane``'s own
port lost its shadow write (at ``sova_top`` the configuration channel keeps
requests further apart), and a lane reset across an epoch boundary left the
retired epoch valid, so that the fit engine could use it.

===============================  ==============  ==============  ==============  ==============
item                             limit           make-signoff-5  make-signoff-4  make-signoff-3
===============================  ==============  ==============  ==============  ==============
``cclk`` insertion delay         at most 350 ps  340.1 ps        361.6 ps        362.4 ps
``cclk`` skew, offsets excluded  at most 80 ps   60.8 ps         87.1 ps         101.4 ps
===============================  ==============  ==============  ==============  ==============

Run make-signoff-5 kept the routed top of make-signoff-4 and added a clock ECO
before the hold and slew repair. It moved 56 clock cells of the ``cclk`` tree
to a faster or slower threshold voltage, footprints kept, and the top was
then rerouted (run record top-cts). The ``cclk`` registers arrive at 279.3 to
340.1 ps at SS, against 274.5 to 361.6 ps in make-signoff-4, which leaves
9.9 ps to the insertion limit.

In the RTL, the tap FIFO's read data register is enabled without its read
reset. This has no functional effect, and its repair is an RTL change after
the freeze (Design review, section 2).
