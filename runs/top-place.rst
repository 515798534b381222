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
lane's upper read half, and before the delay-line packing fix (run record
top-mutants), so the top was synthesized and placed again (top-place-3) from
the fixed RTL, with the same scripts and 6 threads. Synthesis gave 29,226
cells. After detailed placement the lane clocks and ``hclk`` keep their margin
and ``cclk`` misses by 12.9 ps on 9 endpoints.

========  =========  =========
group     WNS (ps)   TNS (ps)
========  =========  =========
cclk      -12.9      -58.3
hclk      +1416.2    0
lclk0     +158.6     0
lclk1     +158.2     0
lclk2     +155.3     0
lclk3     +158.9     0
bounded   +40.1      0
========  =========  =========

The worst ``cclk`` path runs from the window-length register through the
lock's window-end compare into its fail count, with two high-fanout nets
(24 and 25 loads) after the compare:

.. code-block:: text

   Startpoint: u_core/u_regs/window_words[3]  (cclk)
   Endpoint:   u_core/g_lane[1].u_lock/fail_count[0]  (cclk)
     113.83 ^ window_words[3]/QN
     590.99 v g_lane[1].u_lock/_3538_/Y (OA21x2, fanout 24)
     697.00 ^ g_lane[1].u_lock/_3558_/Y (INVx2, fanout 25)
     953.76 ^ fail_count[0]/D
     940.85   data required time
     -12.91   slack (VIOLATED)

Registering the window-end flag a cycle ahead would take the compare off this
path, and that is the next change to try. The picture ``img/top_place.png`` is
of top-place-2, whose floorplan is the same.
