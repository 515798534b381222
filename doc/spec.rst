..
   ===========================================================================
   spec.rst : paxton-sova detector specification
   ===========================================================================

##################################
paxton-sova detector specification
##################################

1 Design
========

paxton-sova is the detector of a four-lane long-reach PAM4 receiver. Each lane
takes three 6-bit samples per lane clock at 3.375 GBd and returns six 6-bit
log-likelihood ratios (LLRs) per cycle to the on-chip soft-decision FEC. The
detector is a four-state soft-output Viterbi algorithm (SOVA) with register
exchange. The piecewise-linear maps that turn bit reliabilities into LLRs are
calibrated on line. Tapped decisions are aligned with the FEC's corrected
decisions, agreements and errors are counted per state and reliability bin, and
new maps are fitted from each epoch's counts and swapped in while traffic runs.

The design has two levels. The lane partition ``sova_lane`` is hardened once and
placed four times (``u_lane0`` to ``u_lane3``), each copy on its own lane clock.
The top ``sova_top`` holds every clock-domain crossing, every reset synchronizer,
every register on a top-level port, the core on ``cclk`` with all twelve SRAM
macros, and the AHB-Lite slave on ``hclk``.

The reliability window depth D is the parameter ``WINDOW_DEPTH`` of ``sova_lane``.
It may lie between 8 and 12 and is set to 8, the value that brings the lane
nearest its planned size (section 9).

2 Symbols and number formats
============================

2.1 Levels, states and bits
---------------------------

A PAM4 symbol is identified by its level index v, from 0 (lowest voltage) to 3
(highest). The trellis state of a decided symbol is its level index. Each symbol
carries two Gray-coded bits, so adjacent levels differ in one bit. The table
below is the only mapping between levels and bits in the design.

======  ============  =============  ==========  ==========
level   amplitude     state number   MSB (b=1)   LSB (b=0)
======  ============  =============  ==========  ==========
0       -3            0              0           0
1       -1            1              0           1
2       +1            2              1           1
3       +3            3              1           0
======  ============  =============  ==========  ==========

In formulas, g1(v) = v[1] and g0(v) = v[1] xor v[0].

The tap word carries the state number. The FEC's corrected decisions on
``fec_dec`` carry Gray bits. The alignment lock compares the Gray bits of the
tapped state with the corrected bits.

2.2 Samples
-----------

A sample is a 6-bit two's complement number. Symbol i of a cycle (i = 0 is the
earliest) occupies bits 6i+5:6i of ``smp_data``.

2.3 LLRs
--------

