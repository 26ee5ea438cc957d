Floorplan
=========

The top level ``rce_top`` holds the four bank instances in one row, west to
east, and wraps its own logic around them in an L. A west column holds the
feedback ingress, the class table, the hop lanes and the four bank queues. A
south strip under the banks carries the event buses and the clock trunk to the
banks' south pins. A north strip over the banks carries the configuration bus
and the pacing query and answer buses, with the pacing registers at the middle
of the north edge. The ring node and the configuration registers sit in the
south-west corner beside the ring pins.

Over a bank the top can route only on M7, which runs north to south, because
the bank abstract blocks M1 to M6 and M8 and M9 carry the power mesh. Every
east-west bus therefore runs in one of the two strips, and the strip heights
follow from the bus widths.

The figures below are those of the layout that signed off on the single
rebudget (run record Top signed off on the single rebudget), on the abstract
of the routed bank, unless another run is named.

Outline
-------

The outline is built from the bank abstract, the two strip heights and the
aspect ratio of 2.4. The height is the sum of the south strip, the bank and the
north strip, rounded up to whole rows (0.27 um). The width is 2.4 times the
height, rounded to whole sites (0.054 um). The banks, the three channels and a
small east margin are taken from the width, and the west column takes the rest.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - bank abstract
     - 57.888 x 113.940 um
     - routed bank, 1:2, 54.3% utilization at its floorplan
   * - south strip
     - 14.04 um (52 rows)
     - event buses, see below
   * - north strip
     - 11.88 um (44 rows)
     - pacing registers, see below
   * - die and core
     - 335.664 x 139.860 um
     - 518 rows of 6,216 sites, aspect 2.400
   * - channels
     - 10.800, 10.776 and 10.800 um
     - 10.8 um, with each bank origin moved onto the M5 track phase
   * - east margin
     - 2.184 um
     - 2.16 um less the track snap of bank 3
   * - west column
     - 69.552 um
     - 335.664 - 4 x 57.888 - 3 x 10.8 - 2.16

Track use in the strips
-----------------------

A strip routes its east-west wires on M4 (0.048 um pitch) and M6 (0.064 um
pitch). M2 is left to the cell pins and rails. The M6 power straps take
0.672 um in every 5.4 um, so M6 keeps 88% of its tracks. At 60% use a strip
then carries 20.7 wires for each micron of height.

The south strip is loaded most just east of the west column, where all four
event buses run side by side. Each bank takes 68 wires there (``ev_valid``,
``ev_data``, ``ev_credit``, ``core_rst_n`` and ``bank_ready``), and
``scan_en`` runs along with them, 273 wires in all. That needs 13.2 um, and the
strip is 14.04 um. The scan ports of each bank come straight up from the south
pins below it and do not run along the strip.

The north strip carries 109 wires at its busiest point, beside the pacing
registers: the configuration bus (39), the query bus (22), the query valids of
two banks and the answers of two banks (23 each, with ``scrub_hold``). That
needs 5.3 um. The strip is 11.88 um because the query register T1q, the answer
register and the flow delay line must lie within 30 um of their pins (see
Timing budget in the specification), so the strip also holds that logic and
the buffers of the pin paths.

The global route of the routed top finished with no overflow. Its use was
11.5% of the M4 tracks and 9.7% of the M6 tracks over the whole die. The
tightest spot, at 114% of what the detailed router can fill, lies over bank
queue 0, from (59.3, 8.0) to (61.6, 10.3) um, and 0.1% of the die is above
100%.

Macros
------

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - placement
   * - ``u_bank0``
     - 69.552, 14.040
     - R0
     - north pins toward the middle of the north edge
   * - ``u_bank1``
     - 138.240, 14.040
     - R0
     - as ``u_bank0``
   * - ``u_bank2``
     - 206.904, 14.040
     - MY
     - mirrored, north pins toward the middle
   * - ``u_bank3``
     - 275.592, 14.040
     - MY
     - as ``u_bank2``
   * - class table
     - 0.000, 96.816
     - MY
     - north-west corner, pins east
   * - bank queues 0 to 3
     - 56.872, from 2.160
     - R0
     - one column beside ``u_bank0``, pins west, queue 0 lowest

