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

![The routed top of make-signoff-4 by unit: four lanes along the south edge, the cclk core with its twelve SRAM macros in the north-east](runs/img/top_ms4.png)

**Release 1.0 rests on make-signoff-4. Both levels give SIGNOFF PASS, also
under the release bars; one own check misses, so the block is not signed
off as a whole.** Both levels are routed to GDS at full size, with scan
chains stitched by domain and the skew schedule applied. In make-signoff-4
(commit d3b22e0) the lane gives SIGNOFF PASS with 27 checks and the top with
29, among them setup and hold at every corner in both modes, data and clock
slew, IR drop, DRC, LVS, the gate-level benches, equivalence and `levels`.
`make release` then gave SIGNOFF PASS under the release bars on both levels
(lane 28 checks, top 30), with the record compared. Every own check passes
but the `cclk` tree: insertion 361.6 ps against 350 ps and
skew 87.1 ps against 80 ps, where three attempts have not closed it
(`signoff/pending`). The run kept the lane of make-signoff-2 by its digest,
so it did not start from an empty build folder. The RTL is frozen at commit
c9c5a29.

## Release 1.0

Release 1.0 is commit 4197c45. It rests on
make-signoff-4 (`make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record` at
commit d3b22e0) and on `make release` at commits 5a70c74 (lane) and 9811a87
(top), whose design, flow and constraint files equal d3b22e0's; the commits between
them change documents, tests, the Makefile and the run records. The
verdicts are below.

| run | sova_lane | sova_top |
|---|---|---|
| make-signoff-4, `signoff` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks |
| `make release` (release bars) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks |
| own checks | pass | every check passes but the `cclk` tree |
| `make views` and its read-back (`views-check`) | every view read back | every view read back (92 items pass over both levels) |

The block is not signed off: the `cclk` tree misses its insertion and skew
limits (open item below). The hand-off views come from `make views` on the
release's build and are not committed. CI of the release's content (run
ci-parallel-2) passed in 1,531 s.

## Targets and measured results

The table gives the specification's targets against what has been measured,
with the run that measured it (records in `runs/`). Routed figures come from
`signoff` runs and the project's own checks on their parasitics. The SRAM
macros have a typical view only, so the top's figures that rest on them
(timing to and from the SRAM pins, the `cclk` figures that count the SRAM
clock pins, the top's power and IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| LLRs per lane cycle | at least 6 | 6 | make-signoff-4 bench |
| LLR latency | at most 190 cycles | 150 cycles (D = 8) | make-signoff-4 bench |
| lane cells (planned about 82,000 at D = 8) | at most 164,000 in synthesis | 81,657 synthesized, 75,800 logic cells | make-signoff-4 |
| top cells (planned about 30,000) | at most 60,000 in synthesis | 29,136 synthesized, 38,207 placed | make-signoff-4 |
| lane utilization | 54% | 58.43% routed, fill left out | make-signoff-4 |
| top utilization | 52% | 52.64% routed | make-signoff-4, `check_floorplan` |
| outline | about 2.5:1 | top 698.544 x 284.58 um (198,792 um2, 2.45); lane 165.456 x 138.78 um | make-signoff-4 |
| lane setup / hold, all modes and corners | 0 ps or better | +23.1 / +1.1 ps | make-signoff-4 |
| top setup / hold, all modes and corners | 0 ps or better | +11.5 / +6.3 ps | make-signoff-4 |
| flat timing, both levels, per clock and mode | 0 ps or better | every clock passes in both modes at SS and FF (worst setup cclk +11.5 ps, worst hold +1.1 ps inside the lanes at FF) | make-signoff-4, `scripts/flat_timing.tcl` |
| gate-level benches, routed netlists | pass | lane 22 of 22, top 22 of 22, from random and all-ones starts | make-signoff-4 |
| lane DRC, LVS, routing, IR drop | clean, 1% drop | pass, VDD 0.29%, VSS 0.40% | make-signoff-4 |
| top DRC, LVS, routing | clean | pass | make-signoff-4 |
| top IR drop | 2% | VDD 1.29%, VSS 1.29%, lanes' power counted | make-signoff-4 |
| lclk insertion, lane | within 560 ps with the top | 373.5 ps in the routed lane | make-signoff-4, `check_clock_tree` |
| lclkN insertion, top pin to registers | at most 560 ps | 481.9 to 517.4 ps | make-signoff-4, `check_clock_tree` at SS |
| lclk skew, offsets excluded | at most 100 ps | lane 80.8 ps; top with lane 80.8 ps for each lclkN | make-signoff-4 |
| cclk insertion / skew | 350 / 80 ps | 361.6 / 87.1 ps (open; best of three attempts 344.7 / 82.0 ps in make-signoff-2) | make-signoff-4 |
| ACS offsets, -20 / +20 ps | within 20 ps | -27.6 / +25.9 ps | make-signoff-4 |
| histogram read offset, -30 ps | within 20 ps | -24.3 ps | make-signoff-4 |
| hold-buffer share | under 8% of cell area | lane 3.37%, top 7.23% | make-signoff-4, `check_cells` |
| SLVT share | at most 32% | lane 16.28%, top 16.63% | make-signoff-4 |
| mutants | 26 of 30 and 14 of 20 | lane 28/30 and 19/20, top 28/30 and 19/20 | make-signoff-4 |
| coverage | 90% of lines and branches | lane 100% / 100%, top 98.9% / 97.9% | make-signoff-4 |
| four-state reset simulation | no control output unknown | pass on RTL and on the routed top with the routed lanes | make-signoff-4 (`tests/reset`) |
| scan flush | every chain, routed netlists | lane pass (4 chains, 8,150 edges); top pass with the routed lanes (21 chains, 8,284 edges); `scan_en` protocol pass at both levels | make-signoff-4 (`tests/scan`) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 under the release bars | make-signoff-4, `make release` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 under the release bars | make-signoff-4, `make release` |

## Open items

- `cclk` insertion 361.6 ps and skew 87.1 ps against 350 and 80 ps after
  routing in make-signoff-4, the third attempt; the best of the three is
  make-signoff-2's 344.7 and 82.0 ps. The tree step works on placement
  estimates, and once routed both ends of the spread move by more than its
  margins: gated subtrees at the late end, one balanced leaf at the early
  end. The next step is a clock ECO on the routed top's extraction
  (`runs/top-cts.rst`).
- `make signoff` did not start from an empty build folder: make-signoff-4
  kept make-signoff-2's lane by its digest. From an empty folder its stages
  add up to about 6 h, against a goal of 4.5 h; the lane's detailed route
  (95 min) is the largest single stage (`runs/make-signoff.rst`).
- The tap FIFO's `rd_data` is enabled without its read reset (review finding
  T1, no functional effect); an RTL change after freeze.