An LLR is a 6-bit two's complement number whose sign gives the bit decision and
whose magnitude m (0 to 31) gives its weight. A positive LLR favours bit value 0.
For a decided bit value d the LLR is +m when d = 0 and -m when d = 1, so the
value -32 never occurs and an LLR of zero carries no decision. The two LLRs of
symbol i occupy bits 12i+11:12i of ``llr_data``, MSB first (bits 12i+11:12i+6
hold the MSB's LLR). In a cycle with ``llr_valid`` low, ``llr_data`` and ``llr_tap``
are zero.

2.4 Corrected decisions
-----------------------

Lane N's corrected bits occupy bits 2N+1:2N of ``fec_dec``, with the MSB in bit
2N+1 and the LSB in bit 2N.

3 Lane partition
================

3.1 Cycle schedule
------------------

The lane works on a fixed cycle schedule. Lane cycle c = 0 is the cycle in which
the lane accepts the first sample after its reset ends (section 7.3 gives its
place relative to the reset pin). Cycle c carries the three symbols with stream
indices n = 3c, 3c+1 and 3c+2. A cycle in which ``smp_valid`` is low still carries
three symbols, which are erased: their branch metrics are zero on every branch.
Erased symbols move through the schedule like any other and leave as a cycle
with ``llr_valid`` low. Symbols with n < 0 are erased as well.

The lane therefore has a constant latency. The LLRs of the symbols that enter
the lane in cycle c leave it in cycle c + L\ :sub:`lane`, with

    L\ :sub:`lane` = 2D + 132 cycles (148 at D = 8),

and ``llr_valid`` in that cycle equals ``smp_valid`` in cycle c.

3.2 Blocks
----------

The stream is cut into overlapping blocks. Block k (k = 0, 1, 2, ...) holds the
head symbols n = 66k - 6 to 66k - 1, the payload symbols n = 66k to 66k + 65 and
the tail symbols n = 66k + 66 to 66k + 65 + D, 72 + D symbols in all. Only the
payload is output, so each symbol is output by exactly one block. Position j of
block k is stream index 66k - 6 + j.

Block k is detected by slice k mod 4, thread (k div 4) mod 2. A thread takes two
cycles per symbol, 2(72 + D) cycles per block, and receives a new block every 176
cycles, so the schedule never stalls.

3.3 Branch metrics
------------------

Sixteen programmable targets t[p][s] give the expected sample for previous level
p and current level s. They are 6-bit two's complement numbers, and after reset

    t[p][s] = 8(2s - 3) + 2(2p - 3).

The branch metric of the branch from state p to state s for sample x is
BM(p, s) = \|x - t[p][s]\|, which lies between 0 and 63. For an erased symbol
BM(p, s) = 0 on every branch.

Targets are set while the lane carries no valid samples, that is after
``smp_valid`` has been low for L\ :sub:`lane` cycles. Blocks in flight when a
target changes may be detected with either value.

3.4 Soft-output Viterbi detection
---------------------------------

Each block is detected on its own. Before position 0 every path metric is zero.
Every state s holds a register of D entries. Entry i (1 to D) holds the decided
level sym[s][i] and the two bit reliabilities rel[s][i][1] (MSB) and rel[s][i][0]
(LSB), 7-bit unsigned numbers, of the symbol i positions before the current one.
The initial contents of these registers never reach an output.

At each position j from 0 to 71 + D, with the symbol's branch metrics, every
state s is updated from the values of the previous position as follows. Ties
always go to the lowest index.

1. Candidates c[p] = PM[p] + BM(p, s) for p = 0 to 3.
2. Survivor p* = the p with the smallest c[p].
3. For each bit b, competitor q\ :sub:`b` = the p with the smallest c[p] among the
   two states whose bit gb(p) differs from gb(p*), and
   delta\ :sub:`b` = min(c[q\ :sub:`b`] - c[p*], 127).
4. New path metric PM[s] = c[p*].
5. New entry 1: sym = p*, rel[b] = delta\ :sub:`b`.
6. New entry i from 2 to D: sym = sym[p*][i-1], and for each bit b,
   rel[b] = min(rel[p*][i-1][b], delta\ :sub:`b`) when
   gb(sym[p*][i-1]) differs from gb(sym[q\ :sub:`b`][i-1]), else rel[p*][i-1][b].

After the update, the best state is the s with the smallest new PM[s]. For
positions j = 6 + D to 71 + D, entry D of the best state is the decision for
position j - D, which is a payload symbol. Each new path metric lies within 63
of the smallest, and any two candidates differ by less than 128, so the
hardware keeps path metrics modulo 2\ :sup:`9` and compares them by the sign of
their difference.

3.5 Collector
-------------

The collector restores stream order. Decisions, with their level and two
reliabilities, are written into a reorder buffer as the slices produce them, and
leave it three per cycle at the fixed time of section 3.1.

3.6 LLR map
-----------

Each level v and bit b has a piecewise-linear map from reliability r (0 to 127)
to magnitude. The map has four segments, seg = r div 32, each with a signed 8-bit
base and a signed 8-bit slope:

    m = clamp(base + ((slope x (r - 32 seg - 8)) >>> 4), 0, 31)

where >>> 4 is an arithmetic shift (division by 16 rounded down). The base is the
magnitude at the centre of the segment's lower half (r = 32 seg + 8), and the
slope is the rise over 16 reliability steps. The LLR then takes its sign from
gb(v) as in section 2.3.

After reset every segment has base = 8 seg + 2 and slope = 4, which gives
m = r div 4.

The lane holds an active and a shadow parameter set. Writes go to the shadow set.
A swap request copies the whole shadow set into the active set at the start of
an output block, that is in the output cycle that carries the first payload
symbol of a block (input cycle c = 22k, output cycle 22k + L\ :sub:`lane`), so
that no block is mapped with two sets. The swap rules count ``lclk`` edges from
the edge that captures a request to the launch edge, the edge that launches a
block's first LLRs. Each request is served by the copy at the first block start
whose launch edge is at least four edges after the request's capture edge, and
the requests served at one block start share its copy. A copy holds every shadow
write captured at least five edges before its launch edge. The status bit
``SWAP_PENDING`` is set at the edge after the capture edge and falls at the launch
edge of the copy, unless a request captured before that edge is left for the
next copy. The swap count grows by one at the launch edge of every copy.

3.7 Tap
-------

Output cycles with ``llr_valid`` high are counted from reset by u = 0, 1, 2, and so
on. In each cycle with u even, symbol i = (u / 2) mod 3 of that cycle is tapped:
``llr_tap[i]`` is 1, and ``tap_data`` carries the tap word with ``tap_valid`` high.
The tap word holds the level in bits 15:14, the MSB reliability in bits 13:7 and
the LSB reliability in bits 6:0. ``tap_data`` is zero when ``tap_valid`` is
low. The tap is thus one symbol in six, at a position that rotates through the
cycle.

3.8 Configuration target
------------------------

Registers of the lane are read and written over a synchronous register port. A
request is one cycle with ``cfg_valid`` high. The lane registers the request,
so a write takes effect two cycles after the request cycle, and read data
appears on ``cfg_rdata`` in the second cycle after the request and is held until
the next read. The register map is in the interface description.

4 Top
=====

4.1 Lane interfaces
-------------------

Each lane N has an interface on ``lclkN``. The sample pins are registered once
before the lane, and the lane's LLR outputs are registered once before the pins,
so the pin-to-pin LLR latency is L\ :sub:`lane` + 2 = 2D + 134 lane cycles (150
at D = 8, 158 at D = 12) against the specification's limit of 190. The interface
also holds the write side of the tap FIFO, the lane side of the configuration
channel and the lane's reset synchronizer.

4.2 Tap FIFO
------------

Each lane's taps cross from ``lclkN`` to ``cclk`` through an asynchronous FIFO of
eight 16-bit entries with Gray-coded pointers and two-flop synchronizers. A tap
arrives at most every second lane cycle and is read at up to one per core cycle,
so the FIFO never fills in operation. A tap that meets a full FIFO is dropped.

4.3 Delay line
--------------

Each lane has a ``fakeram_256x64`` delay line. Taps are packed four to a word,
the earliest in bits 15:0, and the word is written at address w mod 256, where w
counts words since the later of the core reset and the lane's reset. The delay
line holds the newest 1,024 taps, of which tap index t is in word t div 4. A tap
is available for comparison when its word has been written since the last reset
and not yet overwritten.

4.4 Alignment lock
------------------

Each lane has a hunt-and-hold frame synchronizer after the one described in
section 6.1.1.3 of the WIDOSNet node data manager thesis, applied to windows of
corrected words instead of frame headers. The corrected decisions are registered
once at the pins and delivered to all four locks. Every cycle with ``fec_valid``
high is one corrected word, and each lock takes its two bits of it.

Each lock keeps a read index r, the index of the tap to compare with the next
corrected word. A corrected word matches when its two bits equal the Gray bits
of tap r's level. A word whose tap is not available counts as a mismatch. r
then advances by one. Words are grouped into windows of W words. The lag rule
uses the next tap index to be written at the window's last word. The lock acts
on each event as the table below gives.

============================  ===================================================
event                         action
============================  ===================================================
restart                       state HUNT, r = next tap index to be written,
                              window and fail counts cleared
HUNT window, matches >= Th    state HOLD, fail count 0
HUNT window, matches < Th     r = r - 1 (the lag grows by one tap), or r = next
                              tap index where the lag would exceed 1,020 taps
HOLD window, matches >= Tk    fail count 0
HOLD window, matches < Tk     fail count + 1 and epoch marked invalid, state
                              HUNT when the fail count reaches N, at the first
                              failure for N = 0
============================  ===================================================

A restart follows a core reset or a reset of the lane. W, the hunt threshold Th,
the hold threshold Tk and the fail limit N are registers. Counting happens only
in HOLD: every word in HOLD whose tap is available updates both of the lane's
histogram banks.
The lag reported in the status register is the next tap index to be written
minus r.

4.5 Histogram
-------------

Each lane has a bank pair of two ``fakeregfile_128x64`` macros, one for the MSB
and one for the LSB. An entry holds an agreement count in bits 31:0 and an error
count in bits 63:32, both saturating at 2\ :sup:`32` - 1. The entry address is
{half, level, bin}: the epoch half (1 bit), the tapped level (2 bits) and the
reliability bin, which is the upper four bits of the tapped reliability. A word
compared in HOLD increments, in each bank, the agreement count when the bank's
tapped bit equals the corrected bit and the error count otherwise.

Each bank takes at most one increment per cycle. The read-modify-write has two
stages: the entry is read, and in the next cycle the incremented entry is
written. An increment to the entry being written in the same cycle takes the
written value by forwarding, so consecutive increments of one entry both count.
Reads by the host and the fitting engine and the clearing writes use cycles in
which the bank's read or write port is free of increments. A host read returns
every increment whose read preceded it.

After a core reset, both halves of every bank are cleared before counting
starts, and ``CLEAR_BUSY`` is set meanwhile. Corrected words that arrive while
the banks are being cleared are compared but counted neither in the banks nor
toward the epoch.

4.6 Epochs
----------

An epoch is ``EPOCH_WORDS`` corrected words. At the end of an epoch the halves
swap: counting moves to the other half, and the half just filled is retired for
the fitting engine. The halves swap only once the previous retired half has
been fitted and cleared. A fit of four lanes takes about 8,600 cycles, most of
them in the 33 channel writes per lane, so a boundary reached earlier waits for
the next word after the clear, which is the last word of that longer epoch.

A lane's epoch is valid unless one of these events occurs for that lane between
the start of the epoch and the end of its validation period: a failed window in
HOLD, a return to HUNT, or a reset of the lane. The validation period ends with
the second window that ends after the epoch boundary, so that a window spanning
the boundary and the first full window after it both count toward the retired
epoch. A window whose last word is the epoch's last word ends inside the epoch,
and a lane reset that ends after an epoch has begun but before its first word
belongs to that epoch. A reset of the lane ends that lane's validation period at
once, since its retired epoch is then invalid. The fitting engine starts once
every lane's validation period has ended.

4.7 Fitting engine
------------------

For each lane whose retired epoch is valid and whose MSB bank holds at least
``FIT_MIN_LANE`` counts in all (agreements and errors over the retired half, summed
at full width), the engine computes new maps. For every level v,
bit b and segment seg it forms two halves: the lower half holds bins 4 seg and
4 seg + 1, the upper half bins 4 seg + 2 and 4 seg + 3. A bin whose agreement
plus error count is below ``FIT_MIN_BIN`` is left out. For a half with at least
one bin left in, with A and E the sums of its agreement and error counts at full
width (34 bits, not saturated),

    y = clamp(((L(A + 1) - L(E + 1)) x FIT_SCALE) >>> 8, 0, 31)

where L(x) = 16 floor(log2 x) + f, and f is the four bits below the leading one
of x, padded with zeros when x has fewer bits. L is thus log2 in steps of 1/16,
with a linear interpolation between powers of two. The segment's base and slope
then follow from the halves left in, as the table below gives.

=====================  ===============================================
halves left in         base, slope
=====================  ===============================================
both                   y\ :sub:`lower`, y\ :sub:`upper` - y\ :sub:`lower`
only one               y of that half, 0
none                   8 seg + 2, 4 (the reset value)
=====================  ===============================================

The engine writes the 32 shadow parameters of the lane through the
configuration channel and then writes the swap request. A lane whose epoch is
invalid or below the minimum keeps its maps. A lane that is reset at any time
from the start of its fit until its swap request is acknowledged is abandoned:
the remaining writes and the swap request are not sent, and its result is
"aborted". The retired half is cleared after the fit, before it counts again.
When the engine has finished every lane it sets ``FIT_DONE`` and, if enabled,
``ahb_irq``.

4.8 Configuration channel
-------------------------

Each lane's registers are reached from ``cclk`` through a four-phase request and
acknowledge handshake with held address and data. The request is raised only
after the acknowledge has fallen. A reset clears the handshake flops only, so a
reset can lower a request or an acknowledge but never raise one, and no transfer
is repeated or invented by a reset. A transfer cut by a reset ends with an error
status, and a write cut by a reset may or may not have taken effect.

The fitting engine and the host bridge share the channel through an arbiter. In
a cycle where both request, the fitting engine is served first, so the host's
write lands last. The host should not write shadow maps while ``FIT_BUSY`` is set.

4.9 Host interface
------------------

The AHB-Lite slave on ``hclk`` accepts 32-bit word transfers. Core registers and
counters are reached through a four-phase handshake into ``cclk``, and lane
registers further through the configuration channel, with wait states until the
access completes. An access is answered with a two-cycle ERROR and has no effect
when HOST_STATUS, as it stands in the access's address phase, shows a domain on
its route in reset. An access whose route enters reset before it completes also
ends in ERROR, and a lane write ended so may have taken effect. The route of a
core register or counter is ``cclk``, and that of a lane register is ``cclk``
and ``lclkN``.

5 Clocks
========

The six clocks are mutually asynchronous. The lane clocks come from the lanes'
CDR dividers at 1.125 GHz ±300 ppm, so their constrained period, 888.6 ps, includes
the +300 ppm excursion. ``cclk`` (1.0 GHz) is shared with the FEC, and ``hclk``
(250 MHz) is the fabric clock. The table below gives the constraints.

===========  ===========  ============  ===========  ===========  ==========
clock        func period  shift period  setup unc.   hold unc.    insertion
===========  ===========  ============  ===========  ===========  ==========
lclk0..3     888.6 ps     10 ns         25 ps        8 ps         <= 560 ps
cclk         1000 ps      10 ns         30 ps        8 ps         <= 350 ps
hclk         4000 ps      10 ns         100 ps       8 ps         none
===========  ===========  ============  ===========  ===========  ==========

Skew is at most 100 ps on the lane clocks and 80 ps on ``cclk``, excluding
scheduled offsets.

Each slice of every lane and each histogram bank has its own clock gate, an
``ICGx1_ASAP7_75t_R`` whose SE pin is driven by ``scan_en``. Each gate's enable is
ORed with its domain's reset, so a synchronous reset reaches the registers
behind it.

6 Modes
=======

``func`` is the operating mode, with ``scan_en`` low. In ``shift`` mode ``scan_en`` is
high and all six clocks run at 100 MHz. Scan is full, with chains per clock
domain: four in each lane, four on ``cclk`` and one on ``hclk`` at the top. The
reset synchronizer flops are kept out of the chains.

7 Resets
========

7.1 Reset structure
-------------------

Each domain has an active-low reset pin: ``lrst0_n`` to ``lrst3_n``, ``crst_n`` and
``hrst_n``. Each is asserted asynchronously into a two-flop synchronizer in its
domain at the top, which releases it synchronously. A further plain register
retimes the synchronizer's output, so every register behind it sees both the
assertion and the release on a clock edge. The synchronizer flops are the only
registers with asynchronous reset. Every other register uses its domain's
synchronized reset synchronously, or has none. The lane receives its reset on
``rst_n`` and distributes it through its own pipeline.

Each interface between two domains (tap FIFO, configuration channel, host
bridge) holds its handshake and pointer flops in reset while either domain is in
reset. Each side receives the other domain's reset through a two-flop
synchronizer of its own, so assertion and release both arrive on its clock edge.
These interface resets touch only the interface flops.

7.2 Reset of one domain
-----------------------

A reset of one domain leaves the others running and consistent, as the table
below shows.

===========  =================================================================
reset        effect
===========  =================================================================
lane N       lane N and its interface restart, its maps and targets return to
             their reset values, its lock restarts in HUNT, and its counts for
             the epoch are marked invalid, and a fit in progress for it is
             aborted
``cclk``     taps in flight are dropped, delay lines restart empty, all banks
             are cleared before counting resumes, locks restart in HUNT, the
             epoch count restarts, and lanes keep producing LLRs with the maps
             they hold
``hclk``     the AHB slave and the host side of the bridge restart, and core
             and lane registers keep their values. An access in flight when
             ``hrst_n`` falls may still be completed in the core without a
             response, so a write may have taken effect.
===========  =================================================================

7.3 Reset timing
----------------

Every reset pin must be held low for at least 64 ns, which is 16 cycles of
``hclk``, the slowest clock. The longest path a reset must clear is its crossing
into ``hclk``, which takes three ``hclk`` cycles (two synchronizer flops and the
retiming register), so the host sees every reset before it ends. Each lane's own
reset pipeline clears in 8 lane cycles, and each interface reset crosses in three
cycles of the receiving clock.

A reset ends in its own domain three rising edges of the domain's clock after
the pin is first sampled high, when the retiming register releases. Until then
the domain's logic is in reset. The AHB slave's reset ends so on ``hclk``, and a
master on the same reset issues its first transfer no earlier. A host access to
a domain that has just left reset is answered with ERROR until HOST_STATUS
shows the release (section 4.9).

When ``lrstN_n`` is first sampled high at rising edge E of ``lclkN``, the sample on
``smpN_data`` at edge E + 6 is the first that the lane accepts, as symbols 0 to 2
of cycle c = 0. Its LLRs are on ``llrN_data`` after edge E + 6 + L\ :sub:`lane` + 2.
When ``crst_n`` is first sampled high at edge E of ``cclk``, the corrected word on
``fec_dec`` at edge E + 2 is the first that the core takes.

When the lane's ``rst_n`` is first sampled high at edge F of ``lclk``,
configuration requests are taken from edge F + 2, and the sample at edge F + 4
is that of cycle c = 0.

8 Memories
==========

The twelve SRAM macros are at the top, in the core, behind wrappers. The table
below lists them.

====================  ======================  =====  ===================================
macro                 cell                    count  ports
====================  ======================  =====  ===================================
delay line            ``fakeram_256x64``      4      one read-write port on ``clk``
histogram bank        ``fakeregfile_128x64``  8      read port on ``rclk``, write port on ``wclk``
====================  ======================  =====  ===================================

Both have a typical Liberty view only, so sign-off derates them by 10% and
figures that rest on them are estimates. Every input has a 50 ps hold requirement.
A bank's ``wmask_in`` is tied high. The testbench has its own model of each macro,
since the platform's models have other ports or OR written data into the array.

9 Size
======

9.1 First synthesis
-------------------

The lane was synthesized at each window depth D tried before D was fixed. The
table below gives the first count at each depth. The unit-level count is a
generic Yosys synthesis of the lane RTL, flattened and not mapped to cells. The
flow count is the flow's own synthesis into ASAP7 cells with inferred clock
gates (run ``lane-synth-d10`` and its D = 8 rerun).

=====  =====================  ======================
D      unit-level count       flow synthesis
=====  =====================  ======================
8      64,681 generic cells   81,657 cells
10     70,205 generic cells   87,299 cells
12     74,093 generic cells   not run
=====  =====================  ======================

Every step of D adds cells, so the smallest depth allowed is the one nearest the
planned 26,000 cells, and D is set to 8. Even at D = 8 the lane is 3.1 times the
planned count.

9.2 Units
---------

The table below gives the count of each unit of the lane at D = 8, from the
synthesis statistics of run ``lane-synth-d10`` and its D = 8 rerun. The flops
are counted in the same run's netlist. Each slice's count includes its clock
gate.

==================  ==================  ========  ==========  ========
unit                instance            cells     area um2    flops
==================  ==================  ========  ==========  ========
distributor         ``u_distributor``   12,486    1,904.9     3,462
slices (four)       ``g_slice[*]``      40,441    5,079.2     5,752
collector           ``u_collector``     17,626    2,708.8     5,354
LLR map             ``u_map``           6,175     645.7       292
configuration       ``u_config``        4,725     644.9       1,175
tap                 ``u_tap``           197       30.4        62
lane level          ``sova_lane``       7         0.7         1
total                                   81,657    11,014.5    16,098
==================  ==================  ========  ==========  ========

The four slices count 10,096, 10,108, 10,108 and 10,129 cells. Flops take
4,694.2 um2, 42.6% of the area. The lane has 577 clock gates, the four
instanced for the slices and 573 inferred for registers that share an enable.

9.3 Storage
-----------

Storage sets the size of the lane. The table below breaks its flops down by the
structures of the RTL at D = 8.

=============================  ==============================================  =======
store                          structure                                       flops
=============================  ==============================================  =======
distributor sample buffers     8 buffers of 22 rows, each row 3 x 6 bits and   3,344
                               a present bit
register exchange              8 threads, each 4 states x (D - 1) entries x    3,584
                               16 bits
collector                      4 regions of 27 rows, each row 3 x 16 bits and  5,292
                               a present bit
map parameters                 shadow and active sets of 32 x 16 bits          1,024
targets                        16 x 6 bits                                     96
pipelines, metrics, control                                                    2,758
total                                                                          16,098
=============================  ==============================================  =======

Entry D of the register exchange is built for the best state only, straight
into the slice's output register, so D - 1 entries are stored. The register
exchange is the only store that grows with D, by 512 flops per step of D. The
buffer depths are derived in section 10.2.

9.4 Planned size
----------------

The lane was planned at about 26,000 cells, and the design review expected
41,000 to 50,000 (Design review, section 1, finding R4). At D = 8 the lane has
81,657 cells and 11,014.5 um2 after synthesis, or 12,188.1 um2 with every flop
counted as its scan twin (floorplan of run ``lane-place-1``). The planned size of
the lane is corrected to about 82,000 cells and 12,200 um2 of cell area with
scan flops. The lane's outline (section 12.1) is sized from the synthesized
netlist. After placement the lane holds 79,053 standard cells and 2,556 tap
cells in 12,026.5 um2 (run ``lane-place-1``).

The top was planned at about 16,000 cells and holds 29,756 after placement
(run ``top-place-2``), so its planned size is corrected to about 30,000
cells. Each level's sign-off allows twice its corrected planned size
in the synthesized netlist, 164,000 cells for the lane and 60,000 for the
top, and holds each outline at its size at RTL freeze (22,962 um2 for the
lane, 198,792 um2 for the top).

10 Block schedule and latency derivation
========================================

10.1 Threads
------------

The add-compare-select recursion of a symbol passes through two register
groups of the slice. The add runs from group A to group B, and the compare, the
select and the register exchange run from group B back to group A. A thread can
therefore start a symbol only every second cycle, and each slice interleaves two
threads, thread 0 on the odd phases of the block counter and thread 1 on the
even ones. A block of 72 + D symbols takes a thread 2(72 + D) cycles, 160 at
D = 8 and 168 at D = 12.

A block starts every 22 cycles, since it carries 66 payload symbols and three
symbols arrive per cycle. The four slices and their two threads take the blocks
in turn, so a thread receives a block every 8 x 22 = 176 cycles. For D up to 12
a thread finishes its block at least 8 cycles before its next one starts.

10.2 Buffers
------------

The distributor holds one buffer of 22 rows for each block in flight. Every
thread has one block in flight, so there are eight buffers, and buffer b holds
the block with k mod 8 = b, written in the block's own 22 cycles. The tail of
block k is the head of block k + 1, so it is read from the next buffer and never
stored twice. Every row is read before its buffer is written again 176 cycles
later.

The collector writes each decision into its slice's region at the decision's
payload row and column, and it reads one payload row per cycle in stream order
at a fixed time (section 10.3). Block k + 4 is detected by the same slice on
the other thread. Its row p is first written at the end of cycle
22k + 105 + t + 2D + 6p, with t its thread, while row p of block k is read at
the end of cycle 22k + 128 + 2D + p. Rows 0 to 4 would thus be overwritten
before they are read. Thread 1 writes those rows into five rows of their own,
so a region holds 27 rows. The count does not depend on D.

10.3 LLR latency
----------------

Lane cycle c of section 3.1 is the cycle in which the distributor's input
register holds the three samples of that cycle. The distributor's block counter
starts two cycles before lane cycle 0, so payload row p of block k (stream
symbols 66k + 3p to 66k + 3p + 2) is held in cycle 22k + p.

The collector's read time is set by the decision that is ready last, that of
payload symbol 65 of a block on thread 1, which the slice emits when it takes
the block's last position. The table below follows it through the pipeline
stages of the distributor, the slice, the collector and the map units.

==================  ==========================================================
lane cycle          event
==================  ==========================================================
22k + p             the input register holds payload row p
22k                 thread 1 feeds position 0 of block k
22k + 142 + 2D      thread 1 feeds position 71 + D, the last
22k + 148 + 2D      the slice's output register holds its decision, after six
                    stages (feed, metric, candidate, path metric, decision
                    copy, output)
22k + 149 + 2D      the collector's slot holds it, and payload row 21 is read
22k + 128 + 2D + p  payload row p is read
22k + 132 + 2D + p  the LLR output registers hold row p, after the collector's
                    output register and three map stages
==================  ==========================================================

The latency is the difference between the first and the last line,

    L\ :sub:`lane` = 2D + 132 cycles,

for every row and block. Payload row p of a block on thread t is ready
5(21 - p) + 1 - t cycles before it is read, so no row is read early. The tap
marks and the tap word pass through the same three stages as the map units.
With the top's two pin registers the pin-to-pin latency is 2D + 134 cycles
(section 4.1).

10.4 Tap FIFO depth
-------------------

A lane taps one symbol every second lane cycle. At 1.125 GHz x 1.0003 a tap
arrives at most every 1,777 ps, and the core reads up to one tap per 1.0 ns
cycle, so taps do not accumulate. The depth is set by the time an entry stays
in use as seen by the write side. The write pointer passes two ``cclk`` flops
and the read follows in the next cycle, about three core cycles (3.0 ns), and
the read pointer returns through two lane clock flops, about three lane cycles
(2.7 ns). An entry is thus freed about 5.7 ns, or 3.2 tap intervals, after it
is written, and at most four entries are in use when a tap is written. Eight
entries hold twice that.

10.5 Reset length
-----------------

The slowest clock is ``hclk`` at 4 ns. Every domain's reset is taken into
``hclk``, for HOST_STATUS and the host bridge, and the longest path that a
reset must clear is this crossing, three ``hclk`` cycles or 12 ns (section
7.3). The minimum low time of 64 ns, 16 ``hclk`` cycles, covers it more than
five times over.

11 Timing budgets
=================

11.1 Corners
------------

The timing targets are setup at SS, 0.63 V and 100 C, with 5% on-chip variation
(early derate 0.95, late derate 1.05), and hold at SS and at FF. The SRAM
macros have a typical view only, so their cell delays are derated by 10% at
every corner and paths through them are estimates. The clock uncertainties are
those of section 5. At most 32% of the cells of each level may be SLVT, and
hold buffers must stay under 8% of each level's cell area.

11.2 Port budgets
-----------------

Each top-level budget counts from the mean clock arrival at the top's registers
of that clock (interface description, section 1). The table below gives the
budget outside the die and the time that remains inside. The last column is
that time as nominal delay under the 5% late derate.

======================  =======  ===========  ===========  ==========  ==========
ports                   clock    outside ps   uncert. ps   inside ps   nominal ps
======================  =======  ===========  ===========  ==========  ==========
``smpN_data``, valid    lclkN    400 in       25           463.6       441.5
``llrN_*``              lclkN    445 out      25           418.6       398.7
``fec_dec``, valid      cclk     500 in       30           470.0       447.6
AHB inputs              hclk     2,200 in     100          1,700.0     1,619.0
AHB outputs             hclk     2,000 out    100          1,900.0     1,809.5
======================  =======  ===========  ===========  ==========  ==========

For example, the LLR output register to pin path has 888.6 - 445 - 25 =
418.6 ps for the register's clock to output, the route to the north edge and
the output buffer. An output register whose clock arrives later than the mean,
or an input register whose clock arrives earlier, loses the difference.

Scan ports and ``scan_en`` have 100 ps in ``func`` and 2,500 ps in ``shift``.
The top's flow constraints time ``scan_en`` with a setup multicycle of four,
and sign-off holds it at its mode's value. Each clock-domain crossing is
bounded by the shorter period of its two clocks, and the reset pins by the
shortest period, 888.6 ps. Neither has a hold check.

11.3 Lane ports
---------------

The constraints of the lane give every port except ``lclk`` 250 ps outside the
lane, counted from the mean ``lclk`` arrival inside it, for inputs and outputs
alike. These 250 ps belong to the top, to the interface register's clock to
output and the route to the lane pin, or to the route from the lane pin and the
interface register's setup. Inside the lane 888.6 - 250 - 25 = 613.6 ps remain,
or 584.4 ps of nominal delay. Every functional lane port starts or ends at a
lane register, except the upper 16 bits of ``cfg_rdata``, which are constant
zero. The views of the lane are written without a driving cell and without
derates, so that the top applies its own.

11.4 Histogram read path
------------------------

Each bank's increment runs in one core cycle from the register file's read
clock to its write data. The read data pass the forwarding multiplexer and two
32-bit saturating increments and return as write data, and the same value is
kept for forwarding. The table below gives the budget. It rests on the typical
view of ``fakeregfile_128x64`` and is an estimate.

=================================================  ==========
item                                               ps
=================================================  ==========
period of ``cclk``                                 1,000.0
setup uncertainty                                  -30.0
clock to output, 218 ps derated by 10%             -239.8
write data setup                                   -50.0
left for logic and routes                          680.2
the same under the 5% late derate                  647.8
with the early offset of section 12.5 (120 ps)     800.2
=================================================  ==========

The read-address registers move early with ``rclk``, so the address path keeps
its full cycle, and the paths into those registers lose the offset.

11.5 Add-compare-select loop
----------------------------

Each half of a slice's two-cycle loop has one lane cycle less uncertainty,
863.6 ps. Group B to group A is the longer half. With group B early by X/2 and
group A late by X/2 (section 12.5) it gains X, and group A to group B loses X.
The copies from group A to group B are short paths, and the offset adds X to
their hold margin. At D = 8 group A holds 564 flops per slice and group B 692,
2,256 and 2,768 per lane. The lane's mean arrival therefore moves by
(2,256 - 2,768) / 16,098 of X/2, less than 4 ps at the largest offset, against
about 20 ps for an offset on one group alone.

11.6 Slack of the trial placement
---------------------------------

The table below gives the slack of the trial placement with ideal clocks and
placement parasitics (runs ``lane-place-1`` and ``top-place-2``). No clock tree,
routing or hold repair has been run, so these figures show the margin ahead of
those steps only.

=========  ==========  ============  ========  ======================================
level      group       setup ps      hold ps   worst path
=========  ==========  ============  ========  ======================================
lane       lclk        +28.5         +2.55     ``scan_en`` to a scan flop's SE pin
lane       lclk        +37.4                   register to register, distributor
                                               phase counter to a slice's sample
                                               register
top        cclk        +19.1                   word valid to the fitting engine state
top        lclk0 to 3  +127.5 to
                       +158.7
top        hclk        +1,403.7
top        all                       -16.3     write data to a delay line macro
=========  ==========  ============  ========  ======================================

The top has 354 hold violations before clock-tree synthesis, and its worst
lands on an SRAM input with the 50 ps hold requirement, so it is an estimate.

12 Floorplan and clocking
=========================

12.1 Outline
------------

The lane's width is chosen so that four lanes and three channels span the top's
core at an aspect of 2.5 and a top utilization of 52%, counting 7,440 um2 for
the top's own cells and SRAMs, and its height gives the lane 54% utilization
with every flop counted as its scan twin. Lengths snap to a grid of 0.432 um in
x, the least common multiple of the site and the M5 pitch, and 0.54 um in y, two
rows. The top's width follows from the lanes, and its height from its
utilization with its own cells, the SRAMs and the lanes. The table below gives
the result of the trial placement (runs ``lane-place-1`` and ``top-place-2``).

===========================  ==========================  ==========================
item                         ``sova_lane``               ``sova_top``
===========================  ==========================  ==========================
die                          165.456 x 138.780 um        698.544 x 284.580 um
core margin                  0.540 um                    2.160 um
core area                    22,634.6 um2                194,563 um2
utilization, target          54%                         52%
utilization, placed          53.1%                       52.2%
standard cells, no taps      79,053                      29,756
SLVT share of cells          18.5%                       21.8%
routing layers               M1 to M6                    M1 to M7
===========================  ==========================  ==========================

The top's own cells and SRAMs take 9,238.1 um2 with scan flops, more than the
7,440 um2 that the lane's outline assumed, so the die's aspect is 2.45. The
top's utilization counts the lanes and SRAMs.

The lanes are placed in a row along the south edge, lane 0 at the west, with
10.8 um channels between them and a band of 10.8 um between the south edge and
the lanes. Both stay under the specification's 12 um. Above the lanes and
another 10.8 um channel lies the strip from 160.38 um to the top of the core,
which holds the top's logic. The core on ``cclk`` must stay compact in the east
of the strip, under the ``fec_dec`` pins and next to the east pins, and its
SRAMs are placed there (section 12.3).

12.2 Pins
---------

Pins are placed by side as the table below gives. Each lane pin on the top's
south and north edges lies straight below or above the lane pin it serves.

=======  =====  ================================================================
edge     layer  pins
=======  =====  ================================================================
south    M5     ``lclkN``, ``lrstN_n``, ``smpN_*``, ``scan_lane_in`` and
                ``scan_lane_out`` bits 4N+3 to 4N, below lane N, and
                ``scan_en`` in the channel between lanes 1 and 2
north    M5     ``llrN_*`` above lane N, and ``fec_dec`` and ``fec_valid``
                from the west edge of the SRAM rows to the east end of the core
east     M4     ``cclk``, ``crst_n``, ``hclk``, ``hrst_n``, ``ahb_*``,
                ``scan_core_*`` and ``scan_host_*``, from 160.38 um to the top
                of the core
west            none
=======  =====  ================================================================

The pins of the lane itself are spread along its south edge (``scan_in``,
``scan_en``, ``rst_n``, ``lclk``, ``smp_valid``, ``smp_data``, ``scan_out``) and
its north edge (``llr_data``, ``llr_valid``, ``llr_tap``, ``tap_data``,
``tap_valid``, ``cfg_*``) on M5.

12.3 Macros
-----------

The lanes and SRAMs are placed as the table below gives (macro placement of run
``top-place-2``), all in orientation R0, which turns each SRAM's pins west. Each
SRAM has a gap of 6.48 um of rows in front of its pins for the hold buffers its
inputs need, and 21.6 um at the east end of the core stays free for the host
logic. The halo around every macro is 1.08 um.

=============================  ======================  ==============================
instances                      cell                    lower-left corners, um
=============================  ======================  ==============================
``u_lane0`` to ``u_lane3``     ``sova_lane``           x = 2.160, 178.416, 354.672,
                                                       530.928, y = 10.800
delay lines 0 to 3             ``fakeram_256x64``      x = 588.384, 611.280, 634.608,
                               (16.72 x 42.00 um)      657.936, y = 240.336
histogram banks 0 to 7         ``fakeregfile_128x64``  x = 562.464 to 666.144,
                               (8.36 x 33.60 um)       y = 199.824
=============================  ======================  ==============================

12.4 Power grid
---------------

The grid of the lane ends at M6, whose straps are the supply pins of the lane.
The grid of the top adds M7, whose straps are the supply pins of the top and
cross the lanes. The table below gives the straps.

======  ==========================  ==========  ==========  ======================
layer   use                         width um    pitch um    level
======  ==========================  ==========  ==========  ======================
M1, M2  rails on the rows           0.018       0.54        lane and top
M5      straps                      0.120       5.4         lane and top
M6      straps, lane supply pins    0.288       5.4         lane and top
M7      straps, top supply pins     0.544       10.8        top only
======  ==========================  ==========  ==========  ======================

The top joins each lane's M6 pins from M7, and each SRAM's M4 pins from M5.
Every connection from M6 to M7 uses a V6 cut pitch of 78 nm.

12.5 Clocks
-----------

Each ``lclkN`` enters on the south edge straight below the ``lclk`` pin of its
lane, 36.4 um from the west edge of the lane, and crosses the band into it. The
same clock reaches the top's registers of lane N: the sample and LLR registers,
the tap FIFO's write side, the lane side of the configuration channel and the
lane's reset synchronizer. ``cclk`` enters on the east edge beside the core, and
its tree spans the compact core with the SRAMs instead of the die (Design
review, section 1, finding R2). ``hclk`` enters on the east edge as well. The
caps below hold from the top's clock pin, at SS under the 5% late derate.

=========  ==================================  ===================================
clock      insertion delay                     skew, scheduled offsets excluded
=========  ==================================  ===================================
lclkN      at most 560 ps, lane tree included  at most 100 ps
cclk       at most 350 ps                      at most 80 ps
hclk       no cap                              no cap
=========  ==================================  ===================================

Three groups of clock sinks take a scheduled offset. In every slice of every
lane, group A of the add-compare-select loop is late (``acs_late``) and group
B is early (``acs_early``). At the top, the ``rclk`` pin of every histogram
bank and the bank's read-address registers are early (``hist_read``).
``flow/skew_schedule.csv`` holds the plan for the clock-tree scripts and the
measuring script. Each offset is counted from the mean arrival of the
registers of its clock that have none, lies within 120 ps of it, and after
routing at SS must be achieved within 20 ps of its plan.

.. skew-table begin: generated by scripts/skew_table.py from
   flow/skew_schedule.csv and a build's clock-tree checks, not edited by hand

The table below gives each group's plan and the offset achieved at SS after
routing in run make-signoff-5, in ps, as the project's clock-tree check measured
it on sign-off's extraction. A group passes within 20 ps of its plan.

=========  =====  =========  =====  =======  ========  ======  ===============================
level      clock  group      sinks  planned  achieved  result  path served
=========  =====  =========  =====  =======  ========  ======  ===============================
sova_lane  lclk   acs_late   2256   +20.0    +25.9     pass    group B to group A of every
                                                               slice: compare, select and
                                                               register exchange into the path
                                                               metrics and decisions
sova_lane  lclk   acs_early  2648   -20.0    -27.6     pass    group B to group A of every
                                                               slice, launched early; the +X/2
                                                               and -X/2 split keeps the lane's
                                                               mean arrival
sova_top   cclk   hist_read  72     -30.0    -21.8     pass    bank read data through
                                                               forwarding and the 32-bit
                                                               increment into write data, one
                                                               cycle
=========  =====  =========  =====  =======  ========  ======  ===============================

.. skew-table end

X is 40 ps. The trial placement left both halves of the loop more than 100 ps
of setup slack with ideal clocks (group B to group A +111 ps, group A to group
B +102 ps), so the offset is the smallest that the tree can set reliably, one
buffer stage, and its cost in hold repair stays small. The histogram path had
300 ps of slack at the same stage, and its offset is one stage of the bank's
subtree.

The tree is built in three steps. The SRAM clock pins are taken off their nets
first, so that the tree builder does not put them on a tree of their own. Every
clock gate with more than 48 registers is then cloned, one clone for each
cluster of at most 24 nearby registers. Without the clones, the slices' gates
(1,437 registers each) got subtrees several levels deeper than the row gates of
the buffers, and the lane's placed-tree skew was 157 ps at SS, against 80.8 ps
with them (runs ``lane-cts-1`` and ``lane-cts-2``). At the top, a gate is also
cloned when its registers span more than 40 um, so that no gated leaf runs
along a lane's whole north edge (run ``top-signoff-1``). After the tree is
built, each SRAM clock pin joins the leaf net of the nearest register whose
clock comes from the same source (the same port, or the same gate or its
clones), the late groups get one delay buffer on each leaf net that they share,
and the early groups move one level up their subtree, never above a clock gate.
A bank's ``rclk`` and ``wclk`` come from the same clock gate in the RTL, so the
offset goes on the ``rclk`` branch after the gate.

At the top, each lane's ``lclk`` pin is joined straight to its port after the
tree is built, and the top's ``lclkN`` registers are put behind a chain of
buffers until their mean arrival equals the lane pin's plus the mean arrival
inside the lane, as the lane's own clock measurement gives it. The tree
builder's balancing against the lane's view is not used, because it built
twenty-buffer chains on every branch (run ``top-cts-1``). The lane interfaces'
``cclk`` and ``hclk`` registers are set at the west end of the core before
global placement, so that the ``cclk`` tree stays in the core. Each tap
FIFO's read multiplexer, every cell in the fan-in of ``rd_data`` back to the
flops, is set there too, beside ``rd_bin`` and ``rd_data``. Left beside its
storage at the lane, it put the read on a ``cclk`` path from the core to lane
0's storage and back, about 800 um (setup -5.8 ps at SS in ``make-signoff-1``).
The long wires are now the storage outputs, which cross from ``lclkN`` under
the crossing bound of section 11.2.

Each ``lclkN`` enters on the south edge, and the lane interface's
configuration and tap registers stand north of the lane. Before the tree is
built, the sinks north of each lane are put behind a chain of three buffers
that runs up the channel beside the lane, so that no leaf net of the tree has
to go round the lane (run ``top-cts-4``). Every clock gate at the top is
sized up to ICGx4 after cloning, and ``cclk``'s tree starts at an SLVT
BUFx16f beside its pin.

After the top's tree is built, every tree buffer whose output edge is slower
than 40 ps at SS is sized up, and each leaf net whose registers arrive more
than 10 ps before their clock's target at SS is delayed by buffers of its
driver's type. The target is the mean of the clock's registers for ``cclk``
and ``hclk``, and the latest leaf for each ``lclkN``, whose insertion limit
leaves room for it. Where the top's ``lclkN`` registers then arrive later on
average than the lane's own, the lane's clock pin is delayed instead, while
the lane's latest register stays within 550 ps of the top's pin (run
``top-cts-10``).

Last, each SRAM clock pin on ``cclk`` gets a BUFx8 of its own beside the
macro, fed from the net above the driver it was joined to. A pin loads 25 fF,
and on the shared nets it slowed each bank's gated subtree, which set the
latest ``cclk`` arrivals, and it gave bank 1's leaf a slow edge (run
``top-cts-11``: ``cclk`` insertion 364.1 ps and skew 81.3 ps before the
step, 345.8 and 76.6 ps after it, at the tree stage).

