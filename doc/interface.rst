..
   ===========================================================================
   interface.rst : ports, registers and access rules
   ===========================================================================

##############################
paxton-sova interface
##############################

1 Top-level ports
=================

The ports of ``sova_top`` are listed below by interface, with N the lane from 0 to
3. Every data port starts or ends at a register of the top. Budgets count from
the mean clock arrival at the top's registers of that clock.

=====================  ====  =====  ========  ========  ================================
port                   dir   width  clock     edge      meaning
=====================  ====  =====  ========  ========  ================================
``lclkN``              in    1                south     lane clock
``lrstN_n``            in    1      async     south     lane reset, active low
``smpN_data``          in    18     lclkN     south     three samples, 400 ps in
``smpN_valid``         in    1      lclkN     south     samples valid, 400 ps in
``llrN_data``          out   36     lclkN     north     six LLRs, 445 ps out
``llrN_valid``         out   1      lclkN     north     LLRs valid, 445 ps out
``llrN_tap``           out   3      lclkN     north     tapped symbol marks, 445 ps out
``fec_dec``            in    8      cclk      north     corrected Gray bits, lane N in 2N+1:2N
``fec_valid``          in    1      cclk      north     one corrected word, 500 ps in
``cclk``               in    1                east      core clock
``crst_n``             in    1      async     east      core reset, active low
``hclk``               in    1                east      host clock
``hrst_n``             in    1      async     east      host reset, active low
``ahb_hsel``           in    1      hclk      east      AHB-Lite slave select
``ahb_haddr``          in    32     hclk      east      address
``ahb_htrans``         in    2      hclk      east      transfer type
``ahb_hwrite``         in    1      hclk      east      write
``ahb_hsize``          in    3      hclk      east      size, only 3'b010 accepted
``ahb_hburst``         in    3      hclk      east      ignored
``ahb_hprot``          in    4      hclk      east      ignored
``ahb_hwdata``         in    32     hclk      east      write data
``ahb_hready``         in    1      hclk      east      bus ready
``ahb_hrdata``         out   32     hclk      east      read data
``ahb_hreadyout``      out   1      hclk      east      slave ready
``ahb_hresp``          out   1      hclk      east      1 = ERROR
``ahb_irq``            out   1      hclk      east      fit done interrupt, level
``scan_en``            in    1      all       south     scan shift enable
``scan_lane_in``       in    16     lclkN     south     lane chains, 4N+3:4N below lane N
``scan_lane_out``      out   16     lclkN     south     lane chains
``scan_core_in``       in    4      cclk      east      ``cclk`` chains
``scan_core_out``      out   4      cclk      east      ``cclk`` chains
``scan_host_in``       in    1      hclk      east      ``hclk`` chain
``scan_host_out``      out   1      hclk      east      ``hclk`` chain
=====================  ====  =====  ========  ========  ================================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. AHB inputs have
2.2 ns and outputs 2.0 ns.

2 Lane ports
============

The ports of ``sova_lane`` are synchronous to ``lclk``. They are listed below.

=================  ====  =====  ======  ===========================================
port               dir   width  edge    meaning
=================  ====  =====  ======  ===========================================
``lclk``           in    1      south   lane clock
``rst_n``          in    1      south   synchronous reset, active low
``smp_data``       in    18     south   three samples
``smp_valid``      in    1      south   samples valid
``scan_en``        in    1      south   scan shift enable
``scan_in``        in    4      south   scan chain inputs
``scan_out``       out   4      south   scan chain outputs
``llr_data``       out   36     north   six LLRs
``llr_valid``      out   1      north   LLRs valid
``llr_tap``        out   3      north   tapped symbol marks
``tap_data``       out   16     north   tap word
``tap_valid``      out   1      north   tap word valid
``cfg_valid``      in    1      north   register request
``cfg_write``      in    1      north   1 = write
``cfg_addr``       in    8      north   register word address
``cfg_wdata``      in    32     north   write data
``cfg_rdata``      out   32     north   read data, two cycles after a read
=================  ====  =====  ======  ===========================================

3 Address map
=============

The AHB address is decoded on ``ahb_haddr[15:0]``. Higher bits are ignored. The
regions are listed below.

=================  =====================  ========  ==========================================
range              region                 domain    route
=================  =====================  ========  ==========================================
0x0000 to 0x00FC   core registers         cclk      host bridge
0x0800             HOST_STATUS            hclk      local
0x1000 to 0x1FFC   lane registers         lclkN     host bridge, configuration channel
0x4000 to 0x5FFC   histogram counters     cclk      host bridge, bank read port
=================  =====================  ========  ==========================================

