..
   ===========================================================================
   top-place.rst : top trial placement
   ===========================================================================

#########
top-place
#########

The top was synthesized with the lane as a hard macro (views written from
lane-place-1, one corner a session) and placed with the four lanes in a row on
the south edge and the ``cclk`` core with its twelve macros in the east of the
strip above.

The first run (top-place-1) failed timing at global placement. ``cclk``
reached -208 ps (TNS about -200 ns) and the lane clocks about -114 ps. The
paths began at ``scan_en``, whose buffer tree spans the die and was timed in one
functional cycle of every clock. The fix, in the flow branch of the SDC only,
gives ``scan_en`` a four-cycle allowance (3.55 ns, still tighter than shift's
10 ns) and cuts its paths between clocks. Sign-off reads neither line, since
it holds ``scan_en`` by case analysis in each mode.

The second run (top-place-2) met setup at the slow corner with ideal clocks.

========  =========  =========
group     WNS (ps)   TNS (ps)
========  =========  =========
cclk      +19.1      0
hclk      +1403.7    0
lclk0     +127.5     0
lclk1     +158.1     0
lclk2     +158.7     0
lclk3     +152.7     0
bounded   +69.7      0
========  =========  =========

The die is 698.5 x 284.6 um (aspect 2.45), the core 194,563 um2, at 52.16%
utilization counting cells, macros and lanes. The top has 29,756 cells and
21.8% SLVT. Hold was not repaired: 354 endpoints show -16.3 ps at worst. The
layout picture is ``img/top_place.png``. The top's own cells came out at
9,238 um2 against the 7,440 um2 the outline assumed, so the aspect is 2.45
and not 2.5.

This run was made before the configuration channel stopped capturing the
lane's upper read half, and before the delay-line packing fix of
``top-mutants.rst``; the top needs placing again.
