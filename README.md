<!-- ======================================================================
     README.md : paxton-sova detector implementation
     ====================================================================== -->

# paxton-sova

paxton-sova is the detector of a four-lane long-reach PAM4 receiver in ASAP7.
Each lane takes three 6-bit samples per 1.125 GHz lane clock and returns six
6-bit LLRs per cycle from a four-state soft-output Viterbi detector with
register exchange. The LLR maps are calibrated on line: tapped decisions are
aligned with the FEC's corrected decisions, counted per state and reliability
bin in twelve SRAM macros, and fitted into new maps each epoch. The lane
partition `sova_lane` is hardened once and placed four times under the top
`sova_top`.

![The routed top of make-signoff-9 and make-signoff-10 by unit: four lanes along the south edge, the cclk core with its twelve SRAM macros in the north-east](runs/img/top_ms9.png)

**The block is signed off: make-signoff-10 (commit c0d35f6) gives SIGNOFF
PASS on both levels, and every own check passes, with every target that
they measure met.** make-signoff-10 ran `make signoff` in make-signoff-9's
build folder: no input of either level's flow had changed, so the layouts
are make-signoff-9's (built from an empty folder in 5 h 23 min on the RTL
repaired after the freeze, commit 7d574cf, `runs/rtl-repair.rst`), and the
top's ECO, both sign-off runs, every own check and the views ran again on
them, in 2 h 23 min. Commit c0d35f6 changed only the project's own timing
sessions: flat timing and the views now time the registers behind clock
gates in shift mode, as sign-off does, which removed make-signoff-9's one
failing check (`runs/flat-timing.rst`). The clock trees are judged under the
SDC's 5% late derate, as the specification's targets are stated, and `cclk`
meets its caps so (insertion 339.3 ps, skew 56.5 ps). Release 1.1
(make-signoff-5) gives SIGNOFF PASS on both levels, also under the release
bars, but its `cclk` insertion of 340.1 ps, read without the derate, comes
to 357.1 ps with it (340.1 times 1.05) against 350 ps, so it misses that
target. Both levels are routed to GDS at full size, with scan chains
stitched by domain and the skew schedule applied.

## Release 1.1

Release 1.1 is commit ca1b3fd. It rests on make-signoff-5
(`make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record` at commit 6d9eed0)
and on `make release` at commits a01a063 (lane) and 2a4f526 (top), whose
design, flow and constraint files equal 6d9eed0's. The commits between them
change documents, tests, the run records and the pending list, and a style
pass (e0f8afb) changed only comments of the flow scripts, flow settings and
SDC: stripped of comment lines, those files equal 6d9eed0's. Since their
content is an input of each level's digest, the next `make signoff` builds
both levels again. The verdicts are below.

| run | sova_lane | sova_top |
|---|---|---|
| make-signoff-5, `signoff` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks |
| `make release` (release bars) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks |
| own checks | pass | pass |
| `make views` and its read-back (`views-check`) | every view read back | every view read back (92 items pass over both levels) |

The hand-off views come from `make views` on the release's build and are not
committed. Release 1.0 (commit 4197c45, make-signoff-4) went out with the
`cclk` tree open and is replaced by this release, whose only change to the
design's build is the clock ECO step of the top (`runs/top-cts.rst`,
top-cts-13).

## Targets and measured results

