..
   ===========================================================================
   ci.rst : continuous integration in three streams
   ===========================================================================

##################################
CI in three streams side by side
##################################

1 Change
========

CI ran its parts one after another and took 2,201 s on the landing of
commit 371e379. Its parts are independent but for the lane's flow, whose
placement the floorplan check and the early sign-off runs read, so ``make
ci`` now runs three streams side by side, as the table below gives.

=============  ==============================================  ============================
stream         parts, in order                                 cores
=============  ==============================================  ============================
``ci-rtl``     ``check-rtl-top``, ``check-rtl-lane``           ``CI_RTL_JOBS``, 6
``ci-tests``   ``model``, ``cases-check``, ``lane-test``,      up to 3
               ``core-test``, ``io-test``, ``scan-test``,
               ``bench``, ``reset-test``
``ci-flow``    ``flow-ci``, ``floorplan-check``, ``early``     8 flow threads, 3 for the
                                                               early runs (``CI_EARLY_JOBS``)
=============  ==============================================  ============================

The lane's RTL run follows the top's, since the top's mutant proofs alone
can fill most of the machine's 47 GB. Each part writes its log, exit code
and seconds to ``build/ci``, a part whose input failed is marked as not run,
and ``ci-verdict`` prints the end of each failed part's log, one line per
part and the count, and fails unless every part passed. The RTL runs write
to ``build/ci``, so a sign-off's results in ``build/signoff`` are kept.

2 Trial ci-parallel-1
=====================

The trial ran ``.ci/run`` with an empty HOME on a fresh clone of commit
371e379 with the new target, on 11 cores (``CI_RTL_JOBS=7``,
``CI_EARLY_JOBS=2``), before ``bench`` and ``reset-test`` joined it. It
passed in 1,024 s. A watcher outside the repository stopped the run's
largest process whenever its memory passed 29 GB, which stopped both of the
top's mutant proofs (Yosys at 26.1 and 14.0 GB), and ``mutants`` passed
without them, as its notes say. ``lock`` was not applicable in that clone,
which had no lock files beside it. The table below gives each part's time
and peak memory, the sum over its processes sampled every 2 s.

===================  =======  ================
part                 seconds  peak memory (GB)
===================  =======  ================
``check-rtl-top``    475      28.7
``check-rtl-lane``   378      14.9
``model``            0        below 0.1
``cases-check``      3        below 0.1
``lane-test``        61       0.7
``core-test``        40       0.5
``io-test``          65       0.5
``scan-test``        17       0.6
``flow-ci``          536      1.8
``floorplan-check``  14       0.3
``early``            474      1.9
===================  =======  ================

The streams took 853 s (``ci-rtl``), 186 s (``ci-tests``) and 1,024 s
(``ci-flow``). In an earlier trial with the two RTL runs side by side, both
levels' mutant proofs started within two minutes and held 14.3 and 14.4 GB
at once, so the lane's run was moved behind the top's. ``bench`` (2 min
38 s) and ``reset-test`` (3 min 2 s) were timed on their own on 3 cores and
joined the tests stream afterwards, which still ends well before the flow
stream.

3 Run ci-parallel-2
===================

``.ci/run`` with an empty HOME on a fresh clone of commit b20d86d (the
release's CI target, with ``bench`` and ``reset-test`` in the tests stream
and ``CI_RTL_JOBS`` = 6), alone on the machine, passed all 13 parts in
1,531 s:

.. code-block:: text

   ci: check-rtl-top    passed                       1117 s
   ci: check-rtl-lane   passed                        414 s
   ci: bench            passed                        173 s
   ci: reset-test       passed                        210 s
   ci: flow-ci          passed                        559 s
   ci: early            passed                        491 s
   ci: 13 passed, 0 failed

With the whole machine free, the top's mutant proof ran to its end, and
``mutants`` took 1,114 s against 472 s in ci-parallel-1, where the proofs
were stopped. The RTL stream (1,531 s) therefore sets the length of CI, and
the flow stream ended after 1,068 s. Available memory fell to 4 GB while the
top's proof held 28 GB. CI takes about 25 minutes, against the aim of 20.

ci-parallel-3
=============

``.ci/run`` on a fresh clone of commit e0f8afb with an empty HOME, from
22:36 to 22:59, beside the last 3 minutes of the top's release run. Every
part passed in 1,376 s. The interface harness printed its listed miss
(review finding T1) and passed:

.. code-block:: text

   MISS run_tb_tap_fifo_read_reset_hold, finding T1: tb_tap_fifo read_reset_hold checks 12 failures 12
   ci: check-rtl-top    passed                        958 s
   ci: check-rtl-lane   passed                        418 s
   ci: bench            passed                        143 s
   ci: reset-test       passed                        177 s
   ci: flow-ci          passed                        480 s
   ci: early            passed                        408 s
   ci: 13 passed, 0 failed

The RTL stream (1,376 s) again sets the length of CI, about 23 minutes
against the aim of 20.
