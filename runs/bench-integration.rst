..
   ===========================================================================
   bench-integration.rst : first bench runs on the whole design
   ===========================================================================

#################
Bench integration
#################

The top-level bench, written from the specification, was first run on the
whole RTL with eleven runs. Six failed. Two design faults and one bench fault
were behind them.

1. Lane register reads returned the previous read's data (runs ``ahb`` and
   ``config``, for example ``LANE_DEPTH at 0x1008 read 0x00000000, expected
   0x00000008``). The lane registers its register port, so read data appears
   two cycles after the request, and the channel captured it after one. The
   channel now waits a cycle more, and the specification states the two-cycle
   read.
2. The first write after power-on was lost (``SHADOW at 0x1100 read
   0x00000402, expected 0x0000fdff``). A probe showed that the slave never
   started it: the bench issued it before the slave's own reset had ended. The
   specification now says when a domain's reset ends, and the bench waits for
   the slave and for HOST_STATUS to clear, as a master on the same reset does.
3. The same lost write, of ``TARGET0``, made lane 0's LLRs differ from the
   vectors in the calibration and slip runs.

After the fixes all eleven runs pass, in 15.8 s together:

.. code-block:: text

   test=workload          PASS   0.42 s
   test=gaps              PASS   0.44 s
   test=config            PASS   1.31 s
   test=calibration       PASS   3.65 s
   test=slip              PASS   1.90 s
   test=reset_lane        PASS   0.33 s
   test=reset_core        PASS   0.83 s
   test=reset_host        PASS   0.42 s
   test=reset_sweep       PASS   3.69 s
   test=ahb               PASS   1.26 s
   test=counters          PASS   1.55 s

Sign-off's own bench check (``--only lock,design,bench`` on the top) passed
with ``bench_llr_per_cycle=6`` and ``bench_llr_latency_cycles=150``.
