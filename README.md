# Rate control engine

The rate control engine of an 800 Gb/s NIC port turns switch feedback into a
transmit rate for each flow and paces the transmit scheduler against those
rates. Four identical hardened bank partitions (`rce_bank`) sit under one top
level (`rce_top`) that normalizes feedback, reads class parameters and queues
events to the banks. It is built in ASAP7 as three products from one RTL.
Release 1.1 holds 1,024 flows (256 a bank) with 29 register-file and SRAM
macros at a core clock of 1.19 GHz (0.840 ns). A speed grade of it runs at
1.25 GHz (0.800 ns). A derivative of 2,048 flows (512 a bank, 45 macros) at
1.19 GHz is release 1.3.

![routed top level](doc/images/rce_top_final.png)

The routed top of run top-signoff-4 (commit 81f1d4a), drawn by `make image
LEVEL=rce_top IMAGE_STAGE=final` with the supply mesh, wires and fill
hidden, shows the four banks in light blue, the class table and the four
bank queues in olive, and the standard cells of the west column and the two
strips as grey outlines.

The documents are in `doc/`: the Rate control engine specification, the
Rate control engine interface, the Design review, the Integration notes,
Port budgets, Floorplan, and Releases, with the history of each release
and the items left open.

## Targets and results

Each figure names the run that measured it. Runs release-3 and release-4
rebuilt the layouts of releases 1.0 and 1.1 and of the grade from clean
checkouts, equal to those of runs release-2, grade-bank-2 and grade-top-5, and
run release-4 also the derivative's, and signed them off again. The release 1.1 column gives the
figure of release 1.0 in parentheses where ECO 1 moved it. The derivative's
column is that of its signed-off bank and top (runs f2048-bank-4 and
f2048-top-5, layouts of commit 2ffcb5a) and of their flat timing (run
f2048-flat-2). Its placed cells leave out the tap cells, as the other columns
do.

