..
   ===========================================================================
   flat-timing.rst : port budgets and lane views against flat timing
   ===========================================================================

###########
flat-timing
###########

Flat timing links the four lanes as logic under the top (``scripts/flat_timing.tcl``)
and is the hierarchy's own figure. On top-route-4 with the routed lane of
lane-signoff-3 it missed hold at FF on scan inputs into the lane interfaces'
sample registers, while sign-off's run on the lane's view passed the same
paths (run record top-route):

.. code-block:: text

   FAIL  func   fast   lclk0                  hold        -23.0  scan_lane_in[3] -> u_lane_if0/lane_smp_data[14]$_DFF_P_/SI

Port budgets
============

The SDC sets every port budget against the register whose clock arrives
nearest the mean arrival of its clock (``at_mean_arrival``). In sign-off's
run and in the flow, the lanes are views and their registers are not counted.
Flat, each lane's 16,000 registers are counted too, and the mean of ``lclkN``
moves toward the lane's registers, which arrive earlier than the top's
``lclkN`` registers (those are balanced to the latest leaf, section 12.5 of
the specification). The scan and sample inputs then launch from an earlier
reference, and hold reads up to 30 ps worse. The specification counts each
budget from the top's registers (section 11.2), so flat timing used the
wrong reference.

Fix: the SDC's ``port_reference`` gives ``at_mean_arrival`` everywhere but in
a flat run (``::sova_flat``, set by ``scripts/flat_timing.tcl``), where it
takes the mean over the clock's registers outside ``u_laneN`` and names the
register nearest it. The same layouts, timed again (diagnosis runs outside
the flow, one mode and corner a session):

.. code-block:: text

   FAIL  func   fast   lclk0                  hold         -2.5  u_lane0/u_map/g_symbol[2].u_msb/llr[3]$_SDFF_PN0_/QN -> u_lane_if0/llr_data[33]$_DFF_P_/D
   PASS  func   fast   lclk1                  hold          0.4  u_lane1/u_map/g_symbol[1].u_lsb/llr[5]$_SDFF_PN0_/QN -> u_lane_if1/llr_data[17]$_DFF_P_/D
   PASS  shift  fast   lclk0                  setup      7320.5  scan_lane_in[1] -> u_lane_if0/lane_smp_valid$_DFF_P_/SI
   FAIL  shift  fast   lclk0                  hold         -2.5  u_lane0/u_map/g_symbol[2].u_msb/llr[3]$_SDFF_PN0_/QN -> u_lane_if0/llr_data[33]$_DFF_P_/D

The table below gives the worst slack of each clock after the fix, over SS
and FF.

=======  =========================  =========================
clock    func setup / hold (ps)     shift setup / hold (ps)
=======  =========================  =========================
cclk     +9.9 / +7.5                +7,243.7 / +7.5
hclk     +1,317.5 / +12.4           +7,341.7 / +15.2
lclk0    +15.4 / -2.5 (was -23.0)   +7,176.4 / -2.5 (was -7.4)
lclk1    +15.4 / +0.4 (was -9.4)    +7,159.4 / +0.4
lclk2    +15.4 / +1.3 (was -1.7)    +7,191.3 / +6.0
lclk3    +15.4 / +1.3 (was -7.7)    +7,190.6 / +6.0
=======  =========================  =========================

Every scan-input miss is gone. What remains is one class of real paths: the
lane's LLR outputs into the top's LLR registers.

Lane views against flat timing
==============================

Each class of lane pin was timed through the four lanes on the same layouts,
once with the lane's routed views (as sign-off times the top) and once flat,
worst slack over the class at one corner (diagnosis runs):

==========================  ==========================  ==========================
class (pins of each lane)   FF hold: view / flat (ps)   SS setup: view / flat (ps)
==========================  ==========================  ==========================
samples in (``smp_*``)      +118.6 / +106.9             +416.2 / +383.8
reset in (``rst_n``)        +122.4 / +110.2             +494.2 / +471.4
configuration in            +126.6 / +119.6             +379.6 / +336.9
scan in                     +139.1 / +141.7             +404.5 / +380.3
LLR out (``llr_*``)         +2.4 / -2.5                 +554.2 / +544.9
tap out                     +7.2 / +4.2                 +397.6 / +388.8
configuration read data     +13.7 / +7.2                +536.9 / +527.1
scan out                    +39.9 / +40.4               +624.8 / +602.6
==========================  ==========================  ==========================

