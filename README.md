# Rate control engine

The rate control engine of an 800 Gb/s NIC port turns switch feedback into a
transmit rate for each of 1,024 flows and paces the transmit scheduler against
those rates. Four identical hardened bank partitions (`rce_bank`, 256 flows
each) sit under one top level (`rce_top`) that normalizes feedback, reads class
parameters and queues events to the banks. It is built in ASAP7 for a core
clock of 1.19 GHz (0.840 ns), with 29 register-file and SRAM macros.

![routed top level](doc/images/rce_top_final.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, its review in `doc/design_review.rst`, and chip
integration in `doc/integration.rst`. Port budgets and their record are in
`doc/budgets.rst`, the top's floorplan in `doc/floorplan.rst`.

## Status

Both levels are routed to GDS. The bank partition is signed off
(`SIGNOFF PASS`, run bank-signoff-3 at commit d6dc9e6). The top is not signed
off: its last whole run passed 27 checks and failed DRC on one marker and the
record, and its `levels` check stays open until the top is rebuilt on the
signed-off bank. The RTL is not frozen.

| target | required | measured | run, commit |
|---|---|---|---|
| event rate | 1.0 a cycle | 1.0000 | top bench workload, 0067b72 |
| query rate | 1.0 a cycle | 1.0000 | top bench workload, 0067b72 |
| pacing answer latency | at most 9 cycles | 7 | top bench workload, 0067b72 |
| rate loop | at most 18 cycles | 16 | bank bench workload, d6dc9e6 |
| bank setup slack, SS, extracted | at least 0 | +23.3 ps | bank-signoff-3, d6dc9e6 |
| bank hold slack, FF, extracted | at least 0 | +6.8 ps | bank-signoff-3, d6dc9e6 |
| top setup slack, SS, extracted | at least 0 | +18.8 ps | top-signoff-1 (third run), 0067b72 |
| top hold slack, FF, extracted | at least 0 | +7.5 ps | top-signoff-1 (third run), 0067b72 |
| bank static drop | 0.5% of the supply | 0.42% | bank-signoff-3 |
| top static drop | 2.5% of the supply | 2.08%, banks by their Liberty views | top-signoff-1 |
| bank means against the top's | within 15 ps | -5.1 to +10.1 ps at SS | top-signoff-1 |
| port registers against their level's mean | within 42 ps | bank 3.6 ps, top -3.9 to +9.4 ps | bank-signoff-3, top-signoff-1 |
| SLVT share | at most 35% | bank 9.7%, top 8.3% | bank-route-1, checks-placed-1 |
| bank outline | 1:2, 54% at RTL freeze | 57.888 x 113.940 um die, 54.2% at floorplan, 60.4% routed | bank-signoff-3 |
| top outline | about 2.4:1, channels at most 12 um | 335.664 x 139.860 um, channels 10.8 um | top-signoff-1 |
| bank cells | 21,000 estimated | 12,051 synthesized, 14,023 placed | bank-size-1, bank-signoff-3 |
| top cells of its own | 15,000 estimated | 11,723 synthesized, 17,450 placed | top-signoff-1 |
| coverage, lines and branches | 90% | bank 99.3% and 99.2%, top 99.2% and 98.7% | landing checks, 0067b72 |
| mutants caught | 85% and 70% | bank 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | mutants-1 |

Paths through the memories and the memories' power rest on typical-only views
and stated figures, so those figures are estimates.

Open:

- the top's last DRC marker (rule V0.M1.AUX.3 in one cell of the west column)
  and its `--record` run, and a top rebuilt and signed off on the signed-off
  bank (`signoff/pending`);
- the top's drop counting the banks' own power, estimated at 2.6 to 2.8%
  against 2.5%, which likely needs a denser bump map;
- flat timing across both levels on the routed layouts, and the single
  rebudget from it; the placed flat run met every bank port group
  (`runs/top-flat-1.rst`);
- RTL freeze;
- three bank mutants in the scrubber's write path, which act only after
  2^29 idle cycles, and two top mutants that change no output
  (`runs/mutants-1.rst`).

## Building

The flow needs the tools in `tools/README.rst` and the installed sign-off
command, `signoff`, which judges every level. `build/` holds every result.

| command | result |
|---|---|
| `make` | both levels to GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each, and the own checks on the final layouts |
| `make gds LEVEL=rce_bank` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS of the bank |
| `make bank-abstract` | the bank's abstract LEF and SS, TT and FF timing views |
| `make gds LEVEL=rce_top` | the top on the bank's views |
| `make scan-sim`, `reset-sim`, `flat-timing`, `own-checks` | scan shift through every chain, reset from an unknown state, flat timing across both levels, and the targets that `signoff` does not measure |
| `make check-floorplan LEVEL=...` | floorplan, pin, macro, scan and layer targets of a placed level |
| `make slvt LEVEL=...` | SLVT share of the netlist and the placement |
| `make equivalence LEVEL=rce_bank` | the placed netlist proved equal to the RTL |
| `make size` | the bank synthesized at 128, 256 and 512 flows |
| `make sim LEVEL=...` | every bench run in the four-state simulator |
| `make image LEVEL=... IMAGE_STAGE=final` | a layout picture in `doc/images/` |
| `tests/scrubber/run.sh` | the scrubber test at reduced counter widths |

The test command is `make ci`. It runs the bench, coverage, mutants and design
checks of both levels through `signoff`, the bank's flow to placement with its
checks, the floorplan check's negative case, equivalence of the placed bank,
and sign-off's early run at both levels, and closes with the count of passed
and failed steps.

## Records

`runs/runs.csv` lists every run with the stage it reached, its slack, hold,
overflow, DRC count and area. A short record in `runs/` explains each run that
decided something, with excerpts of the sign-off reports.
`runs/signoff.csv` holds the figures of the signed-off bank.