The bank orientation is chosen from the abstract. Where its pacing pins lie
east of its centre, the two western banks stand in R0 and the two eastern banks
are mirrored, so that all four answer buses are short toward the middle.

Each bank origin lies on the M5 track phase of the top, so that the bank's M5
pins sit on the top's tracks. For R0 the origin is a multiple of the 0.048 um
pitch. A mirrored bank has its pins on the tracks only where the origin equals
twice the track offset less the bank width, modulo the pitch.

The bank queues stand on the south edge so that queue 0 is next to the south
strip. The memories block only M1 to M4, so wires cross over the queues and
the class table on M5 to M7.

Placement constraints
---------------------

Soft placement blockages cover the three channels, the strip between the
queue column and ``u_bank0``, and the east margin. The placer keeps logic out
of them, and repair buffers may still go there.

Two regions hold the placement of registers that the floorplan fixes:

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - members
   * - ``corner``
     - 0, 0 to 54.712, 35.64
     - ``u_ring_node`` and ``u_config``
   * - ``pacing``
     - 137.832, 127.98 to 197.832, 139.86
     - ``u_pacing_port``

The regions are made in the placement stage, after the scan swap, because the
swap replaces each flop by a new instance that would leave its group.

The 1,250 MHz grade adds one region a bank, ``event0`` to ``event3``, over the
bank's width and the 3.24 um of the south strip under it (12 rows, the upper
four of them cut away by the bank's keep-out). Each holds the 66 bank-side
registers of its event link (``ev_valid``, ``ev_data`` and ``credit_return``).
The release's builds make no such region.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - span (um)
   * - ``fb_*``
     - west
     - 2 to 94.82, below the class table
   * - ``pq_*``, ``pa_*``
     - north
     - 143.83 to 191.83, the middle 48 um
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - south
     - 2 to 41.73
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, chains 16 to 19
     - south
     - 43.73 to 67.55
   * - chains 4b to 4b + 3 of bank b
     - south
     - under bank b, 2 um in from its edges

Horizontal pins are on M4 and vertical pins on M5. Releases 1.1, 1.2.1 and
1.4.1 share every pin place at both levels. The spare base and the grade of
release 1.2.1 take them from tables of release 1.1's final layouts
(``flow/pins/``) in place of the pin placer.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - rows
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - cell straps, and the memories' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - cell straps
   * - M7
     - 0.544
     - 5.4
     - straps joining M6 to M8, over the banks too
   * - M8
     - 2.0
     - 6.0
     - mesh over the whole die
   * - M9
     - 2.0
     - 6.0
     - mesh over the whole die, fed at the bumps

Each bank is fed from M9 through M8 and M7 straps onto its M6 supply straps,
and each memory from the M5 straps onto its M4 pins. The vias from M6 to M7
and from M8 to M9 are given an explicit cut pitch (0.34 by 0.08 um and
0.114 um), because the default via arrays break the via spacing rules above
M6.

The supplies are fed at the bump positions of the integration notes, each
bump as nine source points on a 20 um grid over its 40 um pad. The first
grid, with M8 and M9 at 1.6 um on a 21.6 um pitch and no M7, dropped 8.0% on
VDD (run record First full sign-off of the top). The mesh above drops 2.373%
on VDD and 2.271% on VSS, within the top's share of 2.5%, with each bank
counted at the 41.8 mW of its own workload run. With the bank's own 0.42%
the two levels add to 2.79%.

Utilization
-----------

The top's own logic holds 16,910 cells in the final layout (3,153 of them
scan flops) and 4,634 tap cells. The cells take 2,454 um2, split as follows.

