..
   ===========================================================================
   design_review.rst : review findings and their cover
   ===========================================================================

####################
Design review
####################

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix now in the specification, and the test or run that covers
it. A cover marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With no ``lclkN`` registers at the top, port budgets counted from the
       ideal pin edge put the lane's insertion (about 300 ps) inside the 418 ps
       LLR budget, which then missed by about 320 ps.
     - Every top port is registered at the top. The lane is single-clock, and
       every crossing and synchronizer is at the top.
     - top sign-off timing in ``func`` at SS and FF on ``smp*`` and ``llr*``;
       flat timing script ``scripts/flat_timing.tcl`` (``make flat-timing``)
       (run ``top-signoff-3``: LLR output setup +173.5 ps at SS; flat, the
       paths through each lane's sample and LLR pins have 362 ps or more)
   * - R2
     - serious
     - A ``cclk`` core spread over the die puts the west banks about 400 um from
       the east clock pin, about 320 ps of insertion, and a late ``wclk`` offset
       then breaks the 350 ps cap.
     - The core is compact in the east of the strip. The histogram path takes
       an early offset on ``rclk`` and the read-address registers.
     - top floorplan check; ``scripts/check_clock_tree.tcl`` on the top
       after the tree (runs ``top-cts-1``, 705 ps, and ``top-cts-2``, 456 ps)
       and after routing at SS (run ``top-route-3``: 386.2 ps, and the
       histogram read offset at -22.2 ps against -30 ps; insertion still over
       the cap, open)
   * - R3
     - moderate
     - An offset on one add-compare-select group (about 17% of the lane's
       flops) moves the lane's mean arrival by about 20 ps.
     - The offset is split as +X/2 and -X/2 between the two groups.
     - lane sign-off check ``clocks``; ``scripts/check_clock_tree.tcl``
       (run ``lane-cts-2``: -20.8 and +32.0 ps against -20 and +20 ps; run
       ``lane-route`` at SS: -25.3 and +27.2 ps)
   * - R4
     - moderate
     - Storage of about 15,000 flops plus hold multiplexers puts the lane at
       41,000 to 50,000 cells against 26,000.
     - Buffer rows are written through clock gates. D is set within 8 to 12
       from the first synthesis.
     - run record ``lane-first-synthesis`` (81,657 cells at D = 8, above
       the plan; open)
   * - R5
     - serious
     - A bridge held in reset cannot answer ERROR, so a pending write ended OKAY
       and was lost, and a lane in reset hung the bus and the fitting engine.
     - AHB response logic is reset by ``hrst_n`` alone. An access whose route is
       in reset gets ERROR. Interface resets clear only handshake flops. An
       aborted transfer returns an error status and the fit skips the lane.
     - bench runs ``reset_lane``, ``reset_core``, ``reset_host``, ``reset_each``
       (each reset alone, a write in the first ``hclk`` cycle after it) and
       ``reset_all`` (all six at once), each also from random flop and SRAM
       contents under seeds 1 to 6 (``make reset-test``, 48 runs pass)
   * - R6
     - serious
     - After a core reset, epoch 0 counted on top of the banks' power-up
       contents, and the lock could read delay-line words never written.
     - Both halves of every bank are cleared before counting. The lock uses only
       taps written since the reset.
     - sign-off check ``gatesim`` (random and all-ones starts); four-state
       reset simulation ``tests/reset`` on the RTL and the synthesized netlist;
       bench runs ``calibration``, ``reset_core`` and ``reset_all``, also from
       random flop and SRAM contents under seeds 1 to 6 (``make reset-test``:
       both bank halves read zero after the core reset, and the counts after
       the new lock are exact)
   * - R7
     - serious
     - Hold ends only after N failed windows, all counted at the wrong offset,
       so one slip added hundreds of false errors to each bank.
     - Any failed window in HOLD, a return to HUNT or a reset marks the lane's
       epoch invalid, and the lane keeps its maps.
     - bench run ``slip``
   * - R8
     - serious
     - log2(a) - log2(e) is undefined for an error-free bin and for an idle lane.
     - The bin LLR is L(A + 1) - L(E + 1), clamped. Bins and lanes below their
       minimum counts are left out.
     - model cases ``fit_*``; bench run ``calibration``
   * - R9
     - moderate
     - With only ``scan_en`` on a gate's SE pin, a synchronous reset does not
       reach registers behind a closed gate.
     - Every gate's enable is ORed with its domain's reset.
     - sign-off check ``gatesim``; four-state reset simulation ``tests/reset``;
       the bench's reset runs, ``ahb`` and ``calibration`` from random flop and
       SRAM contents under seeds 1 to 6 (``make reset-test``), with the clock
       gate's latch model, where every register behind a gate starts random
       and ``llrN_valid``, ``llrN_tap``, every LLR, the register reset values
       and the counts are checked
   * - R10
     - moderate
     - Maps and bins keyed by the previous symbol disagree with the 16-bit tap,
       which carries only the decided symbol.
     - Maps, taps and bins are keyed by the decided level.
     - bench run ``calibration`` (counts checked for every level)
   * - S1
     - serious
     - A reset asserted asynchronously into a running domain reaches the request
       flop and its edge detector on different edges, so a toggle handshake
       repeats a map swap.
     - Reset assertion is retimed in every domain, and each interface receives
       the other domain's reset through its own synchronizer. The configuration
       channel uses a four-phase handshake, which a reset can lower but never
       raise.
     - bench run ``reset_sweep``, also from random flop and SRAM contents under
       seeds 1 to 6 (``make reset-test``); interface harness sweeps in
       ``tests/io``
   * - S2
     - serious
     - A lane reset between two configuration writes of a fit leaves the lane
       with default maps for some states and fitted maps for others.
     - A reset of the lane at any time from the start of its fit until its swap
       is acknowledged aborts that lane's fit.
     - core harness run ``fit_abort`` (a lane reset at its third write and a
       channel error at its fifth, result 4 and no later writes)
   * - S3
     - serious
     - A slip late in an epoch fails only a window in the next epoch, so the
       retired epoch's false errors are fitted.
     - Validation of the retired epoch runs until the second window that ends
       after the boundary.
     - bench run ``slip`` (a slip in the second window after the boundary
       leaves the lane unfitted)
   * - S4
     - serious
     - A host access to a lane register while ``cclk`` is in reset is lost on its
       way, and the bus hangs.
     - ERROR when any domain on the access's route is in reset, or enters reset
       before completion.
     - bench run ``reset_core``, also from random flop and SRAM contents under
       seeds 1 to 6 (``make reset-test``)
   * - S5
     - moderate
     - The top's IR-drop analysis counts the SRAMs but no current for the four
       lanes.
     - The top's power analysis counts each lane at its own routed power.
     - top sign-off ``ir`` of make-signoff-2, which set each of ``u_lane0``
       to ``u_lane3`` at 44.39 mW, the lane's own sign-off power in that run
   * - S6
     - serious
     - Level numbers, Gray bits and LLR sign were undefined between the detector
       and the FEC.
     - Section 2 of the specification fixes them.
     - model self-test; bench runs ``workload`` and ``calibration``

2 Tap FIFO read placement
=========================

The tap FIFO's read multiplexer was moved from beside its storage to beside
its reader in the core (section 12.5 of the specification), so that no
``cclk`` path runs from the core to a lane and back. The change was reviewed
against the requirements and the specification by working cases through the
RTL of the FIFO and its constraints, with short Icarus runs of the FIFO and
the lane interface (delays on the storage and the pointers, 1,000 lane and
1,000 core resets at random phases). The storage-to-reader path is bounded
by 888.6 ps against about 1,920 ps from an entry's write to its read at the
worst skew, the depth of eight holds four entries in use at most (section
10.4), and no tap was read twice, skipped or read before it was written. The
table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - minor
     - ``rd_data`` is enabled by ``!empty`` alone. In a lane reset the read
       side enters reset about 2 ns before the write side sees the new read
       pointer, and the write side can still write entry 0 while ``rd_data``
       captures it, so that register can sample a changing word. ``rd_valid``
       is low then and the core ignores the word, so nothing is lost, but the
       crossing's stable-data argument does not hold for about six lane
       cycles of each lane reset. The RTL had this before the change.
     - open: enable ``rd_data`` with ``rd_rst_n`` as well, an RTL change after
       freeze
     - ``tests/io`` bench ``tb_tap_fifo`` with ``+read_reset_hold``, a
       listed miss: it asserts that ``rd_data`` holds at every core edge
       inside the read reset, and on the frozen RTL fails all 12 of its
       rounds; with ``rd_data`` enabled by ``rd_rst_n`` as well (self-test
       copy ``tap_read_reset_held``) it passes, and ``run.sh`` then fails
       until the miss is taken off its list
   * - T2
     - minor
     - The specification did not state which cells are held in the core
       before global placement, and no run measured the read path after the
       change.
     - Section 12.5 states the read cones. The run record gives the cone
       size and the read path's slack.
     - run record tap-fifo-read (251 cells a lane, read path +592.4 ps at
       placement)
   * - T3
     - minor
     - The placement script's messages shared their numbers with two other
       messages of the flow.
     - New message numbers.
     - none needed