The view reads the delay from the lane's clock to its outputs 3 to 6.5 ps
later than flat timing does at FF (272 ps for ``llr_data[33]``), and it is
9 to 43 ps optimistic on setup at SS. Only the FF outputs matter: every setup
class keeps over 330 ps, and every input hold class over 100 ps. One of the
four diagnosis sessions stopped in the SDC on its first start (a Tcl error
in the reset section, read while the SDC was being edited) and passed when
started again. The flow's hold repair at the top works against the view, so
the LLR, tap and read-data captures stop a few ps short flat. The view is
written by the flow from the lane's own extraction, and flat timing uses
sign-off's extraction of the lane. The two were not compared net by net.

Fix: the top's flow constraints give the lane's view an early derate of
0.92 (``SOVA_LANE_EARLY_DERATE``), 0.03 below the SDC's 0.95, which is 8 ps
on a 272 ps arc, so that the flow repairs these captures against the flat
figure. Sign-off and flat timing keep the SDC's derates. The figures after
the fix come from make-signoff-2 (run record make-signoff).

make-signoff-2 then missed hold at sign-off by 2.1 ps on one LLR capture
(``u_lane1/llr_data[8]`` to ``u_lane_if1/llr_data[8]``, FF). The derate does
not reach the larger error behind it: the top is built, and its hold
repaired, on the lane's tree-stage views while the lane routes, and those
put the pin's clock-to-output at FF at 337.5 ps against 279.2 ps in the
routed lane's views that sign-off reads (``sova_lane_fast.lib`` of each, at
the smallest load). Hold at the lane's outputs is therefore repaired against
a view 58 ps late, and only the top's hold margin covers it. The repair
belongs in the ECO, which reads the routed lane's views and sign-off's kind
of extraction (run record top-eco).

make-signoff-3: the top built on the routed lane's views
=========================================================

The top is now built on the routed lane's views and clock figures
(``flow/flow.mk``), and its ECO repairs hold on its own extraction with
those views (run record top-eco, top-eco-5). ``scripts/flat_timing.tcl``
on make-signoff-3, both modes at SS and FF, passes every clock:

.. code-block:: text

   PASS  func   slow   cclk                   setup        10.8  u_core/g_lane[3].u_lock/read_index[2]$_SDFFE_PP0P_/QN -> u_core/g_lane[3].u_delay_line/u_ram/u_ram/addr_in[0]
   PASS  func   slow   path delay             setup        23.3  u_lane_if0/u_tap_fifo/mem[3][3]$_DFFE_PP_/QN -> u_lane_if0/u_tap_fifo/rd_data[3]$_DFFE_PN_/D
   PASS  func   fast   hclk                   hold          9.2  ahb_hwrite -> u_ahb_slave/bridge_write$_DFFE_PP_/D
   PASS  func   fast   lclk0                  hold          1.1  u_lane0/g_slice[3].u_slice/delta_lsb_b[0]$_DFF_P_/QN -> u_lane0/g_slice[3].u_slice/entry_a[0][96]$_DFF_P_/D
   PASS  timed through u_lane1/llr_data: u_lane1/u_map/g_symbol[1].u_msb/llr[4]$_SDFF_PN0_/QN -> u_lane_if1/llr_data[22]$_DFF_P_/D (slack 702.5 ps)
   PASS  shift  fast   cclk                   hold          7.3  fec_dec[4] -> fec_dec_q[4]$_DFF_P_/D
   PASS  shift  fast   lclk0                  hold          4.1  u_lane0/u_map/g_symbol[1].u_lsb/product_2[9]$_DFF_P_/QN -> ...