.. list-table::
   :header-rows: 1

   * - area
     - free area (um2)
     - cells (um2)
     - density
   * - west column
     - 8,089
     - 1,912
     - 24%
   * - south strip
     - 3,736
     - 322
     - 9%
   * - north strip
     - 3,161
     - 213
     - 7%
   * - channels and east margin
     - 3,938
     - 7
     - 0.2%

The west column is sized by the aspect ratio and not by its logic, so it is
less than a quarter full.

Derivative of 2,048 flows
-------------------------

The derivative's bank holds ten ``fakeregfile_128x64`` in place of the
release's four 128x64 and two 64x64 register files (specification, Derivative
of 2,048 flows). Both levels are laid out again. The bank's floorplan is a
script of its own, ``flow/floorplan_f2048.tcl``, and the top is built by the
release's script from the derivative's bank abstract.

Bank of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The bank's outline is drawn from its synthesized area, as the release's is:
cells and macros at 54% utilization and 1:2, the width in steps of four sites
(0.216 um) and the height in pairs of rows (0.54 um), with a margin of
1.08 um to the die. The first synthesis (run record Derivative trial at
placement) gave 12,547 cells of 1,816.0 um2, so (1,816.0 + 2,809.0) / 0.54 =
8,565 um2 of core at 1:2, a core of 65.448 x 131.220 um and a die of
67.608 x 133.380 um (9,017.6 um2). Flat timing then required the bank to be
synthesized with the full adder barred, which took it from 12,503 to 13,537
cells, and the outline grew with it (run record Derivative bank sign-off). The signed-off
bank of run f2048-bank-4 has the outline below.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - standard cells
     - 13,537 cells at synthesis
     - synthesis without the full adder
   * - macros
     - 2,809.0 um2
     - ten register files of 8.36 x 33.6 um
   * - core
     - 66.312 x 132.840 um (8,808.9 um2)
     - cells and macros at 54% and 1:2, rounded up
   * - die
     - 68.472 x 135.000 um (9,243.7 um2)
     - core with the margin, against the limit of 9,300 um2

The outline check measures 54.2% at the floorplan, and the routed bank fills
58.2% of its core.

A column of the core's height holds three register files, which take
3 x 33.6 + 2 x 0.48 = 101.76 um with the release's gaps of 0.48 um. Four
would need 135.84 um against 132.84 um, so the ten macros stand in four
columns, two at each side of the core, with the logic between them.

The columns follow the data flow. The event pins are on the south edge and
the pacing pins on the north edge, as in the release. The rate state arrays,
which the event pipeline reads and writes, stand at the south end, and the
pacing arrays at the north end. The rate copy arrays, which the event
pipeline writes and the pacing pipeline reads, stand in the middle row of the
outer columns. Array 0 of each pair stands in the west pair of columns and
array 1 in the east, as in the release. The two halves of a 256-word array
stand side by side at one height, so that the address, the enables and the
select reach both at about one distance. The middle of the inner columns is
left to logic.

.. list-table::
   :header-rows: 1

   * - column
     - south row
     - middle row
     - north row
     - orientation
   * - west, outer
     - rate state 0, half 1
     - rate copy 0
     - pacing 0, half 1
     - MY
   * - west, inner
     - rate state 0, half 0
     - logic
     - pacing 0, half 0
     - MY
   * - east, inner
     - rate state 1, half 0
     - logic
     - pacing 1, half 0
     - R0
   * - east, outer
     - rate state 1, half 1
     - rate copy 1
     - pacing 1, half 1
     - R0

The outer columns are flush with the west and east core edges. The south row
stands at the bottom of the core, the north row at its top and the middle row
at its centre, each on a multiple of 0.048 um, so that the macros' M4 pins lie
on M4 tracks. Every macro keeps a halo of 2.0 um.

