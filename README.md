# Rate control engine

The rate control engine of an 800 Gb/s NIC port turns switch feedback into a
transmit rate for each of 1,024 flows and paces the transmit scheduler against
those rates. Four identical hardened bank partitions (`rce_bank`, 256 flows
each) sit under one top level (`rce_top`) that normalizes feedback, reads class
parameters and queues events to the banks. It is built in ASAP7 for a core
clock of 1.19 GHz (0.840 ns), with 29 register-file and SRAM macros.

![routed top level](doc/images/rce_top_final.png)

The routed top of run top-signoff-4 (commit 81f1d4a), drawn by `make image LEVEL=rce_top IMAGE_STAGE=final` with the supply mesh, wires and fill hidden, shows the four banks in light blue, the class table and the four bank queues in olive, and the standard cells of the west column and the two strips as grey outlines.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, its review in `doc/design_review.rst`, and chip
integration in `doc/integration.rst`. Port budgets and their record are in
`doc/budgets.rst`, the top's floorplan in `doc/floorplan.rst`.

## Status

Release 1.1 is commit eb15190. From a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` rebuilt release 1.0 at both levels, applied ECO 1,
and gave `SIGNOFF PASS` with the release bars on all four configurations
(`rce_bank`, `rce_top`, `rce_bank_eco`, `rce_top_eco`); every own check
passed (24 steps, 0 failed) and the hand-off views of release 1.1 were
written, with nothing pending (run release-2, 60 minutes). Later commits add
records and documents only.

Release 1.1 is release 1.0 with ECO 1, which has the bank's scrubber read
each pacing array once in 2^17 cycles in place of every free cycle (Scrubber
in the specification). Its patch and stage are in `eco/`: the RTL of release
1.0 is patched in a copy, synthesized, and the changed logic is built into
the routed bank of release 1.0, whose ports, pins, outline, clock tree and
other cells stay in place (runs eco-bank-1 and eco-top-1, record
`runs/eco-1.rst`). The ECO bank gave `SIGNOFF PASS` with
its `[frozen]` table and a power of 38.6 mW against its goal of 39.0 mW, and
the unchanged top on it gave 181.6 mW against 184 mW. The ECO bank's netlist
is proved equal to the patched RTL, every run of the release's benches passes
on the patched RTL, and flat timing of the ECO levels meets setup and hold at
SS and FF in both modes on the unchanged budgets.

Release 1.0 is commit 13a92c7. From a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` rebuilt both levels to GDS and gave `SIGNOFF PASS`
with the release bars at `rce_bank` and `rce_top`, every own check passed
(16 steps, 0 failed) and the hand-off views were written, with nothing
pending (run release-1). The frozen sources of release 1.0 (RTL, memory
models, constraints, layout scripts, benches and model) are unchanged since,
so `make gds LEVEL=rce_bank` and `make gds LEVEL=rce_top` in any later
checkout rebuild its layouts, and `make signoff` rebuilds them and applies
ECO 1 on top. A checkout of 13a92c7 builds release 1.0 alone.

Both levels of release 1.0 are routed to GDS from the frozen RTL (commit
e96226c) and signed off on the one set of bank port budgets, after its
single rebudget from the flat timing of the routed levels: the bank with
`SIGNOFF PASS` in run bank-signoff-4 (commit 43bfc92), the top on that bank's
views with `SIGNOFF PASS` in run top-signoff-4 (commit 81f1d4a, layouts
rebuilt identical at c9792a7). Flat timing of both levels meets setup and
hold at SS and FF in both modes, with every bank port within its budget at
every instance (run rebudget-1).

![bank of ECO 1](doc/images/rce_bank_eco1.png)

The bank of ECO 1, drawn by `make eco-image` with wires and fill hidden,
shows the patch's 96 cells in green between the two pacing arrays at the
north end.

Where ECO 1 moved a figure, the table gives that of release 1.1; the other
figures hold for both releases.

| target | required | measured | run, commit |
|---|---|---|---|
| event rate | 1.0 a cycle | 1.0000 | top-signoff-4, 81f1d4a |
| query rate | 1.0 a cycle | 1.0000 | top-signoff-4, 81f1d4a |
| pacing answer latency | at most 9 cycles | 7 | top-signoff-4, 81f1d4a |
| rate loop | at most 18 cycles | 16 | bank-signoff-4, 43bfc92 |
| bank setup slack, SS, extracted | at least 0 | +24.2 ps (release 1.0: +25.3 ps) | release-2, eb15190 |
| bank hold slack, FF, extracted | at least 0 | +6.7 ps | release-2, eb15190 |
| top setup slack, SS, extracted | at least 0 | +16.9 ps | release-2, eb15190 (release 1.0: top-signoff-4) |
| top hold slack, FF, extracted | at least 0 | +6.9 ps | release-2, eb15190 (release 1.0: top-signoff-4) |
| flat timing across both levels | setup and hold met at SS and FF | setup +19.2 ps SS, +151.3 ps FF; hold +6.8 ps FF, +26.4 ps SS; both modes | release-2, eb15190 (release 1.0: rebudget-1, 237ac9c) |
| bank port budgets | one set, one rebudget, held at all four instances | 0 of 68 delays outside their budget; least margin 6.2 ps | rebudget-1, 237ac9c |
| static drop | 3% in all: 0.5% bank, 2.5% top | bank 0.42%, top 2.21% (2.63% added) | release-2, eb15190 |
| power at the workload | bank at most 39.0 mW, engine at most 184 mW (ECO 1 goals) | bank 38.6 mW, engine 181.6 mW (release 1.0: 41.8 and 194.7 mW) | release-2, eb15190 |
| bank means against the top's | within 15 ps | -10.4 to -8.1 ps at SS, -13.3 to -6.7 ps at FF | own checks (make own-checks), c9792a7 |
| port registers against their level's mean | within 42 ps | bank 3.4 ps, top 14.2 ps | bank-signoff-4, top-signoff-4 |
| SLVT share | at most 35% | bank 10.6%, top 7.2% | own checks (make own-checks), c9792a7 |
| bank outline | 1:2, 54% at RTL freeze | 57.888 x 113.940 um die (6,595.8 um2), 54.3% at floorplan, 59.6% routed | bank-signoff-4 |
| top outline | about 2.4:1, channels at most 12 um | 335.664 x 139.860 um (46,946 um2), channels 10.8 um, 65.2% | top-signoff-4 |
| bank cells | 21,000 estimated, 28,000 at most | 12,116 synthesized, 13,472 placed | bank-signoff-4 |
| top cells of its own | 15,000 estimated | 11,705 synthesized, 16,910 placed | top-signoff-4 |
| coverage, lines and branches | 90% | bank 99.3% and 99.2%, top 99.2% and 98.7% | bank-signoff-4, top-signoff-4 |
| mutants caught | 85% and 70% | ECO bank 27 of 30 and 19 of 20, top on it 29 of 30 and 17 of 20 (release 1.0: bank 28 and 19, top 29 and 19) | mutants-2, mutants-1 |
| hold cells behind the top's inputs | | 382 (was 802), of 1,097 in all | top-hold-1, 81f1d4a |