12.6 IR drop
------------

The static IR drop is at most 3% on each rail, shared between the levels as the
table below gives.

=======================  ========================================================
item                     value
=======================  ========================================================
lane share               1.0%, from the lane's M6 pins to its cells
top share                2.0%, from the top's M7 pins to its cells, the SRAMs
                         and the lanes' M6 pins
SRAM power               3 mW per ``fakeram_256x64`` and 2.5 mW per
                         ``fakeregfile_128x64``, 32 mW for the twelve
lane power               each lane at its own routed power
=======================  ========================================================

The top's analysis counts each lane at its own routed power, applied as a
macro power (Design review, section 1, finding S5). The SRAM figures are
planning values, so the analysis that uses them is an estimate. The lane's
routed power does not exist yet. Its placement reports 32.5 mW at the slow
corner and 48.7 mW at the fast corner with ideal clocks (run ``lane-place-1``),
which only sets the order of magnitude.

13 Scan
=======

Scan is full, with chains per clock domain. The table below lists them.

==========  ======  ======================================  ============================
domain      chains  top ports                               content
==========  ======  ======================================  ============================
lclkN       4       ``scan_lane_in`` and ``scan_lane_out``  the lane's flops and the
                    bits 4N+3 to 4N                         top's lclkN registers
cclk        4       ``scan_core_in``, ``scan_core_out``     the core's flops
hclk        1       ``scan_host_in``, ``scan_host_out``     the host side's flops
==========  ======  ======================================  ============================

