..
   ===========================================================================
   top-mutants.rst : mutant run on the RTL as Yosys reads it
   ===========================================================================

###########
top-mutants
###########

The first mutant run of the top stopped before any mutant was drawn:

.. code-block:: text

   error run: with no mutant on, run test=calibration of sova_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL

The calibration, slip, counters and three reset runs failed, each because no
alignment lock reached HOLD. The same runs pass in Verilator on the RTL from
random starts with the Liberty model of the clock gate, so the difference lay
in how Yosys reads the RTL. The lane's own mutant run, with only the lane read
by Yosys, passed (2 of 2 items, 4 survivors listed below).

Each core unit was then read by Yosys alone and simulated with the rest as
written. The delay line failed and the lock and epoch units passed. The
delay line packed taps with an indexed part-select write,
``pack[16 * tap_count[1:0] +: 16] <= tap_data``. Written as one enable per
quarter, the unit passes read by Yosys too. The flow synthesizes with the same
reader, so the trial top netlist of top-place-2 carries the fault, and every
earlier top figure stands until the top is synthesized and placed again.

The lane's survivors still need better tests:

.. code-block:: text

   survivor 1: sova_lane_map_unit.sv:66 bit 1 of a constant inverted in 'sum > 11'sd31'
   survivor 7: sova_clock_gate.sv:13 slice 0 gate enable stuck at 1
   survivor 20: sova_lane_distributor.sv:152 bit 2 of a constant inverted in 'drain[b]'
   survivor 99: sova_lane_distributor.sv:139 rst_n_2 stuck at 1 in 'drain[b] <= 3'd0'