The table gives the specification's targets against what has been measured,
with the run that measured it (records in `runs/`): make-signoff-10, the
latest `make signoff` (on make-signoff-9's layouts), make-signoff-9, the
latest from an empty build folder, for the synthesis counts, and
make-signoff-7 for the rows that neither record gives. Routed figures come from
`signoff` runs and the project's own checks on their parasitics. The SRAM
macros have a typical view only, so the top's figures that rest on them
(timing to and from the SRAM pins, the `cclk` figures that count the SRAM
clock pins, the top's power and IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| LLRs per lane cycle | at least 6 | 6 | make-signoff-10 bench |
| LLR latency | at most 190 cycles | 150 cycles (D = 8) | make-signoff-10 bench |
| lane cells (planned about 82,000 at D = 8) | at most 164,000 in synthesis | 81,577 synthesized | make-signoff-9 |
| top cells (planned about 30,000) | at most 60,000 in synthesis | 29,077 synthesized | make-signoff-9 |
| lane utilization | 54% | 58.43% routed, fill left out | make-signoff-7 |
| top utilization | 52% | 52.65% routed | make-signoff-7, `check_floorplan` |
| outline | about 2.5:1 | top 698.544 x 284.58 um (198,792 um2, 2.45); lane 165.456 x 138.78 um | make-signoff-7 |
| lane setup / hold, all modes and corners | 0 ps or better | +22.9 / +0.6 ps | make-signoff-10 |
| top setup / hold, all modes and corners | 0 ps or better | +42.3 / +7.0 ps | make-signoff-10 |
| flat timing, both levels, per clock and mode | 0 ps or better | pass in both modes at SS and FF: worst setup `cclk` +42.3 ps at SS, worst hold +0.6 ps inside the lanes and `cclk` +7.0 ps at FF (make-signoff-9: `cclk` hold -1.5 ps in shift mode at FF, with the gated registers untimed) | make-signoff-10, `scripts/flat_timing.tcl` |
| gate-level benches, routed netlists | pass | lane 22 of 22, top 22 of 22, from random and all-ones starts | make-signoff-10 |
| lane DRC, LVS, routing, IR drop | clean, 1% drop | pass, VDD 0.29%, VSS 0.39% | make-signoff-7 |
| top DRC, LVS, routing | clean | pass | make-signoff-10 |
| top IR drop | 2% | VDD 1.28%, VSS 1.28%, lanes' power counted | make-signoff-7 |
| lclk insertion, lane | within 560 ps with the top | 397.7 ps in the routed lane, under the 5% late derate | make-signoff-10, `check_clock_tree` |
| lclkN insertion, top pin to registers | at most 560 ps | 488.1 to 522.1 ps, under the 5% late derate | make-signoff-10, `check_clock_tree` at SS |
| lclk skew, offsets excluded | at most 100 ps | lane 75.3 ps; top with lane 75.3 ps for each lclkN, derated | make-signoff-10 |
| cclk insertion / skew | 350 / 80 ps, under the 5% late derate | 339.3 / 56.5 ps under the derate, after the clock ECO step (release 1.1: 340.1 ps without the derate, 357.1 ps with it) | make-signoff-10, `check_clock_tree` at SS |
| ACS offsets, -20 / +20 ps | within 20 ps | -29.5 / +26.8 ps | make-signoff-10 |
| histogram read offset, -30 ps | within 20 ps | -29.5 ps | make-signoff-10 |
| hold-buffer share | under 8% of cell area | lane 3.38%, top 7.18% | make-signoff-10, `check_cells` |
| SLVT share | at most 32% | lane 15.21%, top 16.43% | make-signoff-10 |
| mutants | 26 of 30 and 14 of 20 | lane 28/30 and 19/20, top 28/30 and 19/20 | make-signoff-7 |
| coverage | 90% of lines and branches | lane 100% / 100%, top 98.9% / 97.9% | make-signoff-7 |
| four-state reset simulation | no control output unknown | pass on RTL and on the routed top with the routed lanes | make-signoff-10 (`tests/reset`) |
| scan flush | every chain, routed netlists | lane pass (4 chains, 8,150 edges); top pass with the routed lanes (21 chains, 8,284 edges) | make-signoff-10 (`tests/scan`) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (make-signoff-10); 28 under the release bars, on make-signoff-10's build and on release 1.1 | make-signoff-10 and `make release` on its build; `make release` on make-signoff-5 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (make-signoff-10); 30 under the release bars, on make-signoff-10's build and on release 1.1 | make-signoff-10 and `make release` on its build; `make release` on make-signoff-5 |

## Open items

- The integration guide (`doc/integration.rst`) gives release 1.1's
  figures (make-signoff-5): views, clock latencies, pins, power, IR drop and
  wire by layer have not been measured again on make-signoff-10, and no
  release has been cut from make-signoff-10's build, although `make
  release` passes on it (lane 28 checks, top 30, `runs/make-signoff.rst`). The guide says so, and
  names make-signoff-10's `cclk` figures and the two RTL repairs.
- The top's hold-buffer share, over 8% in make-signoff-8, is 7.18% in
  make-signoff-9 with the hold margin before routing at the ECO's 8 ps
  (`runs/hold-buffers.rst`).
- Time: make-signoff-9 took 5 h 23 min on a new machine, its lane's
  repaired RTL routed in 1 h 32 min and CI beside its first 29 minutes;
  make-signoff-8 took 4 h 36 min from an empty build folder, against
  the goal of about 4.5 h, after make-signoff-6 (6 h 32 min) and
  make-signoff-7 (6 h 04 min). What changed (`runs/make-signoff.rst`): the
  lane routed under layer adjustments that take a fifth of its M2 and M3
  demand onto M5 and M6 (make-signoff-7), the top's unrepaired final report
  left out, the own checks and views run inside the top's sign-off, and the
  top routed under its own adjustments on 12 threads (make-signoff-8: its
  two detailed routes 31 and 27 minutes against 40 and 42). The machine ran
  the lane's identical detailed route 15% faster in make-signoff-8 than in
  make-signoff-7, so part of the gain is the machine's. What limits it now:
  the lane's detailed route (1 h 18 min), the top's two detailed routes
  (an ECO that routes only the touched nets does not converge on this
  router, `runs/top-eco.rst`), and the top's sign-off (54 minutes).
- The kernel's OOM killer ends the two Yosys processes of the top's mutant
  proofs (17 to 29 GB each) in every top sign-off run on this 47 GB machine,
  make-signoff-7, make-signoff-8 and make-signoff-10 included (21.2 and
  27.3 GB; 17.7 and 26.1 GB; 16.3 and 27.9 GiB resident in the kernel's log). These are sign-off's own
  processes at `-j 6`, beside its other checks; fewer cores would stretch
  its drc, the longest step of `make signoff`.
  Sign-off then leaves those mutants survivors, and `mutants` passes with
  them.
- The tap FIFO's `rd_data` is enabled without its read reset (review finding
  T1, no functional effect). `tests/io` runs it as a listed miss
  (`tb_tap_fifo +read_reset_hold`, all 12 rounds fail); the fix is an RTL
  change after freeze.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` wrappers (clock gate, synchronizers, SRAMs) |
| `tb/` | top-level self-checking testbench and SRAM models |
| `model/` | Python reference model and vector generator |
| `tests/` | `cases/` (generated vectors), unit harnesses `lane/`, `core/`, `io/`, bench runner |
| `constraints/` | SDC by level, with `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | project checks that sign-off does not make |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, GNU make and Python 3. The ASAP7 platform of
OpenROAD-flow-scripts supplies cells and the `fakeram_256x64` and
`fakeregfile_128x64` views.

## Test command

    make ci

It runs the model self-test, checks the committed vectors against the
generator, runs the lane, core and interface harnesses (the interface
harness carries one listed miss, review finding T1, which prints MISS and
fails the part only if it passes), runs
`signoff run --only lock,design,bench,mutants,coverage` on both levels, takes
the lane through global placement and judges it (`flow-ci`), checks the
floorplan and scan chains, runs the scan flush on the committed cases (with
faulty chains and `scan_en` protocol breaches that must fail), and runs
`signoff run --early` on the placed lane
and the synthesized top.

The parts run in three streams side by side (the RTL checks, the harnesses
and benches, the lane's flow), each writing its log, exit code and time to
`build/ci`, and the target fails unless every part passed
(`runs/ci.rst`). Run ci-parallel-3 (`.ci/run`, empty HOME, fresh clone of
commit e0f8afb) passed its 13 parts in 1,376 s, set by the RTL checks. `make bench` runs the top-level testbench, each reset alone
and all together in traffic among its runs, and `make reset-test` repeats
the reset runs from random flop and SRAM contents under six seeds.

`make signoff` builds both levels to GDS, runs `signoff` on each in both
modes at every corner, and then the project's own checks (`own-checks-lane`
and `own-checks-top`: floorplan and chains, clock trees, SLVT and
hold-buffer shares, flat timing, the four-state reset simulation and the
scan flush with its `scan_en` protocol). The lane is built first, to its
routed views and clock figures (placement and tree on 8 threads, routing
alone on 15). The top is built on those views: its placement, tree and
global route (3 threads) run beside the lane's sign-off run, then its
routing (12 threads) beside the lane's own checks, then its ECO
(`top-eco`). The ECO extracts the routed top, balances `cclk` on that
extraction by swapping the threshold voltage of clock cells
(`flow/scripts/clock_eco.tcl`), repairs slew, setup and hold, routes
again, and writes the final database, DEF and netlist
(`flow/scripts/finish_eco.tcl`) and the GDS. After that the top's sign-off
runs, and once it has reported the checks that need most memory
(parasitics, gatesim, equiv, rtl and mutants, about 35 minutes in), the
top's own checks (four parts at a time) and the views run beside its drc
(`scripts/await_checks.sh`), so that no two jobs of 19 to 30 GB share the
machine's 47. Each part's exit code
goes to `build/signoff/*.status`, and `signoff-verdict` fails unless every
one is 0. It starts from an empty build folder, or goes on in one that an
interrupted run left: each level's folder carries a digest of its inputs
(`flow/scripts/flow_stamp.sh`), and is kept while the digest holds and
emptied when it changes, whatever the files' dates. It takes hours and runs
outside CI. `SIGNOFF_RECORD=--record` writes the figures to
`runs/signoff.csv`. The lane's slew ECO (`lane-eco`) is not part of it.

`make views` writes the hand-off views of both levels from their final
databases into `build/views` (GDS, LEF, Liberty at SS, TT and FF, the
routed netlist with and without supply pins, sign-off's SPEF at each corner,
and each mode's SDC), and `make views-check` reads them back; `make
signoff` runs both beside the top's own checks. `make release` runs
`signoff run --release` on both levels on the build of `make signoff`, whose `--record` run must
come first (`runs/make-signoff.rst`, make-signoff-5).

## RTL freeze

The RTL was frozen at commit c9c5a29. After it, an RTL change needs a reason
from a report, a review finding or a failing test, recorded with the change.
Commit 7d574cf changed `sova_lane_config` and `sova_lock` for two harness
tests that fail on the frozen RTL (`runs/rtl-repair.rst`). No ECO script or
patch belongs to that change: both levels are built again from the RTL.
