..
   ===========================================================================
   views.rst : hand-off views of make-signoff-3 and their read-back
   ===========================================================================

#####
views
#####

Run views-1 built the hand-off views of both levels with ``make views`` from
the final databases of make-signoff-3 (the lane's routed base variant, the
top's ECO variant) and from that run's sign-off extraction, and read them back
with ``make views-check``. The build folder of make-signoff-3 was only read.
Each target ran alone on 3 threads:

.. code-block:: text

   make views BUILD=ms3-build FLOW_BUILD=ms3-build/flow VIEWS_OUT=views
   make views-check BUILD=ms3-build FLOW_BUILD=ms3-build/flow VIEWS_OUT=views

No flow stage ran (``make -n views`` lists only copies and the sessions of
``scripts/write_views.tcl``). The table below gives each target's wall time
and the peak resident memory of its largest process.

================  =========  ===========
target            time       peak memory
================  =========  ===========
``views``         6 min 30   3.4 GB
``views-check``   2 min 2    1.2 GB
================  =========  ===========

Of ``make views``, the four SDC sessions took 5 min 17 s, since each times
the level at SS, TT and FF to place the port budgets. Each of the top's
three Liberty sessions took about 20 s and the netlists a few seconds.

Views
=====

The views of views-1 and their sizes in bytes are listed below.

=================  ==================================  ==================================
view               ``sova_lane``                       ``sova_top``
=================  ==================================  ==================================
GDS                124,555,458                         216,750,616
LEF                28,209                              72,169
Liberty SS/TT/FF   119,475 / 119,355 / 119,149         343,144 / 342,854 / 342,282
netlist            18,400,498                          7,790,369
netlist, supplies  21,096,160                          8,939,891
SPEF, each corner  136,914,854                         63,950,434
SDC func / shift   70,245 / 71,527                     188,343 / 183,835
=================  ==================================  ==================================

Both netlists equal sign-off's own netlists of the same databases byte for
byte. The three SPEF files of each level are identical, since ASAP7 has one
extraction rule set.

The top's Liberty
=================

The top's SDC sets a driving cell on every input, clocks included, and
``write_timing_model`` folds it into the arcs. A later ``set_drive`` or
``set_input_transition`` leaves a driving cell in place (tried on a
two-cell netlist), and OpenSTA cannot unset one, so the script makes
``set_driving_cell`` a no-op while the SDC is read. The table below gives
the change the driving cell made, as the spread over each clock's pins of
the top's SS view written both ways (diagnosis run beside views-1,
clock-to-output at the smallest load).

=========  ====================  ==================  ==================
clock      clock-to-output (ps)  setup (ps)          hold (ps)
=========  ====================  ==================  ==================
``lclk0``  +24.2 to +25.7        -18.0 to -17.0      +18.1 to +19.1
``lclk1``  +17.1 to +17.6        -10.5 to -9.4       +11.1 to +11.8
``hclk``   +17.0                 -10.1 to +6.2       -5.4 to +11.0
=========  ====================  ==================  ==================

With the driving cell the view reads ``llr0_data[0]`` 655.4 ps after
``lclk0`` instead of 631.2 ps, so the next level would see hold that is not
there. Written with and without the SDC's derates, the SS view came out
identical, so the views carry no derate.

Read-back
=========

``make views-check`` passed 92 items and failed none. The worst slack of
the read-back equals what sign-off reported for make-signoff-3 (top setup
+10.8 ps at SS, hold +9.2 ps at FF, lane +23.1 and +1.1 ps). Some of its
lines:

.. code-block:: text

   PASS  sova_lane FF func              sdc        sova_lane_func.sdc: 1 clocks, check_setup clean, worst setup 402.2 ps, hold 1.1 ps
   PASS  sova_lane TT supply            netlist    sova_lane.pg.v: 89854 cells, every one resolved, 0 supply connections left out on cells whose Liberty has no supply pins
   PASS  sova_top SS func               netlist    sova_top.v: 38316 cells, every one resolved
   PASS  sova_top SS func               view       sova_top_SS.lib: 414 pins against 414 ports (0 extra, 0 missing), 564 arc sets
   PASS  sova_top SS func               spef       sova_top_SS.spef: every loaded net annotated
   PASS  sova_top SS func               sdc        sova_top_func.sdc: 6 clocks, check_setup clean, worst setup 10.8 ps, hold 26.5 ps
   PASS  sova_top FF func               sdc        sova_top_func.sdc: 6 clocks, check_setup clean, worst setup 267.5 ps, hold 9.2 ps
   PASS  sova_top FF shift              sdc        sova_top_shift.sdc: 6 clocks, check_setup clean, worst setup 7280.0 ps, hold 7.2 ps
   PASS  sova_top TT supply             netlist    sova_top.pg.v: 38316 cells, every one resolved, 24 supply connections left out on cells whose Liberty has no supply pins
   PASS  sova_top                       gds        sova_top.gds: top cell sova_top, 698.544 x 284.580 um, 245 cells below, empty: fakeram_256x64 fakeregfile_128x64
   PASS  sova_top                       lef        sova_top.lef: MACRO sova_top, 698.544 x 284.58 um, 416 pins against 414 ports (0 extra, 0 missing), supplies VDD VSS
   views_check: 92 pass, 0 fail

