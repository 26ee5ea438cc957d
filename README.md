# Rate control engine

The rate control engine of an 800 Gb/s NIC port turns switch feedback into a
transmit rate for each of 1,024 flows and paces the transmit scheduler
against those rates. Four identical hardened bank partitions (`rce_bank`,
256 flows each) sit under one top level (`rce_top`) that normalizes
feedback, reads class parameters and queues events to the banks. It is built
in ASAP7 for a core clock of 1.19 GHz (0.840 ns), and in a second speed
grade for 1.25 GHz (0.800 ns), with 29 register-file and SRAM macros.

![routed top level](doc/images/rce_top_final.png)

The routed top of run top-signoff-4 (commit 81f1d4a), drawn by `make image
LEVEL=rce_top IMAGE_STAGE=final` with the supply mesh, wires and fill
hidden, shows the four banks in light blue, the class table and the four
bank queues in olive, and the standard cells of the west column and the two
strips as grey outlines.

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, its review in `doc/design_review.rst`, and chip
integration in `doc/integration.rst`. Port budgets and their record are in
`doc/budgets.rst`, the top's floorplan in `doc/floorplan.rst`.

## Status

Release 1.2 is commit c4a7f10. From a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` rebuilt releases 1.0 and 1.1 with final layouts
equal to those of run release-2, built the 1,250 MHz grade, and gave
`SIGNOFF PASS` with the release bars on all six configurations (`rce_bank`,
`rce_top`, `rce_bank_eco`, `rce_top_eco`, `rce_bank_1250`, `rce_top_1250`).
Every own check passed (40 steps, 0 failed) and the hand-off views of both
grades were written, with nothing pending (run release-3, 51 minutes). Later
commits add records and documents only.

The 1,250 MHz grade is a new layout of both levels from the RTL of release
1.1, closed at 0.800 ns with constraints, settings and views of its own
(`constraints/*_1250.*.sdc`, `flow/settings_1250.mk`, `views/rce_bank_1250`,
configurations `rce_bank_1250` and `rce_top_1250`, build folder
`build/grade1250`). Its bank signed off in run grade-bank-2 and its top on
that bank's views in run grade-top-5. Flat timing of the grade's levels meets
setup and hold at SS and FF in both modes with every bank port within the
grade's first budgets, and the one rebudget that the grade allows was not
used (run grade-flat-2). The release run rebuilt the grade's layouts with the
same final DEFs (`runs/release-3.layouts.sha256`).

Release 1.1 is commit eb15190. From a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` rebuilt release 1.0 at both levels, applied ECO 1,
and gave `SIGNOFF PASS` with the release bars on all four configurations.
Every own check passed (24 steps, 0 failed) and the hand-off views of
release 1.1 were written, with nothing pending (run release-2, 60 minutes).

Release 1.1 is release 1.0 with ECO 1, which has the bank's scrubber read
each pacing array once in 2^17 cycles in place of every free cycle (Scrubber
in the specification). Its patch and stage are in `eco/`: the RTL of release
1.0 is patched in a copy, synthesized, and the changed logic is built into
the routed bank of release 1.0, whose ports, pins, outline, clock tree and
other cells stay in place (runs eco-bank-1 and eco-top-1, record
`runs/eco-1.rst`). The ECO bank gave `SIGNOFF PASS` with its `[frozen]`
table and a power of 38.6 mW against its goal of 39.0 mW, and the unchanged
top on it gave 181.6 mW against 184 mW. The ECO bank's netlist is proved
equal to the patched RTL, every run of the release's benches passes on the
patched RTL, and flat timing of the ECO levels meets setup and hold at SS
and FF in both modes on the unchanged budgets.

Release 1.0 is commit 13a92c7. From a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` rebuilt both levels to GDS and gave `SIGNOFF PASS`
with the release bars at `rce_bank` and `rce_top`, every own check passed
(16 steps, 0 failed) and the hand-off views were written, with nothing
pending (run release-1). Its RTL, memory models, constraints, benches and
model are unchanged since. Layout scripts have changed for the grade, each
change taking effect only under the grade's settings, and `make signoff`
checks that the final layouts of release 1.0 and of ECO 1 equal those of run
release-2 (`runs/release-2.layouts.sha256`), which they did in a rebuild at
commit c3052d8 (run release-check-1) and in run release-3. A checkout of 13a92c7 builds release
1.0 alone.

Both levels of release 1.0 are routed to GDS from the frozen RTL (commit
e96226c) and signed off on the one set of bank port budgets, after its
single rebudget from the flat timing of the routed levels: the bank with
`SIGNOFF PASS` in run bank-signoff-4 (commit 43bfc92), the top on that
bank's views with `SIGNOFF PASS` in run top-signoff-4 (commit 81f1d4a,
layouts rebuilt identical at c9792a7). Flat timing of both levels meets
setup and hold at SS and FF in both modes, with every bank port within its
budget at every instance (run rebudget-1).

![bank of ECO 1](doc/images/rce_bank_eco1.png)

The bank of ECO 1, drawn by `make eco-image` with wires and fill hidden,
shows the patch's 96 cells in green between the two pacing arrays at the
north end.

Where ECO 1 moved a figure, the table gives that of release 1.1; the other
figures hold for both releases.

| target | required | releases 1.0 and 1.1 | run, commit | 1,250 MHz grade | run |
| --- | --- | --- | --- | --- | --- |
| core clock | 1.19 GHz; grade 1.25 GHz | 0.840 ns |  | 0.800 ns |  |
| event rate | 1.0 a cycle | 1.0000 | top-signoff-4, 81f1d4a | 1.0000 | grade-top-5 |
| query rate | 1.0 a cycle | 1.0000 | top-signoff-4, 81f1d4a | 1.0000 | grade-top-5 |
| pacing answer latency | at most 9 cycles | 7 | top-signoff-4, 81f1d4a | 7 | grade-top-5 |
| rate loop | at most 18 cycles | 16 | bank-signoff-4, 43bfc92 | 16 | grade-bank-2 |
| bank setup slack, SS, extracted | at least 0 | +24.2 ps (release 1.0: +25.3 ps) | release-2, eb15190 | +28.0 ps | grade-bank-2 |
| bank hold slack, FF, extracted | at least 0 | +6.7 ps | release-2, eb15190 | +6.4 ps | grade-bank-2 |
| top setup slack, SS, extracted | at least 0 | +16.9 ps | release-2, eb15190 (release 1.0: top-signoff-4) | +12.5 ps | grade-top-5 |
| top hold slack, FF, extracted | at least 0 | +6.9 ps | release-2, eb15190 (release 1.0: top-signoff-4) | +7.7 ps | grade-top-5 |
| query inputs at the top, setup SS and hold FF | at least 0 |  |  | +11.6 ps and +17.0 ps | grade-top-5 (make interface-timing) |
| flat timing across both levels | setup and hold met at SS and FF | setup +19.2 ps SS, +151.3 ps FF; hold +6.8 ps FF, +26.4 ps SS; both modes | release-2, eb15190 (release 1.0: rebudget-1, 237ac9c) | setup +3.4 ps SS, +125.5 ps FF; hold +6.9 ps FF, +28.3 ps SS; both modes | grade-flat-2 |
| bank port budgets | one set, one rebudget, held at all four instances | 0 of 68 delays outside their budget; least margin 6.2 ps | rebudget-1, 237ac9c | first set of the grade, not changed; 0 of 68 delays outside it | grade-flat-2 |
| static drop | 3% in all: 0.5% bank, 2.5% top | bank 0.42%, top 2.21% (2.63% added) | release-2, eb15190 | bank 0.43%, top 2.32% (2.75% added) | grade-bank-2, grade-top-5 |
| power at the workload | bank at most 39.0 mW, engine at most 184 mW (ECO 1 goals); grade none | bank 38.6 mW, engine 181.6 mW (release 1.0: 41.8 and 194.7 mW) | release-2, eb15190 | bank 40.5 mW, engine 191.0 mW | grade-bank-2, grade-top-5 |
| bank means against the top's | within 15 ps | -10.4 to -8.1 ps at SS, -13.3 to -6.7 ps at FF | own checks (make own-checks), c9792a7 | +3.5 to +10.6 ps at SS, +7.3 to +11.7 ps at FF | own checks, grade-top-5 |
| port registers against their level's mean | within 42 ps; grade 40 ps | bank 3.4 ps, top 14.2 ps | bank-signoff-4, top-signoff-4 | bank 3.4 ps, top 11.1 ps | grade-bank-2, grade-top-5 |
| SLVT share | at most 35% | bank 10.6%, top 7.2% | own checks (make own-checks), c9792a7 | bank 8.6%, top 9.1% | own checks, grade-top-5 |
| bank outline | 1:2, 54% at RTL freeze | 57.888 x 113.940 um die (6,595.8 um2), 54.3% at floorplan, 59.6% routed | bank-signoff-4 | same outline, 62.3% routed | grade-bank-2 |
| top outline | about 2.4:1, channels at most 12 um | 335.664 x 139.860 um (46,946 um2), channels 10.8 um, 65.2% | top-signoff-4 | same outline and channels, 65.5% | grade-top-5 |
| bank cells | 21,000 estimated, 28,000 at most | 12,136 synthesized, 13,530 placed (release 1.0: 12,116 and 13,472) | release-2, eb15190 (release 1.0: bank-signoff-4) | 13,111 synthesized, 15,026 placed | grade-bank-2 |
| top cells of its own | 15,000 estimated, 30,000 at most | 11,705 synthesized, 16,910 placed | release-2, eb15190 (same layout as top-signoff-4) | 13,837 synthesized, 18,382 placed | grade-top-5 |
| coverage, lines and branches | 90% | bank 99.3% and 99.2%, top 99.2% and 98.7% | bank-signoff-4, top-signoff-4 | bank 99.3% and 99.2%, top 99.2% and 98.7% | grade-bank-2, grade-top-5 |
| mutants caught | 85% and 70% | ECO bank 27 of 30 and 19 of 20, top on it 29 of 30 and 17 of 20 (release 1.0: bank 28 and 19, top 29 and 19) | mutants-2, mutants-1 | bank 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20 | grade-bank-2, grade-top-5 |
| hold cells at the top |  | 382 behind the inputs (was 802), of 1,097 in all | top-hold-1, 81f1d4a | 1,032 in all | grade-top-5 |

Paths through the memories and the memories' power rest on typical-only
views and stated figures, so those figures are estimates. The flow's
extraction is one set of RC rules for every corner, as the kit gives. The
top is signed off against the bank's Liberty views, which a `[[rebuilt]]`
entry holds to the bank's layout; flat timing is the project's own check.

Open:

- four mutants of the ECO bank in the scrubber and its read enables, and two
  of the cadence in the top's draw, which no full-width bench run can see
  and the reduced-width scrubber test catches; two more in the top's draw (a
  clock gate's test enable, and a register of the event pipeline loaded in
  every cycle) were not run by hand (`runs/mutants-2.rst`); and two top
  mutants of release 1.0 that change no output (`runs/mutants-1.rst`);
- the grade's bank has the same three scrubber survivors as the ECO bank
  (27 of 30 and 19 of 20 caught), which the reduced-width scrubber test
  catches and sign-off does not run;
- the grade's top has the survivors of the ECO top's draw, the same
  mutants on the same RTL (`runs/mutants-2.rst`). The reduced-width
  scrubber test catches the scrubber's two, and the other two (a clock
  gate's test enable stuck at 1, and the event buffer's `issue` stuck at 1
  in `u_bank2`) were not run by hand;
- the DRC deck checks a draw of windows: 36 of the bank's 72 and 96 of the
  top's 476 in each sign-off run; two more draws (`--seed 2` and `--seed
  3`) passed at both levels of release 1.0 and of the grade (runs
  drc-seeds-1 and grade-drc-seeds-1), and the windows that no draw took
  were not run;
- sign-off's comparison of the bank's RTL and netlist rests on random
  simulation for 71 of its 9,717 compare points (the pacing pipeline's high
  product), in release 1.0, in ECO 1 and in the grade, though its
  equivalence check and the project's own proofs of the placed bank, the ECO
  bank and the grade's placed and final bank pass;
- the grade's flat setup at SS is 3.4 ps, on the query inputs. Flat, the
  mean that their input delays count from takes in the banks' registers,
  whose means lie 3.5 to 10.6 ps after the top's at SS, and the top alone
  gives these inputs 11.6 ps;
- the scrubber's protection against a wrapped count at full width (2^32
  cycles) rests on the specification's derivation and the scrubber test at
  reduced widths, and no run reaches it.

## Building

The flow needs the tools in `tools/README.rst`, which also says which tool
runs each step, and the installed sign-off command, `signoff`, which judges
every level. `build/` holds every result.

| command | result |
|---|---|
| `make` | both levels to GDS with ECO 1 and in the grade, and the hand-off views of release 1.1 in `build/handoff/release-1.1` and of the grade in `build/handoff/grade-1250`: GDS, bank LEF and Liberty, netlists, SPEF, stand-alone SDC, flat timing reports, budget record and a manifest |
| `make signoff` | both levels of release 1.0 from a clean checkout to GDS, ECO 1 on them, the check of those layouts against run release-2, the 1,250 MHz grade to GDS, `signoff` on all six configurations (each level as released, with ECO 1 and in the grade), and the own checks on the ECO layouts and on the grade's |
| `make grade` | the 1,250 MHz grade in `build/grade1250`: `grade-bank`, `grade-views` and `grade-top`, the bank and top to GDS on the grade's constraints and settings |
| `make gds LEVEL=... GRADE=_1250 BUILD=build/grade1250` | one level of the grade; any own check takes `GRADE=_1250 BUILD=build/grade1250` likewise |
| `make interface-timing LEVEL=rce_top` | setup and hold of the top's feedback, query and answer interfaces at SS, TT and FF on the final layout |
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
| `make equivalence LEVEL=rce_bank`, `equivalence-final` | the placed or the final netlist proved equal to the RTL |
| `make size` | the bank synthesized at 128, 256 and 512 flows |
| `make sim LEVEL=...` | every bench run in the four-state simulator |
| `make image LEVEL=... IMAGE_STAGE=final` | a layout picture in `doc/images/` |
| `tests/scrubber/run.sh` | the scrubber test of release 1.0 at reduced counter widths |

The test command is `make ci`. It runs the bench, coverage, mutants and
design checks of both levels through `signoff`, the bank's flow to placement
with its checks, the floorplan check's negative case, equivalence of the
placed bank, sign-off's early run at both levels, the design and bench
checks of the two ECO configurations, the patched scrubber test with its
failing case on the release 1.0 scrubber, the ECO patch generation, the
design and bench checks of the two grade configurations, and the grade's
bank through placement with the equivalence of its placed netlist and
sign-off's early run, and closes with the count of passed and failed steps
(21 steps). The patch generator needs `z3`, which `.ci/run` installs.

## Records

`runs/runs.csv` lists every run with the stage it reached, its slack, hold,
overflow, DRC count and area. A short record in `runs/` explains each run
that decided something, with excerpts of the sign-off reports.
`runs/signoff.csv` holds the recorded figures of the six signed-off
configurations. `runs/release-2.layouts.sha256` holds the hashes of the
final layouts of run release-2, which `make signoff` holds the rebuilt
releases to.