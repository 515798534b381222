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

![Top after trial placement: four lanes on the south edge, the cclk core with its macros in the east](runs/img/top_place.png)

**Status: not signed off.** Both levels are placed at full size as a trial.
No clock tree, routing, GDS or full sign-off run exists yet. RTL is not frozen.

## Targets and measured results

The table gives the specification's targets against what has been measured,
with the run that measured it (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| LLRs per lane cycle | at least 6 | 6.000 | bench `test=workload`, sign-off bench check |
| LLR latency | at most 190 cycles | 150 cycles (D = 8) | bench `test=workload` |
| lane cells (planned 26,000, ceiling 52,000) | 1.5 x ceiling in synthesis | 81,657 (D = 8), 87,299 (D = 10) | lane-first-synthesis |
| lane utilization | 54% | 53.1% after placement | lane-place-1 |
| top utilization | 52% | 52.16% | top-place-2 |
| lane WNS at SS, placement, ideal clocks | about -44 ps or better | +28.5 ps | lane-place-1 |
| top WNS at SS, placement, ideal clocks | cclk -50, lclkN -44, hclk -200 ps or better | cclk -12.9, lclkN +155.3, hclk +1416.2 ps | top-place-3 |
| SLVT share | at most 32% | 18.5% lane, 21.8% top | lane-place-1, top-place-2 |
| mutants | 26 of 30 and 14 of 20 | passed on both levels (4 lane, 8 top survivors) | top-mutants |
| outline | about 2.5:1 | 698.5 x 284.6 um (2.45) | top-place-2 |
| routing layers | M1-M6 lane, M1-M7 top | set in the flow; not routed | |
| insertion, skew, offsets, hold, IR drop | see the specification | not measured | |

top-place-2 was run on a top netlist that carried a delay-line fault which
only the synthesized netlist shows (`runs/top-mutants.rst`); top-place-3 is the
same flow on the fixed RTL.

## Open items

- Surviving mutants (4 in the lane's run, 8 in the top's) need better tests.
- `cclk` misses by 12.9 ps at placement (top-place-3).
- Clock trees with the scheduled offsets, scan stitching, routing, GDS, hand-off
  views and the full sign-off of both levels (including gate-level simulation).
- The lane is above its planned size; the specification records the measured one.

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
`signoff run --only lock,design,bench,mutants` on both levels, takes the lane
through global placement and judges it (`flow-ci`), checks the floorplan, and
runs `signoff run --early` on the placed lane and the synthesized top. A clean
clone took 36 minutes on this machine, most of it in the mutant runs and the
lane's placement. `make signoff` (the full rebuild and sign-off) is not written yet.
