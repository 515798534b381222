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
symbol of a block (input cycle c = 22k, output cycle 22k + L\ :sub:`lane`). The
copy takes effect at the first such cycle at least 4 cycles after the cycle in
which ``cfg_valid`` carries the request, so that no block is mapped with two sets.
The status bit ``SWAP_PENDING`` is set from the cycle after the request until
that cycle. A request while one is pending is merged with it, and a request in
the cycle of a copy starts a new swap.

3.7 Tap
-------

Output cycles with ``llr_valid`` high are counted from reset by u = 0, 1, 2, and so
on. In each cycle with u even, symbol i = (u / 2) mod 3 of that cycle is tapped:
``llr_tap[i]`` is 1, and ``tap_data`` carries the tap word with ``tap_valid`` high.
The tap word holds the level in bits 15:14, the MSB reliability in bits 13:7 and
the LSB reliability in bits 6:0. ``tap_data`` is zero when ``tap_valid`` is low. The tap is thus one symbol in six, at a
position that rotates through the cycle.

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
uses the next tap index to be written at the window's last word.

=========================  ===================================================
event                      action
=========================  ===================================================
restart                    state HUNT, r = next tap index to be written,
                           window and fail counts cleared
HUNT window, matches >= Th state HOLD, fail count 0
HUNT window, matches < Th  r = r - 1 (the lag grows by one tap); if the lag
                           would exceed 1,020 taps, r = next tap index
HOLD window, matches >= Tk fail count 0
HOLD window, matches < Tk  fail count + 1, epoch marked invalid; at N fails,
                           state HUNT
=========================  ===================================================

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
the banks are being cleared are compared but not counted.

4.6 Epochs
----------

An epoch is ``EPOCH_WORDS`` corrected words. At the end of an epoch the halves
swap: counting moves to the other half, and the half just filled is retired for
the fitting engine. The halves swap only once the previous retired half has
been fitted and cleared. A fit of four lanes takes about 8,600 cycles, most of
them in the 33 channel writes per lane, so a boundary reached earlier waits for
the next word after the clear and that epoch is longer.

A lane's epoch is valid unless one of these events occurs for that lane between
the start of the epoch and the end of its validation period: a failed window in
HOLD, a return to HUNT, or a lane or core reset. The validation period ends with
the second window that ends after the epoch boundary, so that a window spanning
the boundary and the first full window after it both count toward the retired
epoch. A window whose last word is the epoch's last word ends inside the epoch,
and a restart before an epoch's first word belongs to that epoch. The fitting engine starts once every lane's validation period has ended.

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
with a linear interpolation between powers of two. The segment is then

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
when a domain on its route is in reset at its address phase. An access whose
route enters reset before it completes also ends in ERROR, and a lane write
ended so may have taken effect. The route of a core register or counter is
``cclk``, and that of a lane register is ``cclk`` and ``lclkN``.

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
             the epoch are marked invalid; a fit in progress for it is aborted
``cclk``     taps in flight are dropped, delay lines restart empty, all banks
             are cleared before counting resumes, locks restart in HUNT, the
             epoch count restarts, and lanes keep producing LLRs with the maps
             they hold
``hclk``     the AHB slave and the host side of the bridge restart; core and
             lane registers keep their values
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
a domain that has just left reset may still be answered with ERROR for the
three ``hclk`` cycles that HOST_STATUS takes to show the release.

When ``lrstN_n`` is first sampled high at rising edge E of ``lclkN``, the sample on
``smpN_data`` at edge E + 6 is the first that the lane accepts, as symbols 0 to 2
of cycle c = 0. Its LLRs are on ``llrN_data`` after edge E + 6 + L\ :sub:`lane` + 2.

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