The first read-back failed 8 items, which led to two changes of the check.
In ``shift`` the case analysis on ``scan_en`` leaves the functional
endpoints untimed (26,856 in the lane, 5,618 at the top), so unconstrained
endpoints are judged in ``func`` only. The SRAMs' Liberty views have no
supply pins, so the timer leaves their 24 supply connections out when it
links the netlist with supplies. Exactly that count is now expected, and
any other warning still fails.

Failing on bad input
====================

The check was run on copies of the views, each with one fault:

.. code-block:: text

   : > bad-empty/sova_top/sova_top_TT.spef
   sed '129076,129077d' views/sova_lane/sova_lane.v > bad-cell/sova_lane/sova_lane.v
   sed '0,/BUFx2_ASAP7_75t_R /s//BUFx2_ASAP7_75t_Q /' views/sova_top/sova_top.v > bad-type/sova_top/sova_top.v
   make views-check BUILD=ms3-build FLOW_BUILD=ms3-build/flow VIEWS_OUT=bad-empty

With the SPEF emptied, 89 pass and 3 fail, and make exits 2:

.. code-block:: text

   FAIL  sova_top                       file       sova_top_TT.spef is missing or empty
   FAIL  sova_top TT func               spef       sova_top_TT.spef: Error: 1670 .../sova_top_TT.spef line 1, syntax error
   FAIL  sova_top TT shift              spef       sova_top_TT.spef: Error: 1670 .../sova_top_TT.spef line 1, syntax error

With the lane's netlist missing the buffer ``hold11595``, 83 pass and 9 fail,
every SPEF at every corner and ``func`` at every corner:

.. code-block:: text

   FAIL  sova_lane SS func              spef       sova_lane_SS.spef: Warning 1648: .../sova_lane_SS.spef line 428174, instance g_slice\[0\].u_slice/hold11595:A not found.
   FAIL  sova_lane SS func              sdc        sova_lane_func.sdc: check_setup: Warning: There is 1 unconstrained endpoint.

With one cell of the top's netlist renamed to a cell that no library holds,
each of the top's six sessions fails at the link:

.. code-block:: text

   FAIL  sova_top SS func               netlist    sova_top.v: Warning 199: .../sova_top.v line 43161, module BUFx2_ASAP7_75t_Q not found for instance hold11326.

Without ``sta`` on the path, each of the 14 sessions fails with
``exit 127 without a verdict``.

make-signoff-5
==============

``make signoff`` wrote and read back the views at its end in make-signoff-5
(20:28 to 20:36), the release's build. The read-back passed 92 items and
failed none, and its worst slacks equal sign-off's for that run (top setup
+11.6 ps at SS, hold +8.1 ps at FF):

.. code-block:: text

   PASS  sova_top SS func               sdc        sova_top_func.sdc: 6 clocks, check_setup clean, worst setup 11.6 ps, hold 15.4 ps
   PASS  sova_top FF func               sdc        sova_top_func.sdc: 6 clocks, check_setup clean, worst setup 251.8 ps, hold 8.1 ps
   PASS  sova_top FF shift              sdc        sova_top_shift.sdc: 6 clocks, check_setup clean, worst setup 7277.9 ps, hold 8.1 ps
   PASS  sova_top                       gds        sova_top.gds: top cell sova_top, 698.544 x 284.580 um, 248 cells below, empty: fakeram_256x64 fakeregfile_128x64
   views_check: 92 pass, 0 fail

Not checked
===========

The LEF is checked for its macro, size and supply pins and against the
netlist by pin name, not for its geometry. The netlist with supplies was not compared with the GDS by
LVS here (sign-off's LVS passed on the same database). The SRAM cells of the
top's GDS are empty, since the kit has no layout for them, and the top's
Liberty arcs through the SRAMs rest on their typical views, so they are
estimates. Each SDC file names for every port budget the register nearest
the mean clock arrival at SS, TT and FF together, where sign-off picks one
register per corner. The written SDC files keep none of the comments of the
committed ones.
