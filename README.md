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

![The routed top of make-signoff-2: four lanes along the south edge, the cclk core with its twelve SRAM macros in the north-east](runs/img/top_ms2.png)

**Status: not signed off.** Both levels are routed to GDS at full size, with
scan chains stitched by domain and the skew schedule applied. In the second
`make signoff` (make-signoff-2) the lane gives SIGNOFF PASS, and the top
fails on two small misses: hold by 2.1 ps at FF on one LLR capture, and data
slew of 0.327 ns against 0.32 ns on one gate. It passes 27 checks, among
them setup (+22.0 ps), clock slew, port skew, IR drop, DRC,
LVS, the gate-level benches, equivalence and `levels`. Of the project's own
checks, `cclk` skew (82.0 ps against 80), the top's hold-buffer share (9.20%
against 8%) and flat-timing hold on the same LLR capture (-7.1 ps) miss. The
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
| lane setup / hold, all modes and corners | 0 ps or better | +23.1 / +1.1 ps | make-signoff-2 |
| top setup / hold, all modes and corners | 0 ps or better | +22.0 / -2.1 ps (one LLR capture at FF, open) | make-signoff-2 |
| flat timing, both levels, per clock and mode | 0 ps or better | setup: every clock passes (cclk +22.0 ps); hold: lclk1 -7.1 ps at FF on the LLR capture that sign-off misses (open) | make-signoff-2, `scripts/flat_timing.tcl` |
| top gate-level benches, routed netlist | pass | 22 of 22 | make-signoff-2 |
| lane DRC, LVS, routing, IR drop | clean, 1% drop | pass, VDD 0.29%, VSS 0.40% | make-signoff-2 |
| top DRC, LVS, routing | clean | pass | make-signoff-2 |
| top IR drop | 2% | VDD 1.29%, VSS 1.29%, lanes' power counted | make-signoff-2 |
| lclk insertion, lane | within 560 ps with the top | 373.5 ps in the routed lane | make-signoff-2, `check_clock_tree` |
| lclkN insertion, top pin to registers | at most 560 ps | 444.5 to 478.8 ps | make-signoff-2, `check_clock_tree` at SS |
| lclk skew, offsets excluded | at most 100 ps | lane 80.8 ps; top with lane 80.8 to 86.4 ps | make-signoff-2 |
| cclk insertion / skew | 350 / 80 ps | 344.7 / 82.0 ps (skew open) | make-signoff-2 |
| ACS offsets, -20 / +20 ps | within 20 ps | -27.6 / +25.9 ps | make-signoff-2 |
| histogram read offset, -30 ps | within 20 ps | -13.6 ps | make-signoff-2 |
| hold-buffer share | under 8% of cell area | lane 3.37%, top 9.20% (open) | make-signoff-2, `check_cells` |
| SLVT share | at most 32% | lane 16.28%, top 15.96% | make-signoff-2 |
| mutants | 26 of 30 and 14 of 20 | lane 28/30 and 19/20, top 28/30 and 19/20 | lane-signoff-2, top-signoff-3 |
| coverage | 90% of lines and branches | lane 100% / 100%, top 98.9% / 97.9% | lane-signoff-2, top-signoff-3 |
| four-state reset simulation | no control output unknown | pass on RTL and the routed top | make-signoff-2 (`tests/reset`) |
| scan flush | every chain, routed netlists | lane pass (4 chains, 8,150 edges); top pass with the routed lanes (21 chains, 8,284 edges) | make-signoff-2 (`tests/scan`) |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | make-signoff-2 |
| top sign-off | SIGNOFF PASS | FAIL: 27 checks pass; slack (hold -2.1 ps, one endpoint) and electrical (one pin at 0.327 ns) fail | make-signoff-2 |

## Open items

- Top hold: one LLR capture (`u_lane_if1/llr_data[8]`) misses by 2.1 ps at FF
  at sign-off and by 7.1 ps in flat timing. The top's flow repairs hold on
  the lane's tree-stage views, whose clock-to-output at FF is 58 ps later
  than the routed lane's (`runs/flat-timing.rst`).
- Top data slew: one gate in lane 3's configuration channel at 0.327 ns
  against 0.32 ns at SS.
- Both are the ECO's work. `top-eco` now extracts in a session of its own,
  which removed the cause of top-eco-1's runaway routing, but it has not run
  to the end (`runs/top-eco.rst`) and is not part of `make signoff`.
- `cclk` skew 82.0 ps against 80 ps after routing (insertion passes at
  344.7 ps).
- Hold-buffer share at the top 9.20% against 8%: two thirds sit on scan
  links and register-to-register paths, set by the flow's blanket hold
  margins, which are to give way to hold repair in the ECO
  (`runs/hold-buffers.rst`).
- The tap FIFO's `rd_data` is enabled without its read reset (review finding
  T1, no functional effect); an RTL change after freeze.
- `make signoff` needs about 6 h 10 min of stages from synthesis to its
  verdict (make-signoff-2), against a goal of 4.5 hours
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
and the synthesized top. CI's run (`.ci/run`, empty HOME) on a clean checkout
of commit 87cf7fc passed in 31 minutes on this machine.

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