A register file has its 210 signal pins on one long edge, on M4, 0.144 um
apart (every third M4 track) over 31.8 um of its 33.6 um, and blocks M1 to M4
over its whole area. MY in the west and R0 in the east turn every pin edge
toward the centre. The inner column's pins face the logic directly, and so do
those of the rate copies in the middle row. The pins of the outer column's
other macros face the back of the inner macro, and their wires cannot pass
it on M4. M5 runs north to south, so they cross the inner macro on M6, which
runs east to west at a pitch of 0.064 um, and change layers in the channel
between the two columns.

Over the inner macro's 33.6 um, M6 has 525 tracks. The bank's M6 supply
straps (0.288 um wide, in pairs 0.096 um apart every 5.4 um) take 12 of every
84 with their spacing, which leaves about 450, and the 210 wires use less
than half of them.

In the channel each wire rises from its pin's M4 track through M5 to a free
M6 track. The pins and the M6 tracks have different pitches, so most wires
need a jog on M5 shorter than one M6 pitch, and the jogs of neighbouring pins
do not overlap. Under an M6 strap pair five or six pins have no M6 track at
their height, and their jogs of up to 0.8 um to the nearest free tracks above
and below overlap, each on its own M5 track. With every pin taken in order to
its nearest free M6 track, no height needs more than six M5 tracks, at any
position of the straps. The bank's M5 straps (0.12 um wide, in pairs 0.072 um
apart every 2.7 um) take eight tracks of 0.048 um where a pair crosses the
channel. A channel under 2.3 um wide meets at most one pair, so the wires
need 6 + 8 = 14 tracks, or 0.67 um.

The floorplan keeps a channel of 4.32 um (90 tracks) behind each inner macro,
less 8 nm that bring the inner column onto whole M5 tracks from the outer
one, and blocks it to cells over the height of the south and north rows. It
holds the halos of both macros side by side, and with one or two strap pairs
in it at least 74 tracks remain for jogs that need six. The inner column
stands 12.672 um (264 M5 tracks) from the outer one, with a channel of
4.312 um. An inner column 12.68 um from the outer one put its pins between
two M5 tracks, and the first route left 213 violations there (run record
Derivative trial at placement).

The south pins (events, clock, reset, credit, status and scan) and the north
pins (configuration, query and answer) stand between the inner columns, at
least 1.0 um clear of their halos. The event data is split at the middle of
the south edge, bits 31:0 west of the clock and reset pins and bits 63:32
east of them. On the north edge the configuration pins stand west, the query
pins in the middle 8 um and the answer pins east. The bank's grid is that of
the release: rails on M1 and M2, M5 straps in pairs every 2.7 um, M6 straps
every 5.4 um that are the block's supply pins, and the macros' M4 supply pins
taken from the M5 straps.

Top of the derivative
~~~~~~~~~~~~~~~~~~~~~

The top keeps the release's arrangement with the larger banks, built by the
release's floorplan script from the derivative's bank abstract and the two
strips. The figures below are those of the signed-off top of run
f2048-top-5, on the abstract of the signed-off bank (run record Derivative
top sign-off). On the bank of the first synthesis the top was 382.320 x
159.300 um with a west column of 77.328 um (run record Derivative trial at
placement).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - bank abstract
     - 68.472 x 135.000 um
     - the derivative's signed-off bank
   * - south strip
     - 14.04 um (52 rows)
     - as in the release
   * - north strip
     - 11.88 um (44 rows)
     - as in the release
   * - die and core
     - 386.208 x 160.920 um (62,149 um2)
     - 596 rows of 7,152 sites, aspect 2.400, against the limit of
       63,000 um2
   * - channels
     - 10.776, 10.824 and 10.776 um
     - 10.8 um, with each bank origin moved onto the M5 track phase
   * - east margin
     - 2.184 um
     - 2.16 um less the track snap of bank 3
   * - west column
     - 77.760 um
     - 386.208 - 4 x 68.472 - 3 x 10.8 - 2.16

The routed top fills 66.4% of its core.