Paths through the memories and the memories' power rest on typical-only views
and stated figures, so those figures are estimates. The flow's extraction is
one set of RC rules for every corner, as the kit gives. The top is signed off
against the bank's Liberty views, which a `[[rebuilt]]` entry holds to the
bank's layout; flat timing is the project's own check.

Open:

- four mutants of the ECO bank in the scrubber and its read enables, and two
  of the cadence in the top's draw, which no full-width bench run can see and
  the reduced-width scrubber test catches; two more in the top's draw (a
  clock gate's test enable, and a register of the event pipeline loaded in
  every cycle) were not run by hand (`runs/mutants-2.rst`); and two top
  mutants of release 1.0 that change no output (`runs/mutants-1.rst`);
- the DRC deck checks a draw of windows: 36 of the bank's 72 and 96 of the
  top's 476 in the sign-off runs; two more draws (`--seed 2` and `--seed 3`)
  passed at both levels, and the windows that no draw took were not run;
- sign-off's comparison of the bank's RTL and netlist rests on random
  simulation for 71 of its 9,717 compare points (the pacing pipeline's high
  product), in release 1.0 and in ECO 1, though its equivalence check and
  the project's own proofs of the placed bank and the ECO bank pass;
- the scrubber's protection against a wrapped count at full width (2^32
  cycles) rests on the specification's derivation and the scrubber test at
  reduced widths, and no run reaches it.

## Building

The flow needs the tools in `tools/README.rst`, which also says which tool runs
each step, and the installed sign-off command, `signoff`, which judges every
level. `build/` holds every result.

| command | result |
|---|---|
| `make` | both levels to GDS with ECO 1, and the hand-off views of release 1.1 in `build/handoff`: GDS, bank LEF and Liberty, netlists, SPEF, stand-alone SDC, flat timing reports, budget record and a manifest |
| `make signoff` | both levels of release 1.0 from a clean checkout to GDS, ECO 1 on them, `signoff` on all four configurations (each level as released and with ECO 1), and the own checks on the ECO layouts |
| `make eco` | ECO 1: the patched sources in `build/eco1/source`, their synthesis, the patch in the routed bank, its views and the top on it, in `build/eco1` |
| `make eco-equivalence`, `eco-scrubber`, `eco-image` | the ECO bank's netlist proved equal to the patched RTL, the patched scrubber test at reduced widths, the picture above |
| `make gds LEVEL=rce_bank` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS of the bank |
| `make bank-abstract` | the bank's abstract LEF and SS, TT and FF timing views |
| `make bank-views` | copies those views into `views/rce_bank`, where they are committed |
| `make compare-sdc LEVEL=...` | worst slack of the final layout with the committed and with the hand-off constraints |
| `make gds LEVEL=rce_top` | the top on the bank's views |
| `make scan-sim`, `reset-sim`, `flat-timing`, `own-checks` | scan shift through every chain, reset from an unknown state, flat timing across both levels with every bank port against its budget, and the targets that `signoff` does not measure |
| `make check-floorplan LEVEL=...` | floorplan, pin, macro, scan and layer targets of a placed level |
| `make slvt LEVEL=...` | SLVT share of the netlist and the placement |
| `make equivalence LEVEL=rce_bank` | the placed netlist proved equal to the RTL |
| `make size` | the bank synthesized at 128, 256 and 512 flows |
| `make sim LEVEL=...` | every bench run in the four-state simulator |
| `make image LEVEL=... IMAGE_STAGE=final` | a layout picture in `doc/images/` |
| `tests/scrubber/run.sh` | the scrubber test of release 1.0 at reduced counter widths |

The test command is `make ci`. It runs the bench, coverage, mutants and design
checks of both levels through `signoff`, the bank's flow to placement with its
checks, the floorplan check's negative case, equivalence of the placed bank,
sign-off's early run at both levels, the design and bench checks of the two
ECO configurations, the patched scrubber test with its failing case on the
release 1.0 scrubber, and the ECO patch generation, and closes with the count
of passed and failed steps. The patch generator needs `z3`, which `.ci/run`
installs.

## Records

`runs/runs.csv` lists every run with the stage it reached, its slack, hold,
overflow, DRC count and area. A short record in `runs/` explains each run that
decided something, with excerpts of the sign-off reports.
`runs/signoff.csv` holds the recorded figures of the four signed-off
configurations.