In the lane region, the lane is ``haddr[11:10]`` and the lane register word address
``cfg_addr`` is ``haddr[9:2]``. In the counter region, the bank is ``haddr[12:10]``
(bank 2N is lane N's MSB bank, 2N + 1 its LSB bank), the entry is ``haddr[9:3]``
and ``haddr[2]`` selects the agreement count (0) or the error count (1). Counters
are read-only. Writes to counters and read-only registers are answered OKAY
and have no effect. An address outside these regions reads as zero and ignores
writes. A transfer whose size is not 32 bits ends in ERROR with no effect.

4 Core registers
================

Core registers are on ``cclk``. The table below gives their offsets, fields and
reset values.

======  ================  ======  =========================================  ===========
offset  name              access  fields                                     reset
======  ================  ======  =========================================  ===========
0x000   CORE_CTRL         RW      0 COUNT_EN, 1 FIT_EN, 2 IRQ_EN             0
0x004   CORE_STATUS       RO      0 CLEAR_BUSY, 1 FIT_BUSY, 2 HALF,          0
                                  15:8 EPOCH (count of epochs, wrapping)
0x008   EPOCH_WORDS       RW      31:0 corrected words per epoch             0x0001_0000
0x00C   LOCK_WINDOW       RW      15:0 W, words per window                   256
0x010   LOCK_HUNT         RW      15:0 Th, hunt threshold                    240
0x014   LOCK_HOLD         RW      15:0 Tk, hold threshold                    192
0x018   LOCK_FAILS        RW      7:0 N, failed windows before HUNT          3
0x01C   FIT_SCALE         RW      7:0 scale of the bin LLR, unsigned         64
0x020   FIT_MIN_BIN       RW      31:0 least count of a bin                  16
0x024   FIT_MIN_LANE      RW      31:0 least count of a lane                 1024
0x028   IRQ_STATUS        W1C     0 FIT_DONE                                 0
0x040   LOCK_STATUS0..3   RO      0 HOLD, 1 EPOCH_VALID, 15:4 lag,           0x2
        (+4N)                     31:16 matches in the last window
0x050   FIT_STATUS0..3    RO      2:0 last result, 15:8 fits done            0
        (+4N)
======  ================  ======  =========================================  ===========

Offsets and bits that the table does not list read as zero and ignore writes.
COUNT_EN enables counting and epochs. Clearing COUNT_EN pauses counting and the
epoch's word count, which go on when it is set again. FIT_EN lets the fitting
engine run at the end of each epoch. Clearing FIT_EN lets a fit in progress
finish. With FIT_EN low, the retired half is cleared without a fit.

The last fit result of a lane is 0 (none yet), 1 (fitted and swapped), 2
(skipped, epoch invalid), 3 (skipped, below ``FIT_MIN_LANE``) or 4 (aborted by a
reset or a channel error). Where more than one applies, 2 comes before 3, and 3
before 4. The fits-done count counts results of 1. EPOCH_VALID reads 1 after a
core reset and 0 after a reset of the lane, until the lane's next epoch begins
(specification, section 4.6). EPOCH_WORDS must be at least 4 W + 512, and an
epoch shorter than the fit and clear of the previous one is lengthened.

5 Lane registers
================

Lane registers are on ``lclkN`` and reached through the configuration channel.
The table below lists them by word address.

========  ================  ======  =======================================  =============
address   name              access  fields                                   reset
========  ================  ======  =======================================  =============
0x00      LANE_CTRL         W       0 SWAP (1 requests a swap), reads 0      0
0x01      LANE_STATUS       RO      0 SWAP_PENDING, 15:8 swaps done          0
0x02      LANE_DEPTH        RO      3:0 D                                    D
0x10+m    TARGET\ :sub:`m`  RW      5:0 t[p][s], m = 4p + s                  section 3.3
0x40+k    SHADOW\ :sub:`k`  RW      7:0 base, 15:8 slope                     8 seg + 2, 4
0x60+k    ACTIVE\ :sub:`k`  RO      7:0 base, 15:8 slope                     8 seg + 2, 4
========  ================  ======  =======================================  =============

The map index is k = 8v + 4b' + seg, with level v, b' = 0 for the MSB and 1 for
the LSB, and segment seg. Unused addresses read as zero and ignore writes.

6 Host status
=============

HOST_STATUS at 0x0800 is on ``hclk`` and always answers. Bit N (0 to 3) is 1 while
lane N is in reset and bit 4 while ``cclk`` is in reset, as seen on ``hclk``.

7 Requests that meet
====================

The host reaches each lane's registers through the lane's configuration
channel, which it shares with the fitting engine, and the histogram counters
through the read port of the banks, which it shares with the engine and the
increments. Where two requests can meet on one address or resource, the
outcome is fixed as the table below gives, or the order is stated to be free.
The last column names the testbench run that shows the outcome, or none where
no run does.

====================================  ==============================================  ===============
case                                  outcome                                         run
====================================  ==============================================  ===============
host and engine on the channels       The arbiter passes one transfer at a time for   none
                                      all four lanes and never cuts one short. In
                                      one cycle the engine goes first. The engine
                                      leaves the channel free for a cycle after each
                                      of its transfers, so a waiting host transfer
                                      is served next.
host and engine write one map         The write served later stays. In one cycle the  none
                                      engine goes first, so the host's value stays.
                                      A host write during a fit may land before or
                                      after the engine's write of that map and
                                      before or after its swap request, so the order
                                      is free (integration guide, section 7).
swap request during a host access     The request is a write on the channel, so it    none
                                      waits until the host's transfer has completed,
                                      or the host's transfer waits for it. A host
                                      write served before the request is in its
                                      copy.
swap request while one is pending     Served by the copy at the first block start     ``config``
                                      whose first LLRs are launched at least four
                                      ``lclk`` edges after the edge that captures
                                      the request (specification, section 3.6).
                                      Requests served at one block start are merged
                                      into its copy, and the swap count grows once.
                                      A request too late for the pending copy waits
                                      for the next one, with SWAP_PENDING held at 1.
                                      The copy that serves a request holds every
                                      shadow write captured before it.
shadow write while a swap is pending  The write is in the copy if it was captured at  none
                                      least five ``lclk`` edges before the edge that
                                      launches the first LLRs of the copy's block,
                                      and otherwise waits for the next swap. The
                                      host cannot see block starts, so the order is
                                      free.
host read of a lane during a copy     A read of ACTIVE\ :sub:`k` or LANE_STATUS       none
                                      returns the whole word as it stood before or
                                      after the copy. SWAP_PENDING falls and the
                                      swap count grows in one cycle, the cycle of
                                      the copy (specification, section 3.6).
bank read during increments           Increments own a bank's read port, so a host    ``counters``
                                      or engine read waits for a cycle without an
                                      increment on that bank, and a run of corrected
                                      words back to back delays it. The read returns
                                      every increment looked up before it, through
                                      forwarding where that increment writes in the
                                      read's own cycle, and none after it.
increments of one entry back to back  Both count, through forwarding from the write   ``counters``
                                      stage.
host and engine read the banks        One read at a time for all eight banks. In one  none
                                      cycle the engine goes first. The engine pauses
                                      after each of its reads, so a waiting host
                                      read is served next.
both counts of one entry              Two transfers, each a read of its own, so an    none
                                      increment between them shows in the second
                                      only.
increment and clearing write          The increment has the bank's write port, and    none
                                      the clear waits.
host read of a half being cleared     Returns the count before the clear, or zero     none
                                      once the clear has passed the entry. The order
                                      is free.
FIT_DONE and its clear in one cycle   The new FIT_DONE wins, and IRQ_STATUS stays     none
                                      set.
core setting written while in use     Takes effect in the next core cycle, and        none
                                      LOCK_WINDOW in the one after, also within an
                                      epoch or a lock window. A window,
                                      epoch or fail count that has already reached a
                                      lowered setting ends at its next word, or
                                      returns to HUNT at its next failed window. For
                                      the fit settings during a fit, see the
                                      integration guide, section 7.
access during a lane reset            ERROR on AHB with no effect. An engine write    ``reset_lane``,
                                      is abandoned and the lane's fit is aborted      ``slip``
                                      (result 4).
access when its route enters reset    ERROR on AHB. A write so ended may have taken   ``reset_sweep``
                                      effect.
====================================  ==============================================  ===============

The interface harness (``make io-test``) drives a host write and an engine
write onto one shadow map in one cycle and reads back the host's value. The
bank harness (``make core-test``) mixes increments, reads and clears on one
bank, so it covers the bank's read and write ports as well. Neither is a run
of the testbench.