The worst hold of each lclkN (+1.1 ps at FF) lies inside the lanes, as in
the lane's own run, and no path across the lane's boundary is among the
worst.
The LLR capture that missed by 7.1 ps in make-signoff-2 no longer appears
among them.

Shift mode: registers behind clock gates
========================================

make-signoff-9 failed one flat-timing session, shift mode at FF, on the
``fec_dec`` input (run record make-signoff):

.. code-block:: text

   FAIL  shift  fast   cclk                   hold         -1.5  fec_dec[7] -> fec_dec_q[7]$_DFF_P_/D

Sign-off passed the same path by 7.6 ps (``timing/shift/FF/hold.rpt``),
with its input delay counted from ``u_lane_if0/u_tap_fifo/u_wr_gray_sync/meta[0]``,
whose clock arrives at 172.0 ps there; flat timing took a register arriving
at 162.9 ps. Two diagnosis sessions on make-signoff-9's layouts, outside the
flow, listed the ``cclk`` registers that each counts in the mean arrival at
FF in shift: sign-off's kind of session (OpenROAD, sign-off's libraries and
extraction) counts 3,824 and puts the mean at 184.8 ps; flat timing found a
clock edge at 1,226 registers and 4 SRAM clock pins, mean 175.9 ps.

The cause lies in the kit's clock gates. Their CLK to GCLK arcs carry the
condition ``(ENA) + (!ENA * SE)``; with ``scan_en`` held at 1 in shift, the
gates' SE is constant and OpenSTA passes no rising edge through them, so
every register behind a gate has no clock. Sign-off times those registers
(the SEQ libraries in its run folder lack the condition), while flat timing
read the kit's files. So flat timing in shift mode timed only the ungated
third of the registers, and its mean arrival, and with it every port
budget's reference register, came from those alone. The figure in
make-signoff-9's record that blamed the clock ECO's swaps was wrong.

Fix (commit c0d35f6): ``scripts/liberty_ungated.tcl`` reads each SEQ library
from a run-time copy without that condition and fails on a library whose
clock gates lack it; ``scripts/flat_timing.tcl`` and the views' sessions
(``scripts/view_common.tcl``) use it. The same layouts timed flat again, four
sessions outside the flow:

.. code-block:: text

   note: 120 clock-gate arcs of 30 gates read without their enable condition
   PASS  shift  fast   cclk                   hold          7.0  u_core/g_bank[4].u_bank/lookup_entry[0]$_SDFF_PN0_/QN -> u_core/g_bank[4].u_bank/u_ram/u_ram/raddr_in[0]
   PASS  shift  fast   lclk0                  hold          0.6  u_lane0/g_slice[3].u_slice/final_delta_msb_b[3]$_DFF_P_/QN -> u_lane0/g_slice[3].u_slice/out_data[10]$_DFF_P_/D
   PASS  shift  slow   cclk                   hold         17.0  u_core/g_bank[5].u_bank/forward_data[24]$_DFF_P_/QN -> u_core/g_bank[5].u_bank/forward_data[23]$_DFF_P_/SI
   PASS  shift  slow   lclk0                  setup      6973.2  scan_lane_in[0] -> u_lane_if0/u_cfg_channel/cfg_addr[0]$_DFFE_PP_/SI
   flat_timing: pass

The func sessions gave make-signoff-9's figures unchanged. In shift, the
worst hold of each clock now equals func's, since the gated registers are
timed. With the unchanged scripts, the views' read-back of the top's shift
SDC at FF read worst hold -0.8 ps (make-signoff-9); that SDC is now written
with ``cclk``'s budgets on the register that the func SDC names
(``u_core/read_result[63]``), as sign-off's session places them.

The check is seen to fail on a bad input: ``tests/cases/layout/ungated_kit.sh``
writes a kit folder whose FF SEQ libraries lack the condition, and
``flat_timing.tcl`` with ``FLOW_HOME`` there fails before it times anything:

.. code-block:: text

   FAIL  flat timing could not run: ICGx1_ASAP7_75t_L in asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib has no arc conditioned on (ENA) + (!ENA * SE)
   flat_timing: 1 failures
