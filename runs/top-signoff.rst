..
   ===========================================================================
   top-signoff.rst : sign-off runs of the top
   ===========================================================================

###########
top-signoff
###########

top-signoff-1: the first complete run
=====================================

``signoff run signoff/sova_top.toml -j 6 -D lane=build/flow/lane_pre_eco`` on
top-route-2 (top-cts-4), with both modes at the slow, typical and fast corners,
in 59 minutes (drc alone 3,522 s). The lane's folder was a copy of the routed
lane's views and GDS, taken while the lane's ECO ran (run record lane-route).
The ECO did not finish, so the copy is the lane's final layout.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 722 s
   PASS  drc          3 of 3 items passed, 3522 s
   PASS  routing      6 of 6 items passed, 1243 s
   FAIL  slack        40 of 42 items passed, 138 s
           fail hold/func/FF: -0.001957 ns (at least 0), u_core/g_lane[2].u_delay_line/write_pending$_SDFF_PP0_/QN
           to u_core/g_lane[2].u_delay_line/u_ram/u_ram/we_in; 7 of 11091 endpoints miss, by 0.007177 ns in all
   FAIL  clocks       26 of 40 items passed, 379 s
           fail port_skew/func/SS/lclk0: 0.18096 ns (at most 0.04443), u_lane_if0/lane_smp_data[2]$_DFF_P_/CLK
           at 0.2801, mean 0.4611; 19 of 60 port registers over
           fail slew/func/TT: 131.6 ps (at most 60), u_lane_if0/u_tap_fifo/mem[2][0]$_DFFE_PP_/CLK; 15 of 5102 pins over
   FAIL  electrical   ...
           fail slew/func/SS: 9 pins over; worst u_lane_if0/u_tap_fifo/rd_data[1]$_DFFE_PN_/D 0.5321 ns (at most 0.32)
           fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_host_out, scan_lane_in[10], ...
   FAIL  ir           1 of 2 items passed, 962 s
           fail drop/VSS: 17.651 % (at most 2), 124 mV at wire13204 (695.682, 150.66)
   FAIL  gatesim      15 of 22 items passed, 1042 s
           fail final/test=reset_lane: ... MISMATCH at 2877.130 ns: lane 1 back in HOLD within 600 words read 0x0, expected 0x1
   FAIL  rtl          4 of 6 items passed, 1385 s
           fail registers: 144 of 5341 registers' next states differ from the RTL: u_core.g_lane[0].u_lock.queue_bits[1][0], ...
   FAIL  equiv / rtl  macros: 20 of 1748 macro inputs differ: u_lane3/scan_in[0], ...
   FAIL  structure    unread_input: 26 unread inputs not listed under [[allow]]: ahb_haddr[0], ahb_haddr[16], ...
   FAIL  crossings    other/u_lane*.scan_out: matches no crossing that an earlier entry has not taken
   FAIL  levels       sova_lane: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for sova_top
   SIGNOFF FAIL sova_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, ir,
   slack, clocks, electrical, levels, record

Figures of the run: setup slack +16.6 ps and hold slack -2.0 ps over all modes
and corners, die 698.544 x 284.58 um (198,792 um2), 37,144 placed cells with
4,860.8 um2 of cell area, utilization 52.5%, 360,200 um of wire (50 um on M7),
46.2 mW on the workload, bench latency 150 cycles and 6 LLRs a cycle.

Diagnosis, item by item:

* gatesim and rtl: the layout had changed the function. The rtl proof showed
  the four delay-line SRAMs' ``clk`` unmatched and 144 ``u_lock`` queue
  registers different. After the tree, ``clock_offsets.tcl`` joined each SRAM
  clock pin to the leaf net of the nearest register of its module. For the
  delay lines that register sat behind a register-enable clock gate
  (``u_delay_line/_410_``), so the SRAM was clocked only when that gate was on.
  Walking each SRAM's clock up to its source on the routed top showed it:
  ``u_core/g_lane[0].u_delay_line/u_ram/u_ram/clk -> ICG:u_core/g_lane[0].u_delay_line/_410_``.
  The join now takes only a leaf whose clock comes from the same source as
  the pin's old net (the same port, or the same gate and its clones). On the
  next tree the delay lines' clocks trace to ``cclk`` and the banks' to their
  own gate's clones, as in the RTL. The failing gate-level benches all read
  lock state or bank counts that pass through the delay lines.
