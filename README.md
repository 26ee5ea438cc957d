# Rate control engine

The rate control engine of an 800 Gb/s NIC port turns switch feedback into a
transmit rate for each flow and paces the transmit scheduler against those
rates. Four identical hardened bank partitions (`rce_bank`) sit under one top
level (`rce_top`), which normalizes each feedback event, reads its class
parameters and queues it to the bank that owns the flow. The engine is built
in ASAP7 from one RTL as several products. Release 1.1 holds 1,024 flows (256
a bank) with 29 register-file and SRAM macros at 1.19 GHz. Release 1.2 added a
speed grade at 1.25 GHz, which release 1.2.1 lays out again on release 1.1's
pins, and release 1.3 a derivative of 2,048 flows (512 a bank, 45 macros) at
1.19 GHz. Release 1.4.1 is release 1.1 laid out again on release 1.1's pins
with spare cells at both levels, and ECO 2, a change of the `line_rate`
register, made on its top in the metal layers alone. Releases 1.1.1, 1.2.2,
1.3.1 and 1.4.2 are these four products with ECO 3, which makes the core reset
clear the class staging register, made on each routed top: with 36 new cells
on the first three and on four spare cells in the metal layers on release
1.4.2. They replace releases 1.1, 1.2.1, 1.3 and 1.4.1.

<img src="doc/images/rce_top_final.png" width="480" alt="routed top level">

The picture is the routed top of run top-signoff-4 (commit 81f1d4a), drawn
by `make image LEVEL=rce_top IMAGE_STAGE=final` with the supply mesh, wires
and fill hidden. The four banks are light blue, the class table and the four
bank queues olive, and the standard cells of the west column and the two
strips grey.

The documents in `doc/` are the Rate control engine specification, the Rate
control engine interface, the Design review, the Integration notes, Port
budgets, Floorplan and [Releases](doc/releases.rst), which has the history and
open items of each release.

## Targets and results

The figures are those of the signed-off layouts. The banks' are those of
releases 1.1, 1.2.1, 1.3 and 1.4.1, whose layouts run release-7 rebuilt and
signed off, and the tops' those of run eco3-2, the four ECO 3 tops built and
signed off at commit d9b8ace, whose stage commit 14b387a keeps. Run release-9
rebuilt all of them from a clean checkout of commit a03a4bf, which holds
14b387a's sources, with the same final DEFs and the same figures, and signed
them off again with the release bars. Each cell names the run that measured its figure. Bank and top figures
are given in that order. Figures of paths through the memories and of the
memories' power are estimates, because the memories are modelled by
typical-only views and stated figures. Releases gives every target of each
product and its run in the section of the release.

| target | required | 1.1.1 | 1.2.2, 1,250 MHz grade | 1.3.1, 2,048 flows | 1.4.2, spare base with ECO 2 |
| --- | --- | --- | --- | --- | --- |
| clock period | 1.19 GHz, grade 1.25 GHz | 0.840 ns (release-2) | 0.800 ns (grade-pins-2) | 0.840 ns (f2048-top-5) | 0.840 ns (spare-base-2) |
| staging register after a core reset | cleared | cleared (eco3-2) | cleared (eco3-2) | cleared (eco3-2) | cleared (eco3-2) |
| events and queries a cycle | 1.0 each | 1.0000 (eco3-2) | 1.0000 (eco3-2) | 1.0000 (eco3-2) | 1.0000 (eco3-2) |
| pacing answer latency | at most 9 cycles | 7 (eco3-2) | 7 (eco3-2) | 7 (eco3-2) | 7 (eco3-2) |
| rate loop | at most 18 cycles | 16 (bank-signoff-4) | 16 (grade-pins-1) | 16 (f2048-bank-4) | 16 (spare-base-2) |
| setup at SS | at least 0 | +24.2, +16.9 ps (release-2, eco3-2) | +24.6, +5.7 ps (grade-pins-1, eco3-2) | +25.3, +11.5 ps (f2048-bank-4, eco3-2) | +26.7, +25.6 ps (spare-base-2, eco3-2) |
| hold at FF | at least 0 | +6.7, +6.9 ps (release-2, eco3-2) | +6.5, +7.7 ps (grade-pins-1, eco3-2) | +7.8, +8.0 ps (f2048-bank-4, eco3-2) | +5.5, +7.6 ps (spare-base-2, eco3-2) |
| flat setup at SS, hold at FF | at least 0 | +19.2, +6.8 ps (eco3-2) | +9.7, +5.5 ps (eco3-2) | +5.9, +8.1 ps (eco3-2) | +16.4, +5.9 ps (eco3-2) |
| bank ports outside their budget | none, after one rebudget at most | 0 of 68, the release's set (eco3-2) | 0 of 68, the grade's set unchanged (eco3-2) | 0 of 68, the derivative's set (eco3-2) | 0 of 68, the release's set (eco3-2) |
| static drop, both levels added | at most 3% | 2.63% (release-2, eco3-2) | 2.73% (grade-pins-1, eco3-2) | 2.29% (f2048-bank-4, eco3-2) | 2.63% (spare-base-2, eco3-2) |
| placed cells | at most 28,000 and 30,000 | 13,530, 16,946 (release-2, eco3-2) | 14,947, 17,751 (grade-pins-1, eco3-2) | 15,126, 17,366 (f2048-bank-4, eco3-2) | 13,971 and 17,736, with 360 and 1,053 spares, 12 of the top's used (spare-base-2, eco3-2) |
| cells of ECO 3 | | 36 added (eco3-2) | 36 added (eco3-2) | 36 added (eco3-2) | 4 spares, no cell added, removed, moved or resized (eco3-2) |
| pins against release 1.1's | the same in releases 1.1.1, 1.2.2 and 1.4.2 | release 1.1's, by sign-off's frozen check and pins-compare (eco3-2) | the same, by pins-compare (eco3-2) | own interface, the same as release 1.3 (eco3-2) | the same, by sign-off's frozen check and pins-compare (eco3-2) |
| channels between banks | at most 12 um | 10.8 um (top-signoff-4) | 10.776 to 10.8 um (grade-pins-2) | 10.776 to 10.824 um (f2048-top-5) | 10.776 to 10.8 um (spare-base-2) |
| engine power at the workload | at most 184 mW in releases 1.1.1 and 1.4.2 | 181.6 mW (eco3-2) | 190.2 mW (eco3-2) | 225.6 mW (eco3-2) | 182.1 mW (eco3-2) |