| target | required | release 1.1 | run, commit | 1,250 MHz grade | run | 2,048-flow derivative | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock | 1.19 GHz; grade 1.25 GHz; derivative 1.19 GHz | 0.840 ns |  | 0.800 ns |  | 0.840 ns |  |
| event rate | 1.0 a cycle | 1.0000 | top-signoff-4, 81f1d4a | 1.0000 | grade-top-5 | 1.0000 | f2048-top-5 |
| query rate | 1.0 a cycle | 1.0000 | top-signoff-4, 81f1d4a | 1.0000 | grade-top-5 | 1.0000 | f2048-top-5 |
| pacing answer latency | at most 9 cycles | 7 | top-signoff-4, 81f1d4a | 7 | grade-top-5 | 7 | f2048-top-5 |
| rate loop | at most 18 cycles | 16 | bank-signoff-4, 43bfc92 | 16 | grade-bank-2 | 16 | f2048-bank-4 |
| bank setup slack, SS, extracted | at least 0 | +24.2 ps (release 1.0: +25.3 ps) | release-2, eb15190 | +28.0 ps | grade-bank-2 | +25.3 ps | f2048-bank-4 |
| bank hold slack, FF, extracted | at least 0 | +6.7 ps | release-2, eb15190 | +6.4 ps | grade-bank-2 | +7.8 ps | f2048-bank-4 |
| top setup slack, SS, extracted | at least 0 | +16.9 ps | release-2, eb15190 (release 1.0: top-signoff-4) | +12.5 ps | grade-top-5 | +11.5 ps | f2048-top-5 |
| top hold slack, FF, extracted | at least 0 | +6.9 ps | release-2, eb15190 (release 1.0: top-signoff-4) | +7.7 ps | grade-top-5 | +8.0 ps | f2048-top-5 |
| query inputs at the top, setup SS and hold FF | at least 0 |  |  | +11.6 ps and +17.0 ps | grade-top-5 (make interface-timing) | +14.1 ps and +21.1 ps | f2048-top-5 (make interface-timing) |
| flat timing across both levels | setup and hold met at SS and FF | setup +19.2 ps SS, +151.3 ps FF; hold +6.8 ps FF, +26.4 ps SS; both modes | release-2, eb15190 (release 1.0: rebudget-1, 237ac9c) | setup +3.4 ps SS, +125.5 ps FF; hold +6.9 ps FF, +28.3 ps SS; both modes | grade-flat-2 | setup +5.9 ps SS, +136.2 ps FF; hold +8.1 ps FF, +28.2 ps SS; both modes | f2048-flat-2 |
| bank port budgets | one set, one rebudget, held at all four instances | 0 of 68 delays outside their budget; least margin 6.2 ps | rebudget-1, 237ac9c | first set of the grade, not changed; 0 of 68 delays outside it | grade-flat-2 | first set and one rebudget (from run f2048-flat-1); 0 of 68 delays outside the rebudget; least margin 7.3 ps | f2048-flat-2 |
| static drop | 3% in all: 0.5% bank, 2.5% top | bank 0.42%, top 2.21% (2.63% added) | release-2, eb15190 | bank 0.43%, top 2.32% (2.75% added) | grade-bank-2, grade-top-5 | bank 0.29%, top 2.00% (2.29% added) | f2048-bank-4, f2048-top-5 |
| power at the workload | bank at most 39.0 mW, engine at most 184 mW (ECO 1 goals); grade and derivative none | bank 38.6 mW, engine 181.6 mW (release 1.0: 41.8 and 194.7 mW) | release-2, eb15190 | bank 40.5 mW, engine 191.0 mW | grade-bank-2, grade-top-5 | bank 49.6 mW, engine 225.6 mW | f2048-bank-4, f2048-top-5 |
| bank means against the top's | within 15 ps | -10.4 to -8.1 ps at SS, -13.3 to -6.7 ps at FF | own checks (make own-checks), c9792a7 | +3.5 to +10.6 ps at SS, +7.3 to +11.7 ps at FF | own checks, grade-top-5 | -12.8 to +2.4 ps at SS, -14.0 to +6.7 ps at FF | own checks, f2048-top-5 |
| port registers against their level's mean | within 42 ps; grade 40 ps | bank 3.4 ps, top 14.2 ps | bank-signoff-4, top-signoff-4 | bank 3.4 ps, top 11.1 ps | grade-bank-2, grade-top-5 | bank 1.7 ps, top 6.0 ps | f2048-bank-4, f2048-top-5 |
| SLVT share | at most 35% | bank 10.6%, top 7.2% | own checks (make own-checks), c9792a7 | bank 8.6%, top 9.1% | own checks, grade-top-5 | bank 5.9%, top 7.6% | own checks, f2048-top-5 |
| bank outline | 1:2, 54% at RTL freeze; derivative die at most 9,300 um2 | 57.888 x 113.940 um die (6,595.8 um2), 54.3% at floorplan, 59.6% routed | bank-signoff-4 | same outline, 62.3% routed | grade-bank-2 | 68.472 x 135.000 um die (9,243.7 um2), 54.2% at floorplan, 58.2% routed | f2048-bank-4 |
| top outline | about 2.4:1, channels at most 12 um; derivative die at most 63,000 um2 | 335.664 x 139.860 um (46,946 um2), channels 10.8 um, 65.2% | top-signoff-4 | same outline and channels, 65.5% | grade-top-5 | 386.208 x 160.920 um (62,149 um2), channels 10.776 to 10.824 um, 66.4% | f2048-top-5 |
| bank cells | 21,000 estimated, 28,000 at most | 12,136 synthesized, 13,530 placed (release 1.0: 12,116 and 13,472) | release-2, eb15190 (release 1.0: bank-signoff-4) | 13,111 synthesized, 15,026 placed | grade-bank-2 | 13,537 synthesized, 15,126 placed | f2048-bank-4 |
| top cells of its own | 15,000 estimated, 30,000 at most | 11,705 synthesized, 16,910 placed | release-2, eb15190 (same layout as top-signoff-4) | 13,837 synthesized, 18,382 placed | grade-top-5 | 12,761 synthesized, 17,330 placed | f2048-top-5 |
| coverage, lines and branches | 90% | bank 99.3% and 99.2%, top 99.2% and 98.7% | bank-signoff-4, top-signoff-4 | bank 99.3% and 99.2%, top 99.2% and 98.7% | grade-bank-2, grade-top-5 | bank 99.3% and 99.2%, top 99.2% and 98.8% | f2048-bank-4, f2048-top-5 |
| mutants caught | 85% and 70% | ECO bank 27 of 30 and 19 of 20, top on it 29 of 30 and 17 of 20 (release 1.0: bank 28 and 19, top 29 and 19) | mutants-2, mutants-1 | bank 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20 | grade-bank-2, grade-top-5 | bank 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20 | f2048-bank-4, f2048-top-5 |
| hold cells at the top |  | 382 behind the inputs (was 802), of 1,097 in all | top-hold-1, 81f1d4a | 1,032 in all | grade-top-5 | not counted |  |