* equiv and rtl macros: each lane's scan chains start on the top's registers
  of that lane, so the lanes' ``scan_in`` pins are rewired by scan insertion.
  They are added to ``[[inserted]]``; the other four differences were the
  delay lines' clocks.
* structure: the AHB-Lite slave reads ``haddr[15:2]``, ``htrans[1]`` and
  ``hsize``, and the 26 other input bits are listed under ``[[allow]]`` with
  that reason.
* crossings: the entry for the lanes' scan outputs matched no crossing and was
  removed.
* electrical port_buffers: scan chains are stitched to their ports after the
  flow buffered the ports. ``post_cts.tcl`` now gives every port that meets
  logic a buffer (19 on the next tree).
* electrical slew: nine data pins at up to 0.53 ns, on the tap FIFO's read
  multiplexer and configuration channel, whose routes were longer than the
  global-route estimates the repair used. The top now repairs with
  ``SLEW_MARGIN = 20``.
* clocks slew: the tap FIFO's clock gate in lane interface 0 drove a leaf
  147 um long (x 3.9 to 151.1 um along the lane's north edge) from one
  BUFx12. Gates whose registers span more than 40 um are now cloned at the
  top (``SOVA_GATE_SPAN``).
* clocks port_skew: the sample registers of each lane interface are 145 to
  181 ps before their clock's mean at SS. They are the two leaf nets that six
  rounds of one BUFx4 each left early. The balance step now adds a chain
  sized to the gap, with buffers of the leaf driver's type.
* slack: hold 2 ps short on seven SRAM write-enable pins at FF, after repair
  to a 6 ps margin on global-route parasitics. The top now repairs hold to
  15 ps.
* ir drop/VSS: 1,584 pins over 2%, all in the rows that touch the lanes'
  halos (y = 9.72 um south of the lanes and y = 150.66 um north of them) and
  the channels. VDD passes. The VSS rail on the lane side of those rows has no
  strap down to it, and reaches the grid only along the M1 and M2 rails. This
  needs a change of the top's power grid at the floorplan, and stays open.
* levels: the lane's own run had judged the same GDS but failed, and the
  lane's run with ``--record`` was started next.
* record: the run was not made with ``--record``, and the next one is.

top-signoff-2: top-route-3, stopped after ten minutes
=====================================================

``signoff run signoff/sova_top.toml -j 8 --record`` on top-route-3
(top-cts-5). The kernel's out-of-memory killer stopped it after 10.6 minutes,
when two proofs of 16 GB each (``yosys``) ran beside the lane's sign-off run,
the flat-timing script and the top's scan flush. The checks that had ended:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 38 s
           error run: [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist
   ERROR equiv        0 of 1 items passed, 38 s
   PASS  structure    7 of 7 items passed, 54 s
   FAIL  electrical   7 of 13 items passed, 113 s
           fail slew/func/SS: 13 pins over; worst u_lane_if0/u_tap_fifo/rd_data[15]$_DFFE_PN_/D 0.6282 ns
           (at most 0.32), place6439/A 0.4271 ns (at most 0.32)
   FAIL  slack        35 of 42 items passed, 114 s
           fail setup/func/SS: -0.008177 ns (at least 0), u_lane_if0/u_tap_fifo/rd_bin[1]$_SDFFE_PN0N_/QN to
           u_lane_if0/u_tap_fifo/rd_data[12]$_DFFE_PN_/D; 3 of 11535 endpoints miss, by 0.01488 ns in all
           fail hold/func/SS: -0.022593 ns (at least 0), scan_lane_in[15] to u_lane_if3/lane_smp_data[13]$_DFF_P_/SI;
           2 of 11114 endpoints miss, by 0.02911 ns in all
           fail hold/func/FF: -0.017799 ns (at least 0), ...; 27 of 11114 endpoints miss, by 0.1929 ns in all
   PASS  crossings    10 of 10 items passed, 155 s
   FAIL  clocks       38 of 40 items passed, 619 s
           fail slew/func/TT: 79.411 ps (at most 60), u_core/g_bank[1].u_bank/forward_data[49]$_DFF_P_/CLK; 12 of 5102 pins over

Against top-signoff-1: the port skew of every lclkN now passes (the sample
registers had been 145 to 181 ps early), the tap FIFO's clock slew and the
port buffers pass, structure and crossings pass, and the SRAM write-enable
hold miss is gone. Setup lost 24.8 ps on the tap FIFO's read side (cclk), the
same paths that global route left at -39 ps. The data slew on the read
multiplexer grew to 0.63 ns despite ``SLEW_MARGIN = 20``. A new hold miss
stands on scan inputs into the lane-port registers' SI pins, which the flow's
repair at global route had at +15 ps. The new clock slew is a leaf of 13
registers and the bank SRAM's ``wclk`` pin, which the SRAM clock join put on
it.

``[[inserted]]`` takes ports only, so the lanes' rewired ``scan_in`` pins are
now held at 0 in the comparison (``hold``), as ``scan_en`` is. With that,
``signoff run --only rtl,equiv --out build/signoff/top_equiv`` passed equiv
(6 of 6 items, 72 s). Its rtl proof was stopped by the same memory shortage.

Flat timing of top-route-3 with the routed lane
===============================================

``make -f flow/flow.mk flat-timing SIGNOFF_OUT=build/signoff`` (the project's
``scripts/flat_timing.tcl`` in sta): both levels' final netlists from their
sign-off runs, the top's extracted parasitics and the lane's on each of the
four copies by ``read_spef -path``, each mode at each corner in a session of
its own (28 minutes for the four). Worst slack per clock and mode, over the
slow and fast corners:

=======  =========================  =========================
clock    func setup / hold (ps)     shift setup / hold (ps)
=======  =========================  =========================
cclk     -8.2 / +8.2                +7,243.4 / +3.1
hclk     +1,402.2 / +7.8            +7,434.3 / +15.1
lclk0    +10.2 / -103.1             +7,377.3 / -81.2
lclk1    +10.7 / -99.4              +7,363.4 / -78.5
lclk2    +10.7 / -93.2              +7,366.4 / -72.9
lclk3    +10.7 / -110.4             +7,383.0 / -91.2
=======  =========================  =========================

.. code-block:: text

   FAIL  func   slow   cclk                   setup        -8.2  u_lane_if0/u_tap_fifo/rd_bin[1]$_SDFFE_PN0N_/QN -> u_lane_if0/u_tap_fifo/rd_data[12]$_DFFE_PN_/D
   PASS  func   slow   lclk0                  setup        10.2  u_lane0/u_distributor/phase[0]$_SDFF_PP0_/QN -> u_lane0/g_slice[1].u_slice/sample_feed[3]$_DFF_P_/D
   FAIL  func   slow   lclk3                  hold       -110.4  scan_lane_in[15] -> u_lane_if3/lane_smp_data[13]$_DFF_P_/SI
   PASS  timed through u_lane3/smp_data: u_lane_if3/lane_smp_data[17]$_DFF_P_/QN -> u_lane3/u_distributor/data_q[17]$_DFF_P_/D (slack 362.5 ps)
   PASS  timed through u_lane3/llr_data: u_lane3/u_map/g_symbol[0].u_msb/llr[2]$_SDFF_PN0_/QN -> u_lane_if3/llr_data[8]$_DFF_P_/D (slack 550.1 ps)

Every hold miss of the flat run is the same kind of path as sign-off's top
hold miss: a scan input port into the SI pin of a lane-port register, worse
flat (-110.4 ps at SS) than in sign-off's top run on the lane's Liberty view
(-22.6 ps). Paths across the lane boundary pass with 362 ps or more. The
setup miss is the top's tap FIFO read path that sign-off also reports.

top-signoff-3: top-route-3, complete
====================================

``signoff run signoff/sova_top.toml -j 6 --record`` on top-route-3 again, with
the lanes' scan inputs held in the comparison, while nothing else heavy ran.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 64 s
   PASS  bench        19 of 19 items passed, 823 s
   PASS  lvs          7 of 7 items passed, 1006 s
   PASS  coverage     5 of 5 items passed, 1024 s
   PASS  routing      6 of 6 items passed, 1591 s
   PASS  gatesim      22 of 22 items passed, 1683 s
   FAIL  ir           1 of 2 items passed, 1736 s
           fail drop/VSS: 20.682 % (at most 2), 145 mV at wire15112 (2.754, 150.66)
   PASS  equiv        6 of 6 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 2130 s
   FAIL  rtl          5 of 6 items passed, 2323 s
           fail registers: 144 of 5341 registers' next states differ from the RTL: u_core.g_lane[0].u_lock.queue_bits[1][0], ...

The gate-level benches now pass on the routed netlist (22 of 22), with the
SRAM clocks joined to their own sources. The rtl proof's 144 registers are
the four locks' queues: its points list 72 as different, 72 of the RTL's as
unmatched and 72 of the netlist's as found only there. Synthesis maps each
four-entry queue as a memory and names its flops by pairs of words
(``queue_bits[0..1][0..3]`` and ``queue_taps[0..1][0..31]`` in
``1_2_yosys.v`` for the RTL's ``queue_bits[0..3][0..1]`` and
``queue_taps[0..3][0..15]``), so the proof pairs different bits by name.
``equiv`` (netlist against synthesis) and the gate-level benches pass. The
queues are now listed under ``[[retimed]]``, and with that entry the rtl
check alone passed (``signoff run signoff/sova_top.toml -j 2 --only rtl --out
build/signoff/top_rtl``, 188 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 188 s
           note: not a full proof: 16 of 17610 compare points rest on 20000 random cycles (u_cfg_arbiter.host_rdata[16], ...)

The rest of the run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4370 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sova_lane: no run of its own has judged this GDS; see 'signoff help levels'
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sova_top (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

It took 73 minutes with 6 jobs, 4,370 s of it in drc. Its figures: setup
-8.2 ps at SS in func (+140.2 ps at TT, +234.5 ps at FF), hold -22.6 ps at SS,
-16.9 ps at TT and -17.8 ps at FF in both modes, 39,521 placed cells with
5,129.8 um2 of cell area, utilization 52.65%, 364,038 um of wire (26 um on
M7), 59.0 mW on the workload (46.7 mW of it the SRAMs' Liberty figures), VSS
drop 20.7%. The pending rows for the top were written after the run had
started, so it counted every miss as a failure. ``levels`` found no lane run
because the lane's own run folder was being emptied for the run that follows
``lane-signoff-2``. ir, slack, clocks and electrical are the misses diagnosed
above and stand in ``signoff/pending``.

Scan flush of top-route-3
=========================

``SCAN_LEVELS=sova_top SCAN_JOBS=3 bash tests/scan/run.sh design`` on the
routed top's netlist (``6_final.v``) with the routed lane's netlist in each of
the four lanes, in Verilator from two random starts (a first attempt was
stopped to keep the sign-off run's memory). The chains were traced through the
port buffers:

.. code-block:: text

   scan flops 5090, in chains 4970, synchronizers outside 120, others outside 0
   build 975 s, Verilator
   RESULT chains 21, failing 0, edges 8284
   RESULT chains 21, failing 0, edges 8284
   PASS sova_top flush

The script's first line for each level also prints the database that an
earlier run wrote a netlist from (``4_cts.odb``). The netlists simulated here
are the two ``6_final.v`` files it names first.
