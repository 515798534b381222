..
   ===========================================================================
   lane-cts.rst : lane clock tree, first and second build
   ===========================================================================

########
lane-cts
########

The lane was placed again with its scan chains stitched after global
placement (four chains of 4,024 and 4,025 flops), and the clock tree was built
with the skew schedule applied after it. Both runs used 8 threads and the
slow and fast corners. Figures are at SS with placement parasitics unless a
corner is named.

lane-cts-1
==========

The stock tree builder put every clock gate on the main tree and built a
subtree below each one. The slices' gates each clock 1,437 registers, the row
gates of the buffers 16 to 19, and the builder balanced the registers on the
ungated branch against the gated ones with a chain of nine BUFx8:

.. code-block:: text

   0.00    0.00   clock lclk (rise edge)
  43.11   77.24 ^ delaybuf_69_lclk/Y (BUFx8_ASAP7_75t_L)
  ...
  25.58  317.94 ^ clkbuf_regs_0_lclk/Y (BUFx8_ASAP7_75t_L)
  52.37  491.39 ^ clkbuf_leaf_79_lclk_regs/Y (BUFx8_ASAP7_75t_L)
   0.51  491.89 ^ u_distributor/run[6]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

Register arrivals spread from 360.7 to 517.8 ps (157 ps of skew, limit 100).
Chains stitched by location alone crossed between the late and early groups
at every few flops, and hold repair at FF inserted 12,530 buffers (+7.2% of
cell area), 9,043 of them in front of a scan input, and still left -21.9 ps:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12530 hold buffers.
   g_slice[2].u_slice/entry_a[2][33]$_DFF_P_/SI   -21.95 (VIOLATED)

Trial builds on the same placement with ``-balance_levels`` (obsolete in this
OpenROAD, no change) and with ``-no_insertion_delay`` (227 to 525 ps, 298 ps of
skew) did not help.

lane-cts-2
==========

Two changes followed from the paths above. Every clock gate with more than 48
registers is cloned before the tree is built, one clone for each cluster of at
most 24 nearby registers (5 gates, 283 clones), so that every gated subtree
is one level deep like the row gates. Each chain now visits the flops of its
strip from the latest scheduled group to the earliest, so that only the step
into a later group is a hold risk. The table below compares the two runs.

=============================  ==============  ==============
figure                         lane-cts-1      lane-cts-2
=============================  ==============  ==============
register arrival (ps)          360.7 to 517.8  325.6 to 452.5
skew, offsets excluded (ps)    157             80.8
acs_late offset, plan +20      n/m             +32.0
acs_early offset, plan -20     n/m             -20.8
hold buffers                   12,530          5,963
hold-buffer area               7.2%            3.3%
setup WNS / TNS (ps)           -1.5 / -1.5     +0.2 / 0
hold WNS at FF (ps)            -21.9           +5.9
=============================  ==============  ==============

The second run's insertion, skew and offsets are those of
``scripts/check_clock_tree.tcl`` on ``4_cts.odb`` (all four passed). Its
hold buffers (4,732 of them before a scan input) and areas are from a count
on the same database. The worst setup path ends at a clock gate's SE pin from
``scan_en``, which sign-off holds constant in each mode. The late group sits
12 ps further from its plan than the early one, because its one delay buffer
per leaf net carries up to 24 registers.