Paths through the memories and the memories' power rest on typical-only
views and stated figures, so those figures are estimates. The flow's
extraction is one set of RC rules for every corner, as the kit gives. The
top is signed off against the bank's Liberty views, which a `[[rebuilt]]`
entry holds to the bank's layout. Flat timing is the project's own check.

## Status

Closed. Release 1.3 is commit 4623768: release 1.1, the 1,250 MHz grade and
the 2,048-flow derivative. From a clean checkout of it, `make signoff
SIGNOFF_ARGS=--release` rebuilt releases 1.0 to 1.2 with final layouts equal
to those of run release-3, built the derivative, and gave `SIGNOFF PASS` with
the release bars on all eight configurations. Every own check passed (60
steps, 0 failed), the hand-off views of the three products were written, and
nothing was pending (run release-4, 63 minutes). The derivative's layouts are
those of its signed-off runs f2048-bank-4 and f2048-top-5, and its flat timing
met every bank port budget after the single rebudget (run f2048-flat-2).
Later commits add records, documents and the proof step of the top's
survivors 7 and 102, which passed on its own at commit 07655a7.

Open in releases 1.1 and 1.2 (Releases, Open items):

- Mutants in the scrubber, its read enables and the cadence survive the
  full-width benches and are caught only by the reduced-width scrubber test,
  which sign-off does not run (run record Mutants of the ECO 1 bank). The
  top's survivors 7 and 102 change no output, as proofs at their modules and
  the top's outputs in every bench run show, and stay survivors in sign-off's
  own count (run record Survivors 7 and 102 of the top).
- The DRC deck checks a draw of windows in each sign-off run, and the windows
  that no draw took were not run.
- Sign-off's comparison of the bank's RTL and netlist rests on random
  simulation for part of the pacing product, though the equivalence checks
  and the project's own proofs pass.
- The grade's flat setup slack at SS is 3.4 ps, on the query inputs (run
  grade-flat-2).
- The scrubber's protection against a wrapped count at full width rests on
  the specification's derivation and the reduced-width test, and no run
  reaches it.

Open in the derivative:

- Bank mutants 1, 9, 13 and 99 and top mutants 92 and 93 change only the
  scrubber. The full-width benches cannot show them, and the scrubber test
  at `TIME_BITS` 15 catches every one, but sign-off cannot run that test
  (run record Derivative function checks).
- Top mutants 17 (the upper half's read enable held high) and 103 (the
  event pipeline's utilization register loaded in every cycle) change no
  output in any bench run and were not proved equivalent by sign-off (run
  record Derivative function checks). Mutant 103 is the release's 102 in the
  same module, proved at the release's widths (run record Survivors 7 and 102
  of the top). Mutant 17 has no proof.