- Style findings in the flow scripts, the SDC and the RTL comments wait for
  the next change of those files, since their content is an input of the
  signed-off build.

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
generator, runs the lane, core and interface harnesses, runs
`signoff run --only lock,design,bench,mutants,coverage` on both levels, takes
the lane through global placement and judges it (`flow-ci`), checks the
floorplan and scan chains, runs the scan flush on the committed cases (with
faulty chains and `scan_en` protocol breaches that must fail), and runs
`signoff run --early` on the placed lane
and the synthesized top.

The parts run in three streams side by side (the RTL checks, the harnesses
and benches, the lane's flow), each writing its log, exit code and time to
`build/ci`, and the target fails unless every part passed
(`runs/ci.rst`). Run ci-parallel-2 (`.ci/run`, empty HOME, fresh clone of
commit b20d86d) passed its 13 parts in 1,531 s, set by the top's RTL checks. `make bench` runs the top-level testbench, each reset alone
and all together in traffic among its runs, and `make reset-test` repeats
the reset runs from random flop and SRAM contents under six seeds.

`make signoff` builds both levels to GDS, runs `signoff` on each in both
modes at every corner, and then the project's own checks (`own-checks-lane`
and `own-checks-top`: floorplan and chains, clock trees, SLVT and
hold-buffer shares, flat timing, the four-state reset simulation and the
scan flush with its `scan_en` protocol). The lane is built first, to its
routed views and clock figures (placement and tree on 8 threads, routing on
12). The top is built on those views: its placement, tree and global route
(3 threads) run beside the lane's sign-off run, then its routing and its ECO
(`top-eco`, 12 threads) run, the ECO beside the lane's own checks. After
that one large job runs at a time, since each takes 19 to 30 GB of the
machine's 47: the top's sign-off, then its own checks. Each part's exit code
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
signoff` runs both at its end. `make release` runs `signoff run --release`
on both levels on the build of `make signoff`, whose `--record` run must
come first (`runs/make-signoff.rst`, make-signoff-4).

## RTL freeze

The RTL is frozen at commit c9c5a29. After it, an RTL change needs a reason
from a report, a review finding or a failing test, recorded with the change.