The strip heights are those of the release, because the buses are as wide.
The south strip carries the same 273 wires. The north strip carries 110 wires
at its busiest point, beside the pacing registers, one more than in the
release because the banks' query index has 9 bits, and they need 5.3 um of
its 11.88 um. The bank's pacing pins lie east of its centre, so ``u_bank0``
and ``u_bank1`` stand in R0 and ``u_bank2`` and ``u_bank3`` are mirrored, as
in the release.

In the release, the pacing pins and registers stand at the middle of the
die. The west column lies on one side of the bank row only, so the middle of
the die lies west of the middle of the bank row, in the derivative by 37.8 um
(193.104 against 230.892 um). ``u_bank3`` would then stand much further from
the pacing registers than ``u_bank0``, and the farthest bank sets the pacing
budgets. The derivative's settings (``PACING_OVER_BANKS`` in
``flow/settings_f2048.mk``) put the pacing pins within 24 um of the middle of
the bank row, and the region of the pacing registers (``u_pacing_port``)
60 um wide over it in the north strip. The nearest and the farthest banks
then stand at about one distance on either side (Port budgets, Bank ports of
the derivative of 2,048 flows). The release's builds do not set it and keep
their layouts. On the signed-off top the pacing pins lie from 206.99 to
226.09 um.

Spare cells
-----------

The spare base of release 1.4.1 is release 1.1 laid out again with groups of
spare cells at both levels, so that a later change of function can be made in
the metal layers alone (specification, Spare cells). Its outlines, macro
places, strips, regions, power grid and bump sources are those of the
release. Its pins are placed from a table of release 1.1's final layout of
each level (``flow/pins/``, written by ``make pin-tables`` from those
layouts), not by the pin placer, whose places follow the netlist: in release
1.4 it moved 144 of the bank's 163 signal pins and 459 of the top's 497. The groups are placed by a stage of their own
(``flow/spares.tcl``), which runs after global placement and before the
scan stitch, the repairs and detailed placement, so that the legalizer and
the router treat a spare as any other cell.

Kinds of a group
~~~~~~~~~~~~~~~~

Most of the logic of both levels is RVT (in the bank of release 1.1, 2,828
of the inverters and 1,181 of the AO32 cells, against 278 and 85 in SLVT),
so the gates of a group are RVT. A change of a few gates needs inversion,
buffering, two- to four-input NAND and NOR for decodes, an AND-OR and an
OR-AND of two pairs, an exclusive OR and a register. The groups hold the
cells below. The library's only four-input NAND and NOR are the ``xp75``
sizes, which synthesis and repair do not use, so they are placed by name.
The flop is the scan flop that every register of the design uses, in its
LVT flavour. The tie-high cell gives a constant 1 to a change that needs one.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - standard group
     - decode group
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 3
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 1
   * - NAND2, NAND3, NAND4
     - ``NAND2x1``, ``NAND3x1``, ``NAND4xp75`` (RVT)
     - 1 each
     - 2 each
   * - NOR2, NOR3
     - ``NOR2x1``, ``NOR3x1`` (RVT)
     - 1 each
     - 2 each
   * - NOR4
     - ``NOR4xp75_ASAP7_75t_R``
     - 1
     - 3
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1`` (RVT)
     - 1 each
     - 1 and 2
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 1
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 1
   * - tie-high, tie-low
     - ``TIEHIx1``, ``TIELOx1`` (RVT)
     - 1 each
     - 1 each
   * - all
     -
     - 15
     - 25

A decode group carries the zero detect of a 19-bit field, such as ECO 2's,
with room to spare: four NOR4 and a NOR3 take the field, a NAND4 and an
inverter join their outputs, and an OAI22 merges the result with the
inverted bit 0. The two decode groups beside the configuration registers
hold six NOR4 between them.

ECO 2 takes eight spares from the groups ``corner6`` and ``corner7``, and
ECO 3 four more (a NAND2 and an inverter of ``corner5``, a NOR4 of ``g18``
and an inverter of ``corner4``), which leaves 1,041 of the top's 1,053 spares
free. A spare counts as free only while its output is open and every input
is on its group's tie-low net.

