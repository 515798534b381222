..
   ===========================================================================
   README.rst : table of implementation runs
   ===========================================================================

####
Runs
####

Each run below was made in this repository's flow, with the thread count its
record gives. Slack is the worst setup slack at the slow corner (SS, 5% OCV,
uncertainty applied) and hold the worst hold slack at the fast corner, as the
flow reports them after the stage reached: with ideal clocks up to placement,
propagated clocks and placement parasitics after the tree, extracted
parasitics after routing. n/m is not measured. Figures that rest on the SRAMs'
typical-only views are estimates.

==================  ======  ============  =========  ========  =========  =========  ======  ======================
run                 level   stage         WNS (ps)   TNS (ps)  hold ps    overflow   DRC     cell area um2
==================  ======  ============  =========  ========  =========  =========  ======  ======================
lane-synth-d10      lane    synthesis     n/m        n/m       n/m        n/m        n/m     87,299 cells
lane-place-1        lane    detailed pl.  +28.5      0         n/m        n/m        n/m     11,952
top-place-1         top     global pl.    -208       -200,000  n/m        n/m        n/m     n/m
top-place-2         top     detailed pl.  +19.1      0         n/m        n/m        n/m     4,175 + macros
top-place-3         top     detailed pl.  -12.9      -58.3     n/m        n/m        n/m     4,175 + macros
lane-cts-1          lane    clock tree    -1.5       -1.5      -21.9      n/m        n/m     n/m
lane-cts-2          lane    clock tree    +0.2       0         +5.9       n/m        n/m     13,132.8
top-cts-1           top     clock tree    -0.8       -0.8      n/m        n/m        n/m     n/m
top-cts-2           top     clock tree    -273.6     n/m       +5.9       n/m        n/m     4,783.6 + macros
top-cts-3           top     clock tree    +1.1       0         n/m        0 (grt)    n/m     4,810.6 + macros
lane-route          lane    GDS           +9.6       0         -0.56      0          0       13,164.2
lane-signoff        lane    sign-off      +13.1      0         +1.3       n/a        0       13,164
lane-eco            lane    ECO routing   n/m        n/m       n/m        n/a        n/m     not finished
lane-signoff-2      lane    sign-off      +13.1      0         +1.3       n/a        0       13,164
lane-signoff-3      lane    sign-off      +13.1      0         +1.3       n/a        0       13,164
top-cts-4           top     global route  -13.0      n/m       +6.0       0          n/m     n/m
top-route-1         top     det. route    n/m        n/m       n/m        0          0       not finished
top-route-2         top     GDS           n/m        n/m       n/m        0          0       4,860.8 + macros
top-signoff-1       top     sign-off      +16.6      0         -2.0       n/a        0       4,860.8 + macros
top-cts-5           top     global route  -39.2      -40.8     +15.0      0          n/m     n/m
top-route-3         top     GDS           n/m        n/m       n/m        0          0       5,129.8 + macros
top-signoff-2       top     sign-off      -8.2       -14.9     -17.8      n/a        n/m     stopped by OOM
top-signoff-3       top     sign-off      -8.2       -14.9     -17.8      n/a        0       5,129.8 + macros
top-eco-1           top     ECO routing   -8.2 (1)   n/m       -21.8 (1)  n/a        n/m     stopped
top-cts-6           top     global route  +0.6       0         +15.0      0          n/m     n/m
top-cts-7..10       top     clock tree    n/m        n/m       n/m        n/m        n/m     see record
top-route-4         top     GDS           +9.9 (2)   0         +2.4 (2)   0          0       5,090.7 + macros
top-cts-11          top     clock tree    n/m        n/m       n/m        n/m        n/m     see record
make-signoff-1      both    sign-off      -5.8       -5.8      +6.7       n/a        0       5,117.2 + macros (top)
top-place-4         top     detailed pl.  +36.8      0         n/m        n/m        n/m     n/m
top-eco-2           top     ECO routing   +9.9 (1)   n/m       -10.7 (1)  n/a        n/m     stopped
top-eco-3           top     ECO routing   +22.0 (1)  n/m       -10.5 (1)  n/a        1,212   stopped (DRT-1231)
make-signoff-2      lane    sign-off      +23.1      0         +1.1       0          0       13,150.4
make-signoff-2      top     sign-off      +22.0      0         -2.1       0          0       5,205.9 + macros
top-eco-4           top     ECO routing   +22.0 (1)  n/m       -10.5 (1)  n/a        ~1,300  stopped (second try)
top-eco-5           top     ECO           +10.8 (3)  0         +9.2 (3)   n/a        0       5,108.6 + macros
make-signoff-3      lane    sign-off      +23.1      0         +1.1       0          0       13,150.4
make-signoff-3      top     sign-off      +10.8      0         +9.2       0          0       5,108.6 + macros
top-eco-6           top     ECO           +11.5 (4)  0         +6.3 (4)   n/a        0       5,101.7 + macros
make-signoff-4      lane    sign-off      +23.1      0         +1.1       0          0       13,150.4
make-signoff-4      top     sign-off      +11.5      0         +6.3       0          0       5,101.7 + macros
top-eco-7           top     ECO           +11.6 (5)  0         +8.1 (5)   n/a        0       5,101.8 + macros
make-signoff-5      lane    sign-off      +23.1      0         +1.1       0          0       13,150.4
make-signoff-5      top     sign-off      +11.6      0         +8.1       0          0       5,101.8 + macros
make-signoff-6      lane    sign-off      +23.1      0         +1.1       0          0       13,150.4
make-signoff-6      top     sign-off      +11.6      0         +8.1       0          0       5,101.8 + macros
lane-grt-1          lane    global route  n/m        n/m       n/m        0          n/m     n/m
top-grt-1           top     global route  n/m        n/m       n/m        0          n/m     n/m
make-signoff-7      lane    sign-off      +40.0      0         +0.9       0          0       13,151.7
make-signoff-7      top     sign-off      +9.9       0         +9.6       0          0       5,133.4 + macros
make-signoff-8      lane    sign-off      +40.0      0         +0.9       0          0       13,151.7
make-signoff-8      top     sign-off      +9.2       0         +7.9       0          0       5,139.7 + macros
hold-eco-1          top     ECO, timing   +32.1      0         +6.3       0          n/m     5,038.2 + macros
make-signoff-9      lane    sign-off      +22.9      0         +0.6       0          0       13,145.7
make-signoff-9      top     sign-off      +42.3      0         +7.0       0          0       5,085.1 + macros
make-signoff-10     lane    sign-off      +22.9      0         +0.6       0          0       13,145.7
make-signoff-10     top     sign-off      +42.3      0         +7.0       0          0       5,085.1 + macros
==================  ======  ============  =========  ========  =========  =========  ======  ======================

