..
   ===========================================================================
   slew.rst : scan enable and nets across lanes
   ===========================================================================

####
slew
####

Sign-off found two data-slew misses at SS against the Liberty limit of
0.32 ns, one in each level:

.. code-block:: text

   sova_lane (lane-signoff-3)
   FAIL  electrical   7 of 13 items passed, 506 s
           fail slew/func/SS: 48 pins over; worst g_slice[3].u_slice/tag_exchange[2]$_DFF_P_/SE
           0.3894 ns (at most 0.32)
   sova_top (make-signoff-1)
           fail slew/func/SS: 3 pins over; worst place6441/A 0.3948 ns (at most 0.32), wire15068/A 0.3651 ns (at most 0.32)

Lane scan enable
================

The flow leaves ``scan_en`` free, so placement's repair buffers it as one net
of 16,675 enable pins (every scan flop's SE and every clock gate's SE) over
the whole lane. Its tree is built for wire length, not for the lane's units,
and one of its buffers drove 48 pins spread over four slices.

Fix: before placement's repair, ``flow/scripts/lane_scan_enable.tcl`` takes
the enable's buffers out and gives each slice and each unit (distributor,
collector, map, configuration, tap) a BUFx12 of its own, which drives a BUFx4
for each cluster of at most 32 nearby enable pins (clusters by halving along
the longer side, as the clock gates' clones are made). Repair then buffers
only the nets above the units' drivers. On make-signoff-1's placement the
step made 10 drivers and 723 leaf buffers. In make-signoff-2's lane it made
the same (``FLW-0952``), and placement's repair then found 13 slew
violations in the whole lane:

.. code-block:: text

   [INFO FLW-0952] scan_en: 10 group drivers, 723 leaf buffers of at most 32 pins.
   repair_design -verbose -slew_margin 20
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 30 buffers in 13 nets.

Top nets across a lane
======================

No top buffer can stand on a lane. The three misses of make-signoff-1 were
timed again on its own extraction: ``wire15068/A`` (365.1 ps) and
``wire15109/A`` (345.7 ps) are scan links of lane 0's chains, 158 and 148 um
long, and ``place6441/A`` (394.8 ps) is lane 0's reset, from its
synchronizer below the lane to the interface registers above it. On
top-route-4 the misses were scan links of lane 0 as well (391.7, 384.6 and
349.8 ps). Each ran unbuffered round the lane, in the die margin beside lane
0 (which has no rows) or up a channel. Every chain of lane N starts and ends
below the lane while all but 19 of the top's ``lclkN`` registers stand above
it, so each of the 16 lane chains passes its lane twice whatever the order
(32 links). The stitcher already makes no more than that.

Fix: after stitching, ``flow/scripts/top_scan.tcl`` gives every scan link
longer than 60 um BUFx4 buffers spread along the shortest path that keeps
off the lanes (an L path, or through a channel, with lanes at the core's edge
drawn out over the die margin). Once placement is legal,
``flow/scripts/top_post_place.tcl`` does the same for every other net whose
loads stand on the far side of a lane from its driver: the buffers lead
through a channel to the centre of those loads, and repair buffers the rest
of the net there. On the placed top of make-signoff-1 and on top-route-4's
placement (placement only, no routing):

================================================  ======================  ======================
top scan nets                                     make-signoff-1 before   after
================================================  ======================  ======================
longest net, placed                               299.9 um                60.3 um
nets over 100 um                                  46                      0
nets whose load no path reaches clear of a lane   32                      0
global route: nets over a lane or in the margin   8                       0
global route: worst scan-net slew (estimate)      833 ps                  225 ps
================================================  ======================  ======================

On a trial placement of the top (outside the flow, placement stage only) the
scan step buffered 56 links with 236 buffers. The first form of the crossing
step led all far loads of a net through one chain to their centre. It gave
five nets 23 buffers, but lane 0's reset then reached the host's
synchronizer 300 ps later, and the first top of make-signoff-2 missed that
crossing's 888.6 ps bound by 61 ps at global route. The step now takes out
the net's placement repair buffers and gives each group of far loads within
100 um its own chain of BUFx12 every 80 um. On the same trial placement it
gave four nets 87 buffers, and the crossing of lane 0's reset to the host
had +160.8 ps at placement against +56.3 ps before the step. The sign-off
figures follow in run record make-signoff. Lane 0's crossings now go through
the channel between lanes 0 and 1, about 470 um with eight or nine buffers,
and setup at placement did not change.
