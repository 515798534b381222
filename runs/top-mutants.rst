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

After the fix the top's mutant run passed (2 of 3 items, the third being the
pending row, now removed), in 904 s. Its survivors, which also need better
tests, are these:

.. code-block:: text

   survivor 0: sova_lock.sv:276 threshold[1] stuck at 1 in 'match_count >= threshold'
   survivor 7: sova_hist_bank.sv:142 entry_data[44] stuck at 1 in the error increment carry
   survivor 16: sova_clock_gate.sv:13 scan_en inverted at a slice gate's SE
   survivor 28: slice register-exchange write data bit stuck at 1 (lane 2, slice 0)
   survivor 96: sova_lane_distributor.sv:148 feeding[5] stuck at 1 in 'feeding[b] && last[b]'
   survivor 107: sova_lane_config.sv:112 load_active of map 10 inverted
   survivor 108: sova_lock.sv:348 the far flag's update stuck at 0
   survivor 109: sova_core_regs.sv:239 counter read request stuck at 0

The run noted that survivors were not tried for differences that no output
uses, because the Yosys proof ran out of memory.
