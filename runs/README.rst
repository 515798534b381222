..
   ===========================================================================
   README.rst : table of implementation runs
   ===========================================================================

####
Runs
####

Each run below was made in this repository's flow with 8 threads. Slack is
the worst setup slack at the slow corner (SS, 5% OCV, uncertainty applied) with
ideal clocks, as the flow reports it after the stage reached. No run has a
clock tree or routing yet, so hold, overflow and DRC are not measured (n/m).
Figures that rest on the SRAMs' typical-only views are estimates.

==================  ======  ============  =========  ========  ======  =========  =====  ==============
run                 level   stage         WNS (ps)   TNS (ps)  hold    overflow   DRC    cell area um2
==================  ======  ============  =========  ========  ======  =========  =====  ==============
lane-synth-d10      lane    synthesis     n/m        n/m       n/m     n/m        n/m    87,299 cells
lane-place-1        lane    detailed pl.  +28.5      0         n/m     n/m        n/m    11,952
top-place-1         top     global pl.    -208       -200,000  n/m     n/m        n/m    n/m
top-place-2         top     detailed pl.  +19.1      0         n/m     n/m        n/m    4,175 + macros
top-place-3         top     detailed pl.  -12.9      -58.3     n/m     n/m        n/m    4,175 + macros
==================  ======  ============  =========  ========  ======  =========  =====  ==============

The records of the runs that decided something follow.

* ``lane-first-synthesis.rst``: cell counts at each depth, and the choice of D.
* ``lane-place-1.rst``: the lane's trial floorplan and placement.
* ``top-place.rst``: the top's trial placement, a failed first run and its fix.
* ``bench-integration.rst``: the first bench runs on the whole design and the
  design faults they found.
* ``top-mutants.rst``: the mutant run that failed before any mutant was drawn,
  the fix, and the passing run after it.