## Status

Releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2 (commit 14b387a) are signed off and
replace releases 1.1, 1.2.1, 1.3 and 1.4.1. Each is the release before it with
ECO 3 made on its routed top, so the core reset clears the class staging
register, which had no reset in every earlier release. The banks, every pin,
the constraints and the port budgets are those of the releases before.
Sign-off passed on the four ECO 3 tops with their `frozen` tables (run
eco3-2), flat timing of each met setup and hold at SS and FF in both modes
with every bank port inside its product's unchanged set, and release 1.4.2
took four spare cells and added, removed, moved and resized no cell against
the spare base. Run release-9, `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of commit a03a4bf (release 14b387a with documents and run
records), passed 101 steps with none failed in 247 minutes: SIGNOFF PASS
under the release bars on all eleven configurations, the four ECO 3 tops
among them, layouts equal to those of runs release-7 and eco3-2, the pins of
releases 1.1.1, 1.2.2 and 1.4.2 kept from release 1.1, and the hand-off of the
four products.

No check fails, and the items left open are listed in Releases, Open items. A
few scrubber mutants, and one of the derivative's clock gate enables, survive
the full-width benches and are caught only by reduced-width or module tests,
which sign-off cannot run. The derivative's top mutant 103 leaves every bench
output unchanged and is proved so only at the release's widths. DRC is run on
a draw of windows. Sign-off compares part of the pacing product and of the
hop lanes with their netlists by random simulation only, though the
equivalence proofs pass. The grade's top has 5.7 ps of setup at SS on its
query inputs alone (9.7 ps flat), and the derivative's flat setup at SS is
5.9 ps on its hop lane. No run reaches the scrubber's wrapped count at full
width. The staging run's failure on the released RTL is shown by a make step
in the four-state simulator only.

## Building

The flow needs the installed sign-off command, `signoff`, which judges every
level, and the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst). Every result
goes to `build/`.

| command | result |
| --- | --- |
| `make` | every product to GDS, with its hand-off views in `build/handoff/` |
| `make signoff` | every product rebuilt to GDS, `signoff` on all eleven configurations, and the own checks |
| `make ci` | the landing checks (50 steps, 0 failed, in 36 minutes on a clean clone of commit a03a4bf with an empty home folder, beside a release run on the same machine) |
| `make gds LEVEL=rce_bank`, `make gds LEVEL=rce_top` | one level to GDS, the top on the bank's views |
| `make own-checks` | the targets that `signoff` does not measure |
| `make sim LEVEL=...` | every bench run in the four-state simulator |
| `make eco`, `make grade`, `make f2048`, `make spare`, `make metal` | ECO 1, the grade, the derivative, the spare base and ECO 2, each in its own build folder |
| `make eco3` | ECO 3 on the top of every product, in `build/eco3` |

Releases, Building, lists every other command.

Every run is a row of `runs/runs.csv`. The short record in `runs/` of each
series of runs that decided something gives the reports, the diagnosis and
the figures before and after (grade-top-5 is in `runs/grade-top-1.rst`, for
example).
