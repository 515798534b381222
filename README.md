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

![The routed top: four lanes along the south edge, the cclk core with its twelve SRAM macros in the north-east](runs/img/top_route.png)

**Status: not signed off.** Both levels are routed to GDS at full size, with
scan chains stitched by domain and the skew schedule applied, and each has had
a complete `signoff` run in both modes at the slow, typical and fast corners
(lane-signoff-3: OPEN, scan-enable slew pending; top-signoff-3). `make
signoff` has run from an empty build folder (make-signoff-1): its top passes
hold, IR drop, port skew, LVS, routing, the gate-level benches and the
equivalence proofs, and misses setup by 5.8 ps on one path, data slew on
three pins and one bank's clock slew; its lane's sign-off run was ended by
the memory limit. Later tree changes (top-route-4, top-cts-11) are not yet in
a full run. The RTL is frozen at commit c9c5a29.

## Targets and measured results

The table gives the specification's targets against what has been measured,
with the run that measured it (records in `runs/`). Routed figures come from
`signoff` runs and the project's own checks on their parasitics; tree-stage
figures use placement parasitics.

| target | specification | measured | run |
|---|---|---|---|
| LLRs per lane cycle | at least 6 | 6 | lane-signoff-2, top-signoff-3 bench |
| LLR latency | at most 190 cycles | 150 cycles (D = 8) | lane-signoff-2, top-signoff-3 bench |
| lane cells (planned about 82,000 at D = 8) | at most 164,000 in synthesis | 81,657 synthesized, 75,800 logic cells | lane-signoff-2 |
| top cells (planned about 30,000) | at most 60,000 in synthesis | 29,756 placed | top-place-2 |
| lane utilization | 54% | 58.49% routed, fill left out | lane-route |
| top utilization | 52% | 52.65% routed | top-route-3, `check_floorplan` |
| outline | about 2.5:1 | top 698.544 x 284.58 um (198,792 um2, 2.45); lane 165.456 x 138.78 um | top-signoff-1, lane-signoff-2 |
| lane setup / hold, all modes and corners | 0 ps or better | +13.1 / +1.3 ps | lane-signoff-3 |
| top setup / hold, all modes and corners | 0 ps or better | +9.9 / +2.4 ps (top-route-4, `--only slack,clocks,electrical`); -5.8 / +6.7 ps in make-signoff-1 | top-route-4, make-signoff-1 |
| flat timing, both levels, per clock and mode | 0 ps or better | setup: every clock passes (cclk +9.9 ps); hold: lclkN down to -23.0 ps on scan inputs into lane sample registers (open) | top-route-4, `scripts/flat_timing.tcl` |
| top gate-level benches, routed netlist | pass | 22 of 22 | top-signoff-3 |
| lane DRC, LVS, routing, IR drop | clean, 1% drop | pass, VSS 0.43% | lane-signoff-2 |
| top DRC, LVS, routing | clean | pass | top-signoff-3, make-signoff-1 |
| top IR drop | 2% | VDD 0.65%, VSS 0.67% | make-signoff-1 |
| lclk insertion, lane | within 560 ps with the top | 384.5 ps in the routed lane | lane-route |
| lclkN insertion, top pin to registers | at most 560 ps | 469.3 to 488.5 ps | top-route-4, `check_clock_tree` at SS |
| lclk skew, offsets excluded | at most 100 ps | lane 74.7 ps; top with lane 94.8 to 122.7 ps (lclk0 and lclk3 open) | lane-route, top-route-4 |
| cclk insertion / skew | 350 / 80 ps | 358.9 / 88.0 ps (open) | top-route-4 |
| ACS offsets, -20 / +20 ps | within 20 ps | -25.3 / +27.2 ps | lane-route |
| histogram read offset, -30 ps | within 20 ps | -19.3 ps | top-route-4 |
| hold-buffer share | under 8% of cell area | lane 3.58%, top 9.05% (open) | lane-route, top-route-4, `check_cells` |
| SLVT share | at most 32% | lane 16.23%, top 16.67% | lane-route, top-route-4 |
| mutants | 26 of 30 and 14 of 20 | lane 28/30 and 19/20, top 28/30 and 19/20 | lane-signoff-2, top-signoff-3 |
| coverage | 90% of lines and branches | lane 100% / 100%, top 98.9% / 97.9% | lane-signoff-2, top-signoff-3 |
| four-state reset simulation | no control output unknown | pass on RTL and synthesized netlist | `tests/reset`, 8c554e0 |
| scan flush | every chain, routed netlists | lane pass (4 chains, 8,150 edges); top pass with the routed lanes (21 chains, 8,284 edges) | lane-signoff, top-signoff (`tests/scan`) |
| lane sign-off | SIGNOFF PASS | OPEN: 27 checks pass; electrical (SE-pin slew) open | lane-signoff-3 |
| top sign-off | SIGNOFF PASS | FAIL: 24 checks pass (DRC, LVS, IR drop, routing, gate-level benches, equivalence, rtl, mutants, coverage); setup (-5.8 ps) and levels (no lane run) fail; clocks and electrical open | make-signoff-1 |

