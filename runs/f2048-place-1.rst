Derivative trial at placement
=============================

The derivative was synthesized from release 1.1's sources with its own patch
(512 flows a bank) at 0.840 ns, with the release's synthesis script and
libraries, and placed with the release's stage scripts and the derivative's
bank floorplan. Placed timing is at SS with scan flops, clock gates, the 5%
derates and 25 ps of setup uncertainty, on ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rce_bank``
     - ``rce_top``
   * - synthesized cells, on a copy of the release's bank constraints
     - 12,547
     -
   * - synthesized cells, on the derivative's first budgets
     - 12,486 (1,813.2 um2)
     - 11,453 (1,768.8 um2)
   * - core from 54% and 1:2
     - 65.448 x 131.220 um (die 67.608 x 133.380 um)
     - 382.320 x 159.300 um, west column 77.328 um
   * - utilization of cells and macros at the floorplan
     - 53.8%
     -
   * - placed cells
     - 15,082
     - 15,330 (after the tree)
   * - placed setup slack before repair
     - -55.5 ps
     - not written by the top's stage
   * - placed setup slack after repair
     - +24.3 ps
     - +33.1 ps

The release's bank placed at +27.3 ps after repair and 14,114 cells. The
derivative's worst paths before repair are the release's: the refill product
of the pacing pipeline (``stage_rate`` to ``p4_low_product``) and the
divider's remainder stages, all within reach of repair.

The first route of the bank (run f2048-bank-place-1) left 213 violations, all
at the pins of the inner macro columns (shorts and spacing on M4 and V4 at
x = 22.1 um). A macro's pins are 24 nm wide at its edge, and the inner
column's origin, 12.68 um from the outer one, put its pins between two M5
tracks, so no via could land on them. The floorplan now steps the inner column
a whole number of M5 tracks (12.672 um, a channel of 4.312 um) from the outer,
and the next route was clean.

Stages that a register file launches
------------------------------------

Each 256-word array is two macros, and its read data passes a 2:1 select by
the registered address bit. The outer half (``g_half[1]``) sits beyond the
inner half and the channel. ``make macro-paths`` gives the worst setup slack
of the paths through each macro's read data, placed with estimated wires and
then on the final layout with extracted wires and the built tree.

.. list-table::
   :header-rows: 1

   * - array
     - half
     - placed (ps)
     - final (ps)
     - endpoint on the final layout
   * - ``u_pacing0``
     - inner
     - 40.5
     - 47.4
     - ``p3_elapsed``
   * - ``u_pacing0``
     - outer
     - 39.6
     - 41.4
     - ``p3_elapsed``
   * - ``u_pacing1``
     - inner
     - 32.5
     - 49.3
     - ``p3_elapsed``
   * - ``u_pacing1``
     - outer
     - 35.0
     - 42.6
     - ``p3_elapsed``
   * - ``u_rate_copy0``
     - one macro
     - 161.8
     - 157.4
     - ``stage_rate[3]``
   * - ``u_rate_copy1``
     - one macro
     - 160.9
     - 144.9
     - ``stage_rate[3]``
   * - ``u_rate_state0``
     - inner, outer
     - 357.3, 334.7
     - 373.9, 356.1
     - ``e3_word``
   * - ``u_rate_state1``
     - inner, outer
     - 354.4, 338.2
     - 374.6, 356.4
     - ``e3_word``

The same report on the release's placed bank gives 42.8 and 45.1 ps for its
two pacing arrays. The outer halves are 6 to 18 ps behind the inner ones on
the final layout, and the pacing read into the elapsed-time stage keeps at
least 41.4 ps, so the layout levers that the plan lists (Vt under the cap,
sizing, placement of the select) were left to the flow's own repair, and no
register was added after the arrays. The rate loop stays 16 cycles and the
pacing answer 7.

Not run: useful skew on the bank's internal paths, which the slack did not
need.
