..
   ===========================================================================
   rtl-repair.rst : two RTL faults repaired after the freeze
   ===========================================================================

###########
rtl-repair
###########

Two faults of the RTL frozen at commit c9c5a29 lost or misused map data.
Each was reproduced by a new harness test, which fails on the frozen RTL and
passes on the repaired RTL (commit 7d574cf, harness runs below). Both levels
were then built again from an empty build folder (make-signoff-9, run record
make-signoff).

Swap request after the lane's copy
==================================

``sova_lane_config`` loads the active set when the block's first row enters
the map units, three cycles before its first LLRs leave, and clears
SWAP_PENDING and counts the swap in that output cycle. The status bit doubled
as the request flag, so a request in the three cycles after the copy set it
only to be cleared with the earlier copy, and a request in the output cycle
itself was dropped by the if/else. The shadow write made before such a request
never reached the active set.

Fix: a flag of its own (``waiting``) holds a request until the next copy, and
SWAP_PENDING falls in a copy's output cycle only when no request waits.

The lane harness runs ``swap_after_copy`` at D = 12: a swap request in cycle
232, whose copy is made for block start 244, a write of SHADOW_8 (0x0313)
``lead`` cycles before 244, and a second request one cycle after the write,
with reads of LANE_STATUS and ACTIVE_8 and every tapped LLR checked against
the map set expected for its block.

.. code-block:: text

   frozen RTL (RTL_ROOT=<copy of c9c5a29's rtl>), 16 passed, 3 failed
   FAIL swap_after_copy, write in cycle 240, requests in cycles 232 and 241, block start 244: 30 reads, 6 taps through the written map, 30 mismatches
   FAIL swap_after_copy, write in cycle 241, requests in cycles 232 and 242, block start 244: 30 reads, 7 taps through the written map, 31 mismatches
   FAIL swap_after_copy, write in cycle 242, requests in cycles 232 and 243, block start 244: 30 reads, 3 taps through the written map, 27 mismatches
   PASS swap_after_copy, write in cycle 243, requests in cycles 232 and 244, block start 244: 30 reads, 6 taps through the written map, 0 mismatches
   PASS swap_after_copy, write in cycle 239, requests in cycles 232 and 240, block start 244: 30 reads, 11 taps through the written map, 0 mismatches

   repaired RTL, 19 passed, 0 failed
   PASS swap_after_copy, write in cycle 240 ... 243 and 239: 0 mismatches each

On the frozen RTL SWAP_PENDING fell at 244, the count stayed at 1, and ACTIVE_8
and the LLRs never took 0x0313. A second request in the output cycle of the
copy (write in cycle 243) was served at the next block start on both, so the
frozen RTL lost requests made one to three cycles before a block start. The
write in cycle 239 is the control: its request lies four cycles ahead and is
served by the copy at 244 on both. The other 14 scenarios gave the same lines
on both RTLs.

Lane reset across an epoch boundary
===================================

In ``sova_lock`` the branch taken while the lane is in reset kept
``retired_valid`` unless the validation period was open, and did not look at
the epoch boundary. A boundary that passed inside the reset left the previous
epoch's validity in ``retired_valid``, and since ``last_half`` follows
``half`` in reset, no new-epoch word came afterwards to copy the invalid
epoch's flag into it. The fit then fitted the lane from the epoch that held
the reset.

Fix: the reset branch also clears ``retired_valid`` on a boundary. The other
epoch state of the lock (``epoch_valid``, ``validation_open`` and
``validation_windows``) is already cleared in that branch.

The core harness runs ``lane_reset`` at EPOCH_WORDS 8,000, W 128, Th 100,
Tk 64, N 3, FIT_MIN_LANE 1 and FIT_MIN_BIN 2, with words flowing through the
reset and one fit done before it. Lane 1's reset falls 2, 4, 15, 27 or 60
words before the epoch's last word and rises 64 words later, inside the
validation period (``lane_reset_cross_N``), falls and rises before the
boundary (``lane_reset_inside``, a control), or holds through a whole epoch
(``lane_reset_whole``).

.. code-block:: text

   frozen RTL, 14 passed, 6 failed
   FAIL  lane_reset_cross_2 / _4 / _15 / _27 / _60, each with:
   ERROR fit 1 FIT_STATUS1 result: 0000000000000001, expected 0000000000000002
   ERROR fit 1 lane 1 writes: 0000000000000021, expected 0000000000000000
   pass  lane_reset_inside  PASS lane_reset: 29 checks
   FAIL  lane_reset_whole
   ERROR fit 1 FIT_STATUS1 result: 0000000000000004, expected 0000000000000002
   ERROR fit 2 FIT_STATUS1 result: 0000000000000003, expected 0000000000000002

   repaired RTL, 20 passed, 0 failed (39.5 s)
   fit 1: results 1 2 1 1, lane 1 writes 0

The harness's mutant 17 puts the frozen reset branch back and is killed by
``lane_reset_cross_15``.

Not run
=======

The lane harness checks registers and LLRs at the lane's pins, and the core
harness FIT_STATUS and the configuration channel's writes at the core's
ports; neither checks the lane's maps after a skipped fit. The top-level testbench has no run of either
case, and whether the first fault can be reached through ``sova_top``'s
configuration channel was not measured.
