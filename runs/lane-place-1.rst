..
   ===========================================================================
   lane-place-1.rst : lane trial floorplan and placement
   ===========================================================================

############
lane-place-1
############

The lane at D = 8 was taken through floorplan, scan-flop swap, power grid
(to M6), and timing-driven global and detailed placement with the slow and
fast corners loaded. The floorplan check passed on the placed database. The
table below gives the figures after floorplan and after placement.

===================  ================  ==================
figure               after floorplan   after placement
===================  ================  ==================
outline (um)         165.5 x 138.8     165.5 x 138.8
cells                81,673            79,053
taps                 2,556             2,556
cell area (um2)      12,189            11,952
utilization          53.85%            53.1%
SLVT share           17.9%             18.5%
WNS / TNS (ps)       n/m               +28.5 / 0
===================  ================  ==================

At global placement the worst slack was -28.3 ps (TNS -1,072 ps over 57
endpoints), and the resizer then closed it. The worst path after detailed
placement starts at ``scan_en``, which is held constant in each mode at
sign-off:

.. code-block:: text

   Startpoint: scan_en (input port clocked by lclk)
   Endpoint: g_slice[0].u_slice/out_row[2]$_DFF_P_
      250.00  250.00 ^ input external delay
      ...
      782.49   data arrival time
      863.60   required (888.6 - 25 uncertainty)

The layout picture is ``img/lane_place.png``. Not measured in this run: clock
tree, hold, routing and everything after it.
