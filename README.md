# Rate control engine

The rate control engine of an 800 Gb/s NIC port turns switch feedback into a
transmit rate for each of 1,024 flows and paces the transmit scheduler against
those rates. Four identical hardened bank partitions (`rce_bank`, 256 flows
each) sit under one top level (`rce_top`) that normalizes feedback, reads class
parameters and queues events to the banks. It is built in ASAP7 for a core
clock of 1.19 GHz (0.840 ns), with 29 register-file and SRAM macros.

![placed top level](doc/images/rce_top_place.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, its review in `doc/design_review.rst`, and chip
integration in `doc/integration.rst`. Port budgets are in `doc/budgets.rst`
and the top's floorplan in `doc/floorplan.rst`.

## Status

Both levels are at full size and placed at 0.840 ns on their designed
floorplans, with scan flops swapped in and stitched. Neither level has a clock
tree, routing or GDS yet, and nothing is signed off.

| target | required | measured | run, commit |
|---|---|---|---|
| event rate | 1.0 a cycle | 1.0000 | top bench workload, c95ef10 |
| query rate | 1.0 a cycle | 1.0000 | top bench workload, c95ef10 |
| pacing answer latency | at most 9 cycles | 7 | top bench workload, c95ef10 |
| rate loop | at most 18 cycles | 16 | bank bench workload, c95ef10 |
| bank setup slack at SS, placed, ideal clocks | at least -42 ps | +29.7 ps, TNS 0 | bank-place-3, 6ec6be5 |
| top setup slack at SS, placed, ideal clocks | at least -42 ps | +27.8 ps, TNS 0 | top-place-3, 6ec6be5 |
| bank cells | 21,000 estimated | 12,051 synthesized, 14,218 placed | bank-size-1, bank-place-3 |
| top cells of its own | 15,000 estimated | 11,332 synthesized, 15,571 placed | top-place-3 |
| SLVT share | at most 35% | bank 14.0%, top 12.3% (placed) | bank-place-3, top-place-3 |
| bank outline | 1:2 at 54% | 57.888 x 113.940 um die, 58.9% placed | bank-place-3 |
| top outline | about 2.4:1, channels at most 12 um | 336.960 x 140.400 um, channels 10.8 um | top-place-3 |

Timing figures use placed wires, ideal clocks and typical-only memory views,
so they are estimates. Hold is not repaired yet (bank -18.7 ps at SS with
ideal clocks).

Closed for this stage: the specification and reference model, the RTL of both
levels, a self-checking bench for each level with its figures, mutants at both
levels, constraints for the functional and shift modes, and the flow through
placement with the floorplan and scan checks, equivalence of the placed bank
netlist with its RTL, and sign-off's early run at both levels.

Open:

- clock trees, routing, GDS, the bank's hand-off views from a routed bank,
  and the full sign-off run at both levels;
- the bank port budgets, which the placed top does not meet
  (`runs/top-budgets-1.rst`); flat timing across both levels and the single
  rebudget;
- hold repair, power and IR drop, coverage;
- mutants of the scrubber's datapath cannot be shown by a bench at full
  counter widths, because a scrub writes only after 2^29 idle cycles; the own
  scrubber test at reduced widths covers that logic.

## Building

The flow needs the tools in `tools/README.rst` and the installed sign-off
command, `signoff`, which judges every level. `build/` holds every result.

| command | result |
|---|---|
| `make place LEVEL=rce_bank` | synthesis, floorplan, power grid, scan and placement of the bank |
| `make bank-abstract` | the bank's abstract LEF and SS, TT and FF timing views |
| `make place LEVEL=rce_top` | the top on the bank abstract |
| `make check-floorplan LEVEL=...` | floorplan, pin, macro, scan and layer targets of a placed level |
| `make slvt LEVEL=...` | SLVT share of the netlist and the placement |
| `make equivalence LEVEL=rce_bank` | the placed netlist proved equal to the RTL |
| `make size` | the bank synthesized at 128, 256 and 512 flows |
| `make image LEVEL=...` | the placed layout picture in `doc/images/` |
| `tests/scrubber/run.sh` | the scrubber test at reduced counter widths |

The test command is `make ci`. It runs the bench, mutants and design checks of
both levels through `signoff`, the bank's flow to placement with its checks,
the floorplan check's negative case, equivalence, and sign-off's early run at
both levels, and closes with the count of passed and failed steps.

## Records

`runs/runs.csv` lists every run with the stage it reached, its slack, hold,
overflow, DRC count and area. A short record in `runs/` explains each run that
decided something.