The tie-low cell of a group drives one net, ``spare_<group>_low``, which
holds every input of the group's spares, the flop's clock, data, scan enable
and scan input too. Outputs have no net. Spare gates and their tie nets are
marked do-not-touch, so that no repair or sizing changes them. The spare
flops are not marked, because a marked flop stops the clock tree builder.
The scan stitch leaves out every instance named ``spare_*``, so no spare flop
is on a chain, and the project's scan checks leave them out as well.
Instances are named ``spare_<group>_<kind>_<index>``.

Grid and counts
~~~~~~~~~~~~~~~

The groups stand in rows across the core at a pitch of about 15 um in the
bank and 20 um in the top. Each row is cut by the macros, their halos and the
banks into free spans, and each span of 8 um or more gets points at most a
pitch apart. A cell then lies within about half the diagonal of a grid cell
of a group centre, and the spare check holds every cell to 11 um of one in
the bank and 14.5 um in the top. A cell that global placement leaves out of
reach gets a group of its own, and extra groups stand where a change is most
likely. A group whose point falls inside a placement region of the top
(``corner`` or ``pacing``) takes the region's name and joins its group, as
the port buffers do, or the legalizer would push it out.

In the bank the core is 111.780 um high, so seven rows stand 15.97 um apart.
The macro columns leave a band of 35.0 um between their halos, which takes
three points 11.67 um apart, and the band above the macros takes four across
the full width, 13.93 um apart. The distance from a point to the corner of its grid
cell is then at most (5.84\ :sup:`2` + 7.99\ :sup:`2`)\ :sup:`1/2` = 9.9 um.
Two more groups stand at the centres of the event pipeline's stage valid
bits with the event buffer (``event1``) and of the pacing pipeline's control
with the scrubber (``pace1``).

In the top the die is 139.860 um high, so seven rows stand 19.98 um apart,
one in each strip and five across the bank row. The strips take 16 and 17
points over their 335.7 um, the west column three a row, and each of the
three channels between the banks (10.8 um) one a row, for the repair and
clock buffers that the later stages put there.

.. list-table::
   :header-rows: 1

   * - level
     - on the grid
     - extra
     - for reach
     - groups
     - spares
     - spare area
   * - bank
     - 22
     - 2 (event, pacing control)
     - 0
     - 24
     - 360 (24 flops)
     - 47.2 um2, 2.2% of 2,149 um2
   * - top, west column and strips
     - 48
     - 3 (two decode groups, pacing)
     - 3
     - 54
     -
     -
   * - top, channels
     - 15
     -
     -
     - 15
     -
     -
   * - top
     - 63
     - 3
     - 3
     - 69
     - 1,053 (69 flops)
     - 138.4 um2, 5.4% of 2,565 um2

Of the top's groups, eight lie in the ``corner`` region (six of the grid and
the two decode groups, at the centres of the configuration registers and of
the ring node) and four in the ``pacing`` region. The first estimate of about
50 groups in the top counted the west column and the strips only. The
channels, which held 17 buffers in the release's top, add 15.

The counts are those of release 1.4.1. The groups for reach follow global
placement: release 1.4, on other pin places, had one in the top (67 groups,
1,023 spares). The spare base's final layouts hold, beside the spares,
13,611 logic cells in the bank and 16,683 in the top, against 13,530 and
16,910 in release 1.1. The largest distance from a cell to a group centre is
10.25 um in the bank and 13.81 um in the top. The grid groups' placed
centres lie within about 2 um of their planned points. Two of the top's reach
groups, ``g56`` and ``g57``, were planned at cells in the 4.3 um gap between
the queue macros and ``u_bank0``, which holds no site, and the legalizer put
them west of the queue column, about 11 and 12.4 um from their points; the
spare check's reach figure counts their placed centres (run record Spare base
on release 1.1's pins).