## Open items

- Lane: 48 scan-enable pins over the Liberty slew limit (389 ps against 320 ps
  at SS) on lane-signoff-3's layout. The lane now repairs with a 20% slew
  margin; its first build with it (make-signoff-1) has not had a complete
  sign-off run, and carried port buffers on its constant outputs that broke
  structure and equivalence (`runs/make-signoff.rst`). That step now runs at
  the top only.
- Top clock trees: on top-route-4, lclk0 and lclk3 skew (122.7 and 113.2 ps
  against 100 ps), cclk insertion and skew (358.9 / 88.0 ps against 350 /
  80 ps), the lclk2 and lclk3 port skew at sign-off, and three bank clock
  pins at 72.4 ps against 60 ps at TT. The tree now estimates its wires as
  M7 (top-cts-11: every lclkN limit passes at the tree stage, cclk 364.1 /
  81.3 ps); not yet routed (`runs/top-cts.rst`, `runs/top-route.rst`).
- Top data slew: three pins over the limit on top-route-4 (worst 391.7 ps),
  on scan nets that cross a lane.
- Hold-buffer share: 9.05% of the top's cell area on top-route-4 against 8%.
- `top-eco` (extraction, repair, routing from the guides) has not run in its
  present form; `lane-eco` keeps the old wires and is not used.
- `make signoff` has run once from an empty build folder (make-signoff-1,
  exit 2): its lane sign-off run was ended by the memory limit, the lane's
  port-buffer fault broke the scan flush and flat timing, and its top was
  built before the tree changes of top-cts-7 to top-cts-11. The four-state
  reset simulation passed.
- The lane's late ACS group sits 7 ps from its plan, within its tolerance.
- The lane is above its planned size; the specification records the measured
  one.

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
floorplan and scan chains, and runs `signoff run --early` on the placed lane
and the synthesized top. CI's run (`.ci/run`, empty HOME) on a clean checkout
of commit 87cf7fc passed in 31 minutes on this machine.

`make signoff` builds both levels to GDS, runs `signoff` on each in both
modes at every corner, and then the project's own checks (`own-checks`:
floorplan and chains, clock trees, SLVT and hold-buffer shares, flat timing,
the four-state reset simulation and the scan flush). The lane is taken to its
tree and views first; its routing (12 threads) then runs beside the top's
placement, tree and global route (3 threads). After that one large job runs
at a time, since each takes 19 to 30 GB of the machine's 47: the top's
routing (12 threads), the lane's sign-off, the top's sign-off and the own
checks. Each part's exit code goes to `build/signoff/*.status`, and
`signoff-verdict` fails unless every one is 0. It starts from an empty build
folder, or goes on in one that an interrupted run left: each level's folder
carries a digest of its inputs (`flow/scripts/flow_stamp.sh`), and is kept
while the digest holds and emptied when it changes, whatever the files'
dates. It takes hours and runs outside CI. `SIGNOFF_RECORD=--record` writes
the figures to `runs/signoff.csv`. The ECO stages (`lane-eco`, `top-eco`) are
not part of it.

## RTL freeze

The RTL is frozen at commit c9c5a29. After it, an RTL change needs a reason
from a report, a review finding or a failing test, recorded with the change.
