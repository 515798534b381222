..
   ===========================================================================
   tap-fifo-read.rst : the tap FIFO's read path across the die
   ===========================================================================

#############
tap-fifo-read
#############

make-signoff-1 missed setup at SS on one ``cclk`` path of lane 0's tap FIFO:

.. code-block:: text

   fail setup/func/SS: -0.005822 ns (at least 0), u_lane_if0/u_tap_fifo/rd_bin[0]$_SDFFE_PN0N_/QN to
   u_lane_if0/u_tap_fifo/rd_data[14]$_DFFE_PN_/D; 1 of 11535 endpoints miss, by 0.005822 ns in all

Cause
=====

The FIFO's storage (``mem``, on ``lclk0``) stands in a band along the north
edge of lane 0, where its writer is, and the read side's ``cclk`` registers
(``rd_bin``, ``rd_data``) stand in the block at the west end of the core,
where the floorplan holds every interface register on ``cclk`` so that the
``cclk`` tree stays in the core (specification, section 12.5). The placer put
the read multiplexer beside the storage, since that is where 128 of its
inputs come from. The read then ran from ``rd_bin`` in the core to lane 0's
storage and back to ``rd_data``, about 800 um in one 1 ns cycle. An odb probe
of make-signoff-1's routed top:

.. code-block:: text

   u_lane_if0/u_tap_fifo/rd_bin*   x 524.0 .. 528.0 um  y 161.7 .. 162.3 um
   u_lane_if0/u_tap_fifo/rd_data*  x 513.5 .. 537.5 um  y 161.7 .. 162.5 um
   u_lane_if0/u_tap_fifo/mem*      x   3.9 .. 162.5 um  y 150.7 .. 151.5 um

A registered read at the lane side was not taken: it would put ``cclk``
registers beside each lane and the ``cclk`` tree back across the die.

Fix
===

``flow/scripts/top_fence.tcl`` now also holds the read multiplexer in the
core block during global placement: every combinational cell in the fan-in of
``rd_data``'s D pins, back to the flops. The ``cclk`` path stays inside the
block, and the long wires are the storage outputs, which are an ``lclkN`` to
``cclk`` crossing under the crossing bound of 888.6 ps and settle two
synchronizer cycles before the reader uses them. The RTL is unchanged. The
change was reviewed (Design review, section 2), and the review's one finding
on the RTL (T1, ``rd_data`` enabled without the read reset) stands open.

The trial placement of the top with this change (a build of the placement
stage outside the flow, the lane's tree-stage views, placement parasitics,
ideal clocks, SS):

.. code-block:: text

   [INFO FLW-0937] 404 lane-interface registers on cclk and hclk and 1004 read cells set firm from 512.8 160.4 um.
   u_lane_if0/u_tap_fifo/rd_bin[0] -> u_lane_if0/u_tap_fifo/rd_data[3]/D          slack 592.36 (MET)
   u_lane_if0/u_tap_fifo/mem[2][8] -> u_lane_if0/u_tap_fifo/rd_data[8]/D (bound)  arrival 760.08, slack 104.41 (MET)

The table below sets both paths against the run that failed.

====================================================  ==================  ==================
path                                                  before              after
====================================================  ==================  ==================
``rd_bin`` to ``rd_data`` (``cclk``)                  -5.8 ps, sign-off   +592.4 ps, placement
storage to ``rd_data`` (crossing, 888.6 ps bound)     n/m                 +104.4 ps, placement
====================================================  ==================  ==================

Each lane's cone is 251 cells. The crossing now carries 128 storage outputs
a lane instead of 16 read-data wires (about 100 mm more wire at the top, an
estimate from the placement), and placement's repair put five buffers on the
one traced above. The routed figures follow in run record make-signoff.
