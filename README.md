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

![Top after its clock tree: four lanes on the south edge, the cclk core with its macros in the east](runs/img/top_cts.png)

**Status: not signed off.** Both levels are built at full size with scan
chains stitched by domain and the skew schedule applied. The lane is routed
with no router violation, has its GDS and hand-off views, and has had a full
`signoff` run: 26 checks pass and two items stand in `signoff/pending`. The top
is built through its clock tree and global routing; its detailed routing, GDS
and sign-off run are not finished. See the open items. The RTL is frozen
at commit c9c5a29.

## Targets and measured results

The table gives the specification's targets against what has been measured,
with the run that measured it (records in `runs/`) and the commit it ran on.
Figures at the clock-tree stage use placement parasitics; none is from a
routed or signed-off layout yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| LLRs per lane cycle | at least 6 | 6.000 | bench `test=workload`, 7631ace |
| LLR latency | at most 190 cycles | 150 cycles (D = 8) | bench `test=workload`, 7631ace |
| lane cells (planned 26,000) | 1.5 x 52,000 in synthesis | 81,657 (D = 8), 87,299 (D = 10) | lane-first-synthesis |
| lane utilization | 54% | 53.13% at global placement | lane-cts-2, c9c5a29 |
| top utilization | 52% | 51.94% after the scan swap | top-cts-3, c1d2a04 |
| outline | about 2.5:1 | 698.5 x 284.6 um (2.45) | top-cts-3 |
| lane WNS, SS, after tree | about -44 ps or better | +0.2 ps | lane-cts-2, c9c5a29 |
| lane routed, SS setup / FF hold | 0 ps or better | +9.6 / -0.56 ps (scan input) | lane-route, c1d2a04 |
| lane routed, router violations | none | 0 | lane-route |
| top WNS, SS, after tree | cclk -50, lclkN -44, hclk -200 ps | cclk +1.1, lclkN +117.2 to +191.2, hclk +1313 ps | top-cts-3 |
| lclk insertion, lane | 560 ps from the top pin | 384.5 ps in the routed lane | lane-route |
| lclkN insertion, top pin to lane registers | at most 560 ps | 479.7 to 548.0 ps | top-cts-3 |
| lclk skew, offsets excluded | at most 100 ps | 74.7 ps in the routed lane; 161 to 309 ps at the top | lane-route, top-cts-3 |
| cclk insertion / skew | 350 / 80 ps | 446.7 / 168.4 ps (open) | top-cts-3 |
| ACS offsets, -20 / +20 ps | within 20 ps | -25.3 / +27.2 ps after routing | lane-route |
| histogram read offset, -30 ps | within 20 ps | +0.2 ps (open) | top-cts-3 |
| hold-buffer share | under 8% of cell area | lane 3.58% routed, top 9.11% after its tree (open) | lane-route, top-cts-3 |
| SLVT share | at most 32% | lane 16.23% routed, top 17.24% | lane-route, top-cts-3 |
| mutants | 26 of 30 and 14 of 20 | top 28/30 and 19/20, lane 28/30 and 19/20 | sign-off mutants, 7631ace |
| coverage | 90% of lines and branches | top 98.9% / 97.9%, lane 100% / 100% | sign-off coverage, 7631ace |
| four-state reset simulation | no control output unknown | pass on RTL and synthesized netlist | `tests/reset`, 8c554e0 |
| scan flush | every chain | pass on the routed lane and on the top's tree-stage netlist | `tests/scan`, lane-signoff, top-cts-2 |
| lane sign-off | SIGNOFF PASS | FAIL: 26 checks pass (LVS, DRC, routing, IR drop, slack +13.1 / +1.3 ps, clocks, gatesim, mutants); electrical (SE-pin slew) and record open | lane-signoff, 1c07c41 |
| top routing, DRC, LVS, IR drop, sign-off | see the specification | not measured yet | |

## Open items

- The top's detailed routing and GDS, and its `signoff` run, had not finished
  when this record was written; `make signoff` has not yet been run from an
  empty build folder.
- Lane: 48 scan-enable pins in slice 3 over the Liberty slew limit (389 ps
  against 320 ps at SS), and no `runs/signoff.csv` row yet (`signoff/pending`).
- The top's cclk tree misses its insertion and skew caps and the early offset
  of the histogram read side; the top's lclkN skew counts the lane's registers
  with the top's and misses 100 ps (`runs/top-cts.rst`).
- The top's hold buffers are 9.11% of its cell area after the tree, over the
  8% budget; most repair paths between the lane and the top's interface
  registers, whose clocks still differ by the lclkN skew.
- The lane's late ACS group sits 12 ps from its plan, within its tolerance.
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
and the synthesized top. A clean clone took 36 minutes on this machine before
coverage joined; the steps other than the sign-off runs took 20 minutes with 4
threads on commit 8169e1d.

`make signoff` empties `build/flow` and `build/signoff`, takes the lane to GDS
and its views, the top to GDS on the lane's tree-stage views, runs `signoff` on
both levels and then the project's own checks (`own-checks`: floorplan and
chains, clock trees, SLVT and hold-buffer shares, flat timing, the four-state
reset simulation and the scan flush). It takes hours and runs outside CI.

## RTL freeze

The RTL is frozen at commit c9c5a29. After it, an RTL change needs a reason
from a report, a review finding or a failing test, recorded with the change.
