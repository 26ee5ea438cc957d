Derivative top sign-off
=======================

The derivative's top was laid out from release 1.1's sources with the
derivative's patch at 0.840 ns, on the derivative bank's abstract and timing
views, with the release's top stage scripts and the derivative's settings,
and signed off by ``signoff/rce_top_f2048.toml``. Its outline follows the
bank abstract and the strips as the release's does (Floorplan, Top of the
derivative), and its pacing pins and registers stand over the middle of the
bank row.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - bank under it
     - result
     - cause and change
   * - 1
     - placed bank, first budgets
     - placed at +35.7 ps on ideal clocks
     - trial only
   * - 2
     - routed bank, first budgets
     - sign-off passed all but ``levels`` (the bank's views were not yet
       committed) and ``record``: setup 16.8 ps, hold 7.7 ps, 225.7 mW,
       drop 1.93% and 1.96%
     - flat timing put two event ports of ``u_bank3`` outside their budgets,
       and the budgets were changed once (run record Derivative flat timing
       and rebudget)
   * - 3
     - bank on the rebudget
     - -42.8 ps on the flow's final timing, ``scrub_hold`` and ``pa_valid``
       outside their budgets in flat timing
     - the hop lanes' sums (``t3_hops`` to ``partial``) took 760 ps of logic
       in a ripple of full adders whose carry outputs drove at 50 to 65 ps of
       slew, and repair spent itself there. The top was synthesized at high
       effort with the full adder barred, the two levers of the 1,250 MHz
       grade
   * - 4
     - bank on the rebudget
     - +8.5 ps on the flow's final timing, flat -8.3 ps inside ``u_bank0``
       and ``core_rst_n`` of ``u_bank3`` at 146.9 ps against 135 ps
     - the bank was built without the full adder (run record Derivative bank
       sign-off), and the routed top is repaired against the bank port
       budgets on its extracted wires before fill (``flow/top/eco.tcl``),
       which took the budgeted setup from -2.6 to -1.2 ps
   * - 5
     - bank without the full adder
     - ``SIGNOFF PASS``, flat timing met at every bank port
     - signed off

Build 5's sign-off with ``--record``:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 689 s
    levels rce_bank build/signoff/rce_bank_f2048/report.json says PASS
    figures: bench_event_rate=1 bench_query_rate=1 bench_pacing_latency_cycles=7 synth_cells=12761 die_area_um2=62149 power_mw=225.59 period_ns=0.84 setup_slack_ns=0.011519 hold_slack_ns=0.008048
    SIGNOFF PASS rce_top_f2048: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - derivative
   * - setup slack at SS, hold at FF
     - 16.9 ps, 6.9 ps
     - 11.5 ps, 8.0 ps
   * - outline
     - 335.664 x 139.860 um
     - 386.208 x 160.920 um (62,149 um2), west column 77.760 um
   * - channels between banks
     - 10.8 um
     - 10.776 to 10.824 um
   * - top cells, synthesized and placed
     - 11,705, 16,910
     - 12,761, 17,330
   * - SLVT share, top and bank
     - 7.2%, 10.6%
     - 7.6%, 5.9%
   * - bank means against the top's, SS and FF
     - -10.4 to -8.1 ps, -13.3 to -6.7 ps
     - -12.8 to +2.4 ps, -14.0 to +6.7 ps
   * - port registers from the mean, SS
     - 14.2 ps
     - 6.0 ps
   * - static drop, top's share, worst rail
     - 2.21%
     - 2.00%

The query inputs keep 14.1 ps of setup at SS and 21.1 ps of hold at FF on the
top alone (``make interface-timing LEVEL=rce_top GRADE=_f2048
BUILD=build/f2048``).

Power grid and bumps
--------------------

The top keeps the release's mesh (M7 to M9 straps at their widest and closest
pitch) over the larger outline, and is fed from bumps designed again for the
derivative's power. The release's map of four bumps a rail, scaled to the
derivative's outline, dropped over the top's share of 2.5% (run
f2048-bumps-1, ``signoff run ... --only power,ir`` on a copy of the
configuration with those sources):

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 344 s
            fail drop/VDD: 2.8969 % (at most 2.5), 20.3 mV at u_bank0 (111.996, 80.817)
            fail drop/VSS: 3.0617 % (at most 2.5), 21.4 mV at u_bank0 (111.996, 80.433)

Six bumps a rail, on a checkerboard of six columns and two rows, stand
128.7 um apart along a row for each rail, against 193.1 um for the release's
map on this outline. The signed-off top drops
1.95% on VDD and 2.00% on VSS, and the bank 0.29% and 0.27%, 2.29% in all
against 3%. The source points are written by ``scripts/bump_sources.py``
from the final DEF (Integration notes, Derivative of 2,048 flows).

Power at the workload
---------------------

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (release-2)
     - derivative
   * - each bank (``u_bank0`` to ``u_bank3``)
     - 38.6 mW
     - 49.6 mW
   * - the top's own cells and memories
     - 27.4 mW
     - 27.1 mW
   * - engine
     - 181.6 mW
     - 225.6 mW

The banks' register files carry the difference: ten 128-word macros a bank
at 2.0 mW each of stated power in place of 10.4 mW, and the pacing and rate
state arrays' accesses. The per-half clock gates keep about 11.4 mW a bank
off the clock pins of the halves that an access does not address (run record
Derivative bank sign-off). These figures rest on typical-only memory views
and stated macro power, so they are estimates.

Not run: DRC of the windows that sign-off's draw did not take, and a drop
analysis at the chip's own bump map.