- Flat setup slack at SS is 5.9 ps, on the top's hop lane, which sign-off
  reads at 11.5 ps on the top alone. The difference was not traced path by
  path (run f2048-flat-2).
- The DRC deck checked 36 of the bank's 98 windows and 133 of the top's 663,
  and the windows outside that draw were not run (runs f2048-bank-4 and
  f2048-top-5).

## Building

The flow needs the tools that the README in `tools/` lists with their
versions and steps, and the installed sign-off command, `signoff`, which
judges every level. `build/` holds every result.

| command | result |
|---|---|
| `make` | both levels to GDS with ECO 1, in the grade and in the derivative, and the hand-off views of release 1.1 in `build/handoff/release-1.1`, of the grade in `build/handoff/grade-1250` and of the derivative in `build/handoff/f2048`: GDS, bank LEF and Liberty, netlists, SPEF, stand-alone SDC, flat timing reports, budget record and a manifest |
| `make signoff` | both levels of release 1.0 from a clean checkout to GDS, ECO 1 on them, the 1,250 MHz grade to GDS, the check of the layouts of releases 1.0 to 1.2 against run release-3, the derivative to GDS, `signoff` on all eight configurations (each level as released, with ECO 1, in the grade and in the derivative), and the own checks on the ECO layouts, the grade's and the derivative's |
| `make grade` | the 1,250 MHz grade in `build/grade1250`: `grade-bank`, `grade-views` and `grade-top`, the bank and top to GDS on the grade's constraints and settings |
| `make gds LEVEL=... GRADE=_1250 BUILD=build/grade1250` | one level of the grade; any own check takes `GRADE=_1250 BUILD=build/grade1250` likewise |
| `make f2048` | the 2,048-flow derivative in `build/f2048`: `f2048-source` (release 1.1's sources with the patches of `f2048/` in `build/f2048/source`), `f2048-bank`, `f2048-views` and `f2048-top` |
| `make gds LEVEL=... GRADE=_f2048 BUILD=build/f2048` | one level of the derivative |
| `make f2048-scrubber`, `f2048-scrubber-fails`, `f2048-check-floorplan`, `f2048-equivalence` | the derivative's scrubber test at `TIME_BITS` 15 and its failing case on the release 1.0 scrubber, the floorplan check of its bank, and its bank netlist proved equal to the RTL |
| `make interface-timing LEVEL=rce_top` | setup and hold of the top's feedback, query and answer interfaces at SS, TT and FF on the final layout |
| `make eco` | ECO 1: the patched sources in `build/eco1/source`, their synthesis, the patch in the routed bank, its views and the top on it, in `build/eco1` |
| `make eco-equivalence`, `eco-scrubber`, `eco-image` | the ECO bank's netlist proved equal to the patched RTL, the patched scrubber test at reduced widths, the ECO bank's picture |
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
sign-off's early run. For the derivative it runs the lock, design and bench
checks of both configurations, the scrubber test with its failing case, and
the bank through placement with the floorplan check and its failing case,
equivalence of the placed netlist and sign-off's early run. It closes with
the count of passed and failed steps (31 steps, 0 failed, in 9 minutes on a
clean clone of commit 01843e5). The patch generator needs `z3`, which
`.ci/run` installs.

## Records

`runs/runs.csv` lists every run with the stage it reached, its slack, hold,
overflow, DRC count and area. A short record in `runs/` explains each run
that decided something, with excerpts of the sign-off reports.
`runs/signoff.csv` holds the recorded figures of the signed-off
configurations. `runs/release-3.layouts.sha256` holds the hashes of the six
final layouts of run release-3, which `make signoff` holds releases 1.0 to
1.2 to, `runs/release-2.layouts.sha256` those of the four of run release-2,
and `runs/release-4.layouts.sha256` those of all eight of run release-4.
