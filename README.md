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

![The routed top of make-signoff-3 by unit: four lanes along the south edge, the cclk core with its twelve SRAM macros in the north-east](runs/img/top_ms3.png)

**Status: both levels give SIGNOFF PASS; one own check misses.** Both
levels are routed to GDS at full size, with scan chains stitched by domain
and the skew schedule applied. In the third `make signoff` (make-signoff-3,
commit 88888e9) the lane gives SIGNOFF PASS with 27 checks and the top with
29, among them setup (+10.8 ps) and hold (+9.2 ps) at every corner in both
modes, data and clock slew, IR drop, DRC, LVS, the gate-level benches,
equivalence and `levels`. Of the project's own checks every one passes but
the `cclk` tree (skew 101.4 ps against 80, insertion 362.4 ps against 350),
which stays open in `signoff/pending`. The run kept the lane of
make-signoff-2 by its digest, so it did not start from an empty folder. The
RTL is frozen at commit c9c5a29.

## Targets and measured results

The table gives the specification's targets against what has been measured,
with the run that measured it (records in `runs/`). Routed figures come from
`signoff` runs and the project's own checks on their parasitics; tree-stage
figures use placement parasitics. The SRAM macros have a typical view only,
so the top's figures that rest on them (timing to and from the SRAM pins,
the `cclk` figures that count the SRAM clock pins, the top's power and IR
drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| LLRs per lane cycle | at least 6 | 6 | lane-signoff-2, top-signoff-3 bench |
| LLR latency | at most 190 cycles | 150 cycles (D = 8) | lane-signoff-2, top-signoff-3 bench |
| lane cells (planned about 82,000 at D = 8) | at most 164,000 in synthesis | 81,657 synthesized, 75,800 logic cells | lane-signoff-2 |
| top cells (planned about 30,000) | at most 60,000 in synthesis | 29,756 placed | top-place-2 |
| lane utilization | 54% | 58.49% routed, fill left out | lane-route |
| top utilization | 52% | 52.65% routed | top-route-3, `check_floorplan` |
| outline | about 2.5:1 | top 698.544 x 284.58 um (198,792 um2, 2.45); lane 165.456 x 138.78 um | top-signoff-1, lane-signoff-2 |
| lane setup / hold, all modes and corners | 0 ps or better | +23.1 / +1.1 ps | make-signoff-3 |
| top setup / hold, all modes and corners | 0 ps or better | +10.8 / +9.2 ps (setup at an SRAM address pin, an estimate) | make-signoff-3 |
| flat timing, both levels, per clock and mode | 0 ps or better | every clock passes in both modes at SS and FF (worst setup cclk +10.8 ps, worst hold +1.1 ps inside the lanes at FF) | make-signoff-3, `scripts/flat_timing.tcl` |
| top gate-level benches, routed netlist | pass | 22 of 22 | make-signoff-3 |
| lane DRC, LVS, routing, IR drop | clean, 1% drop | pass, VDD 0.29%, VSS 0.40% | make-signoff-3 |
| top DRC, LVS, routing | clean | pass | make-signoff-3 |
| top IR drop | 2% | VDD 1.29%, VSS 1.29%, lanes' power counted | make-signoff-3 |
| lclk insertion, lane | within 560 ps with the top | 373.5 ps in the routed lane | make-signoff-3, `check_clock_tree` |
| lclkN insertion, top pin to registers | at most 560 ps | 481.9 to 517.4 ps | make-signoff-3, `check_clock_tree` at SS |
| lclk skew, offsets excluded | at most 100 ps | lane 80.8 ps; top with lane 80.8 ps for each lclkN | make-signoff-3 |
| cclk insertion / skew | 350 / 80 ps | 362.4 / 101.4 ps (open; best so far 344.7 / 82.0 ps in make-signoff-2) | make-signoff-3 |
| ACS offsets, -20 / +20 ps | within 20 ps | -27.6 / +25.9 ps | make-signoff-3 |
| histogram read offset, -30 ps | within 20 ps | -17.0 ps | make-signoff-3 |
| hold-buffer share | under 8% of cell area | lane 3.37%, top 7.36% | make-signoff-3, `check_cells` |
| SLVT share | at most 32% | lane 16.28%, top 16.55% | make-signoff-3 |
| mutants | 26 of 30 and 14 of 20 | lane 28/30 and 19/20, top 28/30 and 19/20 | make-signoff-3 |
| coverage | 90% of lines and branches | lane 100% / 100%, top 98.9% / 97.9% | make-signoff-3 |
| four-state reset simulation | no control output unknown | pass on RTL and the routed top | make-signoff-3 (`tests/reset`) |
| scan flush | every chain, routed netlists | lane pass (4 chains, 8,150 edges); top pass with the routed lanes (21 chains, 8,284 edges); `scan_en` protocol pass at both levels | make-signoff-3 (`tests/scan`) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | make-signoff-3 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | make-signoff-3 |

## Open items

- `cclk` skew 101.4 ps and insertion 362.4 ps against 80 and 350 ps after
  routing in make-signoff-3; make-signoff-2's tree, with a buffer on each
  SRAM clock pin, gave 82.0 and 344.7 ps, the best so far. Both ends of the
  spread are set by the banks' gated subtrees (their forwarding registers
  and SRAM clock pins), which the leaf balancing cannot make earlier
  (`runs/top-cts.rst`).
- The tap FIFO's `rd_data` is enabled without its read reset (review finding
  T1, no functional effect); an RTL change after freeze.
- `make signoff` needs about 7 h 20 min of stages from synthesis to its
  verdict, against a goal of 4.5 hours; make-signoff-3 kept the lane from
  make-signoff-2 and did not start from an empty folder
  (`runs/make-signoff.rst`).
- The lane's late ACS group sits 6 ps from its plan, within its tolerance.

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
(`runs/ci.rst`). `make bench` runs the top-level testbench, each reset alone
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

## RTL freeze

The RTL is frozen at commit c9c5a29. After it, an RTL change needs a reason
from a report, a review finding or a failing test, recorded with the change.