(1) Before the ECO's repairs, on its own extraction (top-eco-1 of
top-route-3, top-eco-2 of top-route-4, top-eco-3 of make-signoff-2's top).
top-eco-1's repairs reached +14.1 ps and +8.1 ps before routing, which did
not converge. top-eco-2 was stopped in its first routing pass, and top-eco-3
stopped in its third.
(2) ``signoff run --only slack,clocks,electrical`` over both modes and all
corners. The other checks were not run on this layout.
(3) After the ECO, on its own extraction of the rerouted top with the flow's
SDC (top-eco-5 of make-signoff-3). Before its repairs, +7.1 and +7.7 ps.
(4) The same for top-eco-6 of make-signoff-4. Before its repairs, +7.0 and
+8.4 ps, with two slew violations.
(5) The same for top-eco-7 of make-signoff-5, whose clock step swapped the
threshold voltage of 56 cclk cells first. Before its repairs, +7.0 and
+7.8 ps, with two slew violations.

The records of the runs that decided something follow.

* Lane first synthesis (D): cell counts at each depth, and the choice of D.
* lane-place-1: the lane's trial floorplan and placement.
* top-place: the top's trial placement, a failed first run and its fix.
* Bench integration: the first bench runs on the whole design and the
  design faults they found.
* top-mutants: the mutant run that failed before any mutant was drawn,
  the fix, and the passing run after it.
* lane-cts: the lane's clock tree, clock-gate clones and chain order.
* top-cts: the top's clock trees, lane balance and register placement.
* lane-route: the lane's routing, finishing and GDS.
* lane-signoff: the lane's full sign-off runs (lane-signoff,
  lane-signoff-2 with ``--record``, lane-signoff-3 OPEN) and own checks.
* lane-route also holds lane-eco, the slew ECO that did not finish.
* top-cts also holds top-cts-4 (lane crossings and early leaves) and
  top-cts-5 (the fixes from top-signoff-1).
* top-route: the top's three detailed routes, finishing and GDS.
* top-signoff: the top's sign-off runs and the diagnosis of each miss.
* top-eco: the port-hold, slew, clock-slew and VSS misses traced on
  top-route-3, the flow changes they led to, and top-eco-1.
* make-signoff: the first ``make signoff`` from an empty build folder.
* top-cts also holds the arrival table of top-route-3 and top-cts-6
  to top-cts-10 (sized gates, delayed lane pin, balance targets, cclk root).
* make-signoff also holds make-signoff-2: the lane's SIGNOFF PASS,
  the top's two remaining misses and the stage times.
* tap-fifo-read: the tap FIFO's read path across the die, and the
  placement of its read multiplexer (top-place-4 is that trial placement).
* slew: the lane's scan enable by slice and unit, and the top's nets
  across lanes.
* flat-timing: port budgets in flat timing, the lane's views
  against flat timing per pin class, and the registers behind clock gates
  in shift mode.
* hold-buffers: where the top's hold buffers sit, by path class.
* top-eco also holds the cause of top-eco-1's growth and top-eco-2.
* lane-route also holds the lane's routing time in make-signoff-2.
* ci: CI in three streams, and its trial ci-parallel-1.
* views: the hand-off views of make-signoff-3 (views-1), the top's
  Liberty without driving cell, and their read-back with its runs on bad
  input.