The four chains of a lane pass through its ``scan_in`` and ``scan_out`` pins,
and the registers of the top on ``lclkN`` join the chains of lane N at the top,
ahead of the lane. Chains are stitched after global placement. The flops of
each domain are cut into strips of equal count from west to east, one strip a
chain, and each strip is walked north in its west half and back south in its
east half, row band by row band. The walk visits the latest scheduled group
first and the earliest last (section 12.5), so that a shift into a later clock
happens once a strip. The table below gives the lengths of the stitched
netlists (runs ``lane-cts-2`` and ``top-cts-2``).

===============  ===============================  ====================
domain           chain lengths (flops)            shift at 100 MHz
===============  ===============================  ====================
lane ``lclk``    4,024, 4,025, 4,024, 4,025       40.3 us
top ``lclkN``    66 or 67 ahead of each lane      40.9 us with the lane
                 chain
``cclk``         942, 942, 942, 943               9.4 us
``hclk``         137                              1.4 us
===============  ===============================  ====================

No top buffer can stand on a lane. Every chain of lane N begins and ends
below the lane, and all but 19 of the top's ``lclkN`` registers stand above it,
so each such chain passes its lane twice. Every scan link longer than 60 um
gets BUFx4 buffers spread along a path that keeps off the lanes and passes
them through a channel. Once placement is legal, every other net with loads
on the far side of a lane from its driver (each lane's reset, ``scan_en``)
loses its placement repair buffers, its loads are grouped within 100 um, and
each group that lies across a lane or more than 80 um away gets a chain of
BUFx12 buffers every 80 um along a path clear of the lanes.

In the lane, ``scan_en`` is buffered before placement's repair by slice and
by unit (distributor, collector, map, configuration, tap), with one BUFx12
for each and a BUFx4 for each cluster of at most 32 nearby enable pins, so
that no branch of the enable leaves its slice or unit.

Synchronizer flops, every instance named ``*_sync`` (120 at the top, none in
the lane), are kept out of the chains, and keep their scan input on their data
input. The two flops of each reset synchronizer have an asynchronous reset and
no scan twin (12 at the top).

Flops become scan flops after the floorplan, and until the chains are stitched
each scan input is tied to its flop's data input. The lane's ``scan_out`` is
tied to zero in the RTL until then. Every clock gate's SE pin is driven by
``scan_en``, the instanced ones from the RTL and the inferred ones from the
flow, 577 in each lane and 136 at the top.
