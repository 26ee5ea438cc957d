Integration notes
=================

The engine is handed to the chip as one hardened block, ``rce_top``, with a
die of 335.664 x 139.860 um in ASAP7. It contains four instances of a second
hardened block, ``rce_bank`` (57.888 x 113.940 um), in one row, and its own
class table and four bank queues. Signals are routed on M2 to M7, and the
power mesh uses M8 and M9. The ports, registers and transfers are specified
in the :doc:`interface`.

The block is handed over as release 1.1, which is release 1.0 with ECO 1.
The ECO changes logic inside the bank only. The bank keeps its outline, pins,
pin order, clock tree and the places of all its other cells, and the top's
layout is unchanged, so the figures of the layout, clocks and scan chains
below hold for both releases. They are those of the layouts that signed off
on the single rebudget (run records Bank signed off on the single rebudget,
Top signed off on the single rebudget), unless another run is named. Power
and drop are given for each release. Release 1.2 adds a faster grade with
layouts of its own, and what differs for it is given in Speed grade
1,250 MHz. Release 1.3 adds a derivative of 2,048 flows, given in Derivative
of 2,048 flows.

Pins of rce_top
---------------

Positions are pin centres along the edge from the south-west corner of the
die, taken from the routed layout. Pins on the west edge are on M4, and pins
on the north and south edges are on M5.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - clock
     - edge
     - position (um)
   * - ``fb_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 70.86
   * - ``fb_data``
     - in
     - 256
     - ``core_clk``
     - west
     - 2.03 to 94.76
   * - ``fb_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - 81.90
   * - ``pq_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - 165.04
   * - ``pq_flow``
     - in
     - 10
     - ``core_clk``
     - north
     - 165.13 to 182.60
   * - ``pq_len``
     - in
     - 14
     - ``core_clk``
     - north
     - 177.71 to 186.44
   * - ``pq_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - 143.92
   * - ``pa_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - 181.74
   * - ``pa_grant``
     - out
     - 1
     - ``core_clk``
     - north
     - 189.90
   * - ``pa_flow``
     - out
     - 10
     - ``core_clk``
     - north
     - 179.34 to 182.41
   * - ``pa_rate``
     - out
     - 20
     - ``core_clk``
     - north
     - 190.00 to 191.82
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 16.24
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - 15.08
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - 24.49
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - south
     - 17.00 to 26.32
   * - ``ring_node_id``
     - in
     - 6
     - static
     - south
     - 26.22 to 26.80
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - 29.68
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - south
     - 15.18 to 29.58
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 54.06
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - 67.50
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south
     - 53.96
   * - ``scan_in[19:16]``
     - in
     - 4
     - ``core_clk``, bit 19 ``ring_clk``
     - south
     - 43.88 to 44.17
   * - ``scan_out[19:16]``
     - out
     - 4
     - ``core_clk``, bit 19 ``ring_clk``
     - south
     - 56.56 to 56.84
   * - ``scan_in``, ``scan_out`` of chains 4b to 4b + 3
     - in, out
     - 4 each
     - ``core_clk``
     - south
     - under ``u_bank`` b: 82.00 to 83.92, 150.73 to 152.65, 250.38 to
       252.30, 318.73 to 320.94
   * - ``VDD``, ``VSS``
     - supply
     -
     -
     - over the die
     - M9 mesh, see `Power grid`_

Pins of rce_bank
----------------

The bank abstract has every signal pin on M5 on its south or north edge.
Positions are from the bank's own south-west corner in R0. The instances
``u_bank2`` and ``u_bank3`` are mirrored (MY), so their pins lie at 57.888 um
less these positions. The supplies are 21 M6 straps of each rail across the
width of the bank (1.08 to 56.81 um), which the top reaches from its M7
straps.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - clock
     - edge
     - position (um)
   * - ``scan_in``
     - in
     - 4
     - ``core_clk``
     - south
     - 12.49 to 13.45
   * - ``scan_out``
     - out
     - 4
     - ``core_clk``
     - south
     - 14.03 to 14.41
   * - ``bank_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - 16.62
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south
     - 17.87
   * - ``ev_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - 19.02
   * - ``ev_data``
     - in
     - 64
     - ``core_clk``
     - south
     - 18.44 to 41.29
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - 27.47
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 27.56
   * - ``ev_credit``
     - out
     - 1
     - ``core_clk``
     - south
     - 30.44
   * - ``cfg_max_stage``
     - in
     - 3
     - ``core_clk``
     - north
     - 15.08 to 16.24
   * - ``cfg_burst_cap``
     - in
     - 16
     - ``core_clk``
     - north
     - 19.50 to 22.86
   * - ``cfg_line_rate``
     - in
     - 20
     - ``core_clk``
     - north
     - 19.69 to 22.48
   * - ``pq_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - 24.78
   * - ``pq_flow``
     - in
     - 8
     - ``core_clk``
     - north
     - 22.96 to 25.07
   * - ``pq_len``
     - in
     - 14
     - ``core_clk``
     - north
     - 23.15 to 24.40
   * - ``pa_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - 35.82
   * - ``pa_grant``
     - out
     - 1
     - ``core_clk``
     - north
     - 34.96
   * - ``pa_rate``
     - out
     - 20
     - ``core_clk``
     - north
     - 35.05 to 37.26
   * - ``scrub_hold``
     - out
     - 1
     - ``core_clk``
     - north
     - 36.30

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift mode
   * - ``core_clk``
     - 840 ps (1.19 GHz)
     - 10 ns
   * - ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns

Every crossing between the two clocks ends in a two-flop synchronizer or in
registers held stable until an acknowledge, so the chip needs no relation
between them. Each clock has its own tree inside the block, which starts at
its pin.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of the block is the mean clock arrival at its
registers, taken from the clock pin. It is given below as sign-off reported
it, in the same figures for both modes. The chip's tree can balance the block
against its other sinks with it.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` (ps)
     - ``ring_clk`` (ps)
   * - SS
     - 276.6
     - 79.8
   * - TT
     - 212.0
     - 57.7
   * - FF
     - 176.2
     - 46.2

Each bank has its own tree behind its ``core_clk`` pin. The bank's Liberty
views give its insertion delay as a ``min_clock_tree_path`` and a
``max_clock_tree_path`` of ``core_clk``, each a table over the slew at the
pin. The top takes the midpoint of the two at the slew of each bank pin, and
its tree drives the pin earlier than the top's own mean by that amount, so
that the bank's mean lands on the top's. Where the tree builder leaves the
pin too early, delay buffers are placed in front of it until the worst
corner comes no closer. The mean of each bank must lie within 15 ps of the
top's (specification, Clocking).

.. list-table::
   :header-rows: 1

   * - corner
     - bank insertion at zero slew, min to max (ps)
     - bank insertion at the pin's slew (ps)
     - arrival at the bank pins (ps)
     - bank means against the top's (ps)
   * - SS
     - 104.3 to 123.0
     - 121.4 to 121.9
     - 140.1 to 142.2
     - -10.4 to -8.1
   * - TT
     - 78.4 to 92.9
     - 91.5 to 91.9
     - 104.4 to 110.0
     -
   * - FF
     - 64.0 to 76.4
     - 74.5 to 74.7
     - 85.6 to 92.1
     - -13.3 to -6.7

The zero-slew figures are those of the rising edge in the bank's Liberty
views. The insertion at the pin's slew and the arrivals come from the clock
report of the layout flow. The last column is the flat measurement of both
levels with extracted parasitics, made by the own clock checks (``make
own-checks CHECK_STAGE=final``) on the same layouts. It is the same in both
modes and was not made at TT.

Resets
------

Both resets are active low and may be asserted at any time, asynchronously
to either clock. The release is synchronized inside the block by two flops on
the reset's own clock. The registers are reset synchronously, so both clocks
must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - a reset of this domain alone
   * - ``core_rst_n``
     - ``core_clk``
     - 20 ns, 16 ``core_clk`` cycles and three ``ring_clk`` cycles
     - clears the pipelines, queues, credits and configuration registers of
       the top and the banks, and the banks initialize their arrays again
   * - ``ring_rst_n``
     - ``ring_clk``
     - 20 ns, 16 ``core_clk`` cycles and three ``ring_clk`` cycles
     - clears the ring node, and the core domain keeps working

The minimum covers three ``ring_clk`` cycles for the ring side to see a core
reset, the synchronizers on both sides and the reset stages of the core
pipelines. The state arrays, the queue storage and the class table keep their
contents through a core reset. The outcome at each port is given in the
interface description (Ready outputs around a core reset, Ring access against
a reset).

Connecting the interfaces
-------------------------

The surrounding logic must keep the following rules.

* The feedback source holds an event on ``fb_data`` until ``fb_ready`` is
  high at an edge. An event offered before ``fb_ready`` falls at the start of
  a core reset may be taken and then lost.
* The transmit scheduler may offer a query in every cycle and arbitrate on
  ``pq_ready``, which is a register. A query offered while ``pq_ready`` is
  low is ignored and must be offered again. The answer appears at the seventh
  ``core_clk`` edge after the edge that took the query.
* The burst cap must be at least the longest packet that the scheduler
  queries, because a longer packet is never granted.
* The ring master must leave empty slots on the ring for responses, send a
  request again when it is answered with status 3, and time out a request
  that is lost to a ring reset. After ``ring_rst_n`` rises it waits four
  ``ring_clk`` cycles before it sends a frame through the node.
  ``ring_node_id`` must be static while the ring runs.

Software brings the engine up in this order:

1. After the core reset, read ``status`` until bits 3:0 and bit 4 are set.
2. Write ``line_rate``, ``max_stage`` and ``burst_cap`` where they differ
   from their reset values. They must stay unchanged while traffic runs, and
   ``line_rate`` must not be zero.
3. For each class that events will carry, write ``class_low[e]`` and then
   ``class_high[e]``, with no other class word's write between the two.
4. Start the feedback and the queries.

In releases 1.0 to 1.4.1 the staging register keeps its value through a
core reset and holds no known value after power-up. Releases 1.1.1, 1.2.2,
1.3.1 and 1.4.2 clear it at the core reset, so there a ``class_high[e]``
write with no ``class_low`` write since power-up or the core reset takes a
low half of 0.

Port budgets of the bank
------------------------

The four bank instances share one abstract and one set of port budgets. The
budgets are input and output delays in the bank's constraints of both modes,
counted from the mean clock arrival at the bank's registers, and they include
the clock skew between the levels. They bind only the top's wiring to the
banks, which is part of the hardened block. The current budgets, their
derivation and their change, and the worst flat slack of each port group at
each instance, are kept in the budget record (Port budgets, Budget record).

Timing constraints
------------------

The timing constraints of both levels are given as the hand-off SDCs, one
for each mode. Each holds the committed constraints of its level and mode
line for line, with one change. The committed files count every port delay
from the mean clock arrival at the registers, through a helper of the
sign-off command that they source. Once the clock tree is built, the helper
names the register clock pin nearest that mean as the reference pin of the
delays, and the timer counts each port delay from the clock arrival at that
pin. In a hand-off SDC the ``source`` line is removed, and each call of the
helper is replaced by the pin that it resolved on the final layout, as
``-clock core_clk -reference_pin [get_pins {PIN}]``. The file then reads in
any timer. Its first lines name the committed file that it was written from.

Sign-off reads the committed constraints at one corner at a time, and the
nearest pin can differ between SS, TT and FF. A hand-off SDC serves every
corner, so it takes the pin whose distance from the mean is least at the
worst of the three corners, which is the helper's own rule when several
corners are loaded together. A comment above the line names the pin of each
corner. Where the pins differ, the port slack moves a little from that of
sign-off, because the timer credits the clock path that the launching or
capturing register shares with the reference pin (clock reconvergence
pessimism removal). On the layouts signed off on the single rebudget
(``make compare-sdc``, run record Hand-off views), the worst setup and hold
slack of the design, its inputs and its outputs, at each level, mode and
corner, moved by at most 0.9 ps, except the bank's setup in the scan shift
mode at TT, which fell by 6.3 ps against more than 7.6 ns of slack. With each
corner's own pin in place of the common one, every figure equalled that of
the committed constraints (a comparison on the layouts of commit 37d42a9).

The reference pins are those of one layout. The hand-off SDCs are written
again with every build of the hand-off views, and must not be used with
another netlist.

Scan
----

Scan is mux-D with 20 chains at the top, shifted at 100 MHz (10 ns) on both
clock pins with ``scan_en`` high. ``scan_en`` also enables every clock gate,
so the chip's test controller needs no other control. Chains stay within one
clock domain and need no lockup latch. Each bank has four chains on
``core_clk`` (``scan_in[3:0]``, ``scan_out[3:0]``), which the top passes to
its own pins.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - clock
     - length
   * - 4b + c (0 to 15)
     - chain c of ``u_bank`` b
     - ``core_clk``
     - 734
   * - 16
     - the top's core-domain registers
     - ``core_clk``
     - 1,008
   * - 17
     - the top's core-domain registers
     - ``core_clk``
     - 1,005
   * - 18
     - the top's core-domain registers
     - ``core_clk``
     - 1,003
   * - 19
     - the ring node and the ring side of the crossings
     - ``ring_clk``
     - 137

The lengths are those of the stitch after placement. A scan shift
simulation through every chain of the final netlists passed.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, with no power gating.
The top's mesh covers the whole die, banks included.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M9
     - 2.0
     - 6.0
     - vertical straps of both rails, the block's supply pins
   * - M8
     - 2.0
     - 6.0
     - horizontal straps of both rails
   * - M7
     - 0.544
     - 5.4
     - vertical straps joining M8 to the M6 straps of the top and the banks
   * - M6, M5
     - 0.288, 0.12
     - 5.4
     - cell straps of the top, and the memories' M4 supply pins from M5

The analysis fed the mesh on M9 at the bumps below, each bump as nine source
points on a 20 um grid over a 40 um pad, moved to the nearest M9 strap of its
rail. The chip's bump map must leave no point of the block farther from a
bump of each rail than these bumps do. Positions are bump centres from the
south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (x, y in um)
   * - VDD
     - (41.96, 34.97), (209.79, 34.97), (125.87, 104.90), (293.71, 104.90)
   * - VSS
     - (125.87, 34.97), (293.71, 34.97), (41.96, 104.90), (209.79, 104.90)

The static drop limit of 3% on each rail is shared between the levels,
0.5% inside a bank and 2.5% in the top, because the bank's drop adds to the
drop of the top's mesh at the bank's pins. The top's analysis counts each
bank at the power of the bank's own workload run.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
   * - ``rce_bank``
     - 0.5%
     - 0.420% (2.94 mV)
     - 0.418% (2.93 mV)
   * - ``rce_top``
     - 2.5%
     - 2.213% (15.5 mV)
     - 2.094% (14.7 mV)
   * - sum
     - 3%
     - 2.63%
     - 2.51%

Power at the workload, at TT:

.. list-table::
   :header-rows: 1

   * - release
     - each bank
     - whole engine
   * - 1.1 (release 1.0 with ECO 1)
     - 38.6 mW
     - 181.6 mW
   * - 1.0
     - 41.8 mW
     - 194.7 mW

The drops and the power of release 1.1 come from the sign-off runs of the ECO
bank and of the top on it (run record ECO 1, scrubber read cadence). ECO 1
has the scrubber read each pacing array once in 2^17 cycles in place of
every free cycle, which saves 1.6 mW in each pacing array. The drops of
release 1.0 were 0.42% and 2.37% on VDD.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - level
     - count
     - use
     - ports
     - stated power
   * - ``fakeregfile_128x64``
     - ``rce_bank``
     - 4 a bank
     - rate state and pacing state, two arrays each
     - 1R1W
     - 2.0 mW
   * - ``fakeregfile_64x64``
     - ``rce_bank``
     - 2 a bank
     - rate copy
     - 1R1W
     - 1.2 mW
   * - ``fakeregfile_64x64``
     - ``rce_top``
     - 4
     - bank queues
     - 1R1W
     - 1.2 mW
   * - ``fakeram_256x64``
     - ``rce_top``
     - 1
     - class table
     - single port
     - 2.5 mW

The 1R1W register files have separate read and write clocks, both from
``core_clk`` through a clock gate on each port's enable. The design requires
that a read at the edge that writes the same word returns the old word, with
the bits that the write masks off unchanged. The rate copy depends on this,
because an event's write of one flow's half of a word can meet a read of the
partner flow's half at the same edge. A replacement macro must keep this
rule, or the partner flow's rate is corrupted. The class table is never read
and written in one cycle. Simulation uses the project's models of the
macros, which follow these rules.

The kit gives the memories a typical view only. Timing uses it at every
corner with a derate of 10% in place of the 5% of the cells. Power adds the
stated figure of each macro to the Liberty energy of its gated clock edges.

Estimates
---------

These figures rest on models rather than on the layout alone, and are
estimates:

* every path that starts or ends at a memory, and every slack that such a
  path sets, because the memories have a typical view only,
* the power of the memories, and with it the power of both levels and the
  static drop, because the memories' power is the stated figure,
* the drop at the chip's bumps, because the bump positions above are assumed,
* the bank insertion delays and the top's sign-off timing at the bank pins,
  because they rest on the bank's Liberty views (the flat timing of both
  levels checks them),
* wire delays at SS and FF, because the kit gives one set of RC rules for
  every corner.

Hand-off views
--------------

``make handoff`` builds the hand-off folder, which holds the following
views.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``rce_top`` with the bank layouts merged, and ``rce_bank``
   * - LEF
     - abstract of ``rce_bank``
   * - Liberty
     - timing views of ``rce_bank`` at SS, TT and FF
   * - netlist
     - final Verilog netlists of both levels
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints of both levels in the functional and scan shift modes
   * - flat timing
     - reports of both levels timed flat, at SS and FF, in both modes
   * - budget record
     - the bank port budgets and their record
   * - manifest
     - the list of the folder's files

Speed grade 1,250 MHz
---------------------

Release 1.2 added a grade of the block in which ``core_clk`` runs at 800 ps
(1.25 GHz), and release 1.2.1 replaces its layouts. Both levels are laid out
again from the RTL of release 1.1, which does not change. The ports,
registers and transfers, the answer at the seventh ``core_clk`` edge after
its query, the resets and their minimum low time, and the number of scan
chains and their clocks are therefore those given above. So are the
outlines, the pin edges, the routing layers and the shares of the static
drop.

The grade's pins are release 1.1's at both levels. Both floorplans place
every signal pin (name, layer, shape and place) from release 1.1's final
layouts, and sign-off's ``frozen`` check of ``rce_bank_1250`` and
``rce_top_1250`` against those layouts keeps ``ports``, ``pins``,
``pin_order`` and ``outline`` (run record Grade on release 1.1's pins).
Releases 1.1, 1.2.1 and 1.4.1 therefore share their pins at both levels, and
the grade drops into a floorplan made for release 1.1. Release 1.2 (commit
c4a7f10) did not: its pin placer placed the pins from its own netlists, and
the same check finds 147 of the bank's 163 signal pins elsewhere (128 out of
release 1.1's order, largest move 9.60 um, ``ev_data[58]``) and 467 of the
top's 497 (410 out of order, largest move 90.53 um, ``fb_data[45]``, an
unread input) (run record Pins against release 1.1). Its layouts and
abstracts must not be mixed with those of release 1.2.1.

The figures above that come from a layout (insertion delays, chain lengths,
drops and power) are those of release 1.1. The grade's power is given below.
Its mean clock insertion delays, from the top's clock pin, are 270.7 ps at SS
and 165.4 ps at FF at the top's registers, and 119.1 to 119.7 ps at SS and
70.8 to 71.0 ps at FF inside each bank from the bank's clock pin (``make
own-checks`` on the layouts of release 1.2.1). Its other layout figures are
in the run record Grade on release 1.1's pins.

Clocks and external delays
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift mode
   * - ``core_clk``
     - 800 ps (1.25 GHz)
     - 10 ns
   * - ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns

The delays outside the block keep the share of the core period that they
have in release 1.1. They are requirements on the chip's logic at each
interface, counted from the block's mean clock arrival, and each minimum is
zero.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - release 1.1
     - 1,250 MHz grade
   * - feedback source
     - ``fb_valid``, ``fb_data``, ``fb_ready``
     - 380 ps
     - 362 ps
   * - transmit scheduler
     - ``pq_valid``, ``pq_flow``, ``pq_len``, ``pq_ready``, ``pa_valid``,
       ``pa_grant``, ``pa_flow``, ``pa_rate``
     - 546 ps
     - 520 ps
   * - ring master
     - ``ring_in_valid``, ``ring_in_data``, ``ring_node_id``,
       ``ring_out_valid``, ``ring_out_data``
     - 2 ns
     - 2 ns
   * - test controller, ``core_clk`` chains, functional mode
     - ``scan_en``, and ``scan_in`` and ``scan_out`` of chains 0 to 18
     - 168 ps
     - 160 ps
   * - test controller, ``ring_clk`` chain, functional mode
     - ``scan_in[19]``, ``scan_out[19]``
     - 1 ns
     - 1 ns

The feedback source and the transmit scheduler of a chip that uses the grade
must themselves close at 1.25 GHz, within 362 ps and 520 ps. A scheduler
that still needs the 546 ps of release 1.1 leaves the query inputs about
23 ps short. The pacing pins leave 255 ps inside the top for each of input
and output, against 269 ps at 1.19 GHz. In the scan shift mode every port
keeps a fifth of the 10 ns shift period, as in release 1.1.

Rate units
~~~~~~~~~~

Rates, the line rate among them, are counted in bytes a ``core_clk`` cycle
in Q7.13 (specification, Number formats), so their value in bits a second
follows the clock.

.. list-table::
   :header-rows: 1

   * - quantity
     - at 1.19 GHz
     - at 1.25 GHz
   * - one byte a cycle
     - 9.52 Gb/s
     - 10 Gb/s
   * - one rate unit (2^-13 bytes a cycle)
     - 1.162 Mb/s
     - 1.221 Mb/s
   * - unit of the additive step (4 rate units)
     - 4.65 Mb/s
     - 4.88 Mb/s
   * - reset value of ``line_rate``, 688,128 (84.0 bytes a cycle)
     - 800 Gb/s
     - 840 Gb/s
   * - ``line_rate`` for 800 Gb/s
     - 688,128 (84.0 bytes a cycle)
     - 655,360 (80.0 bytes a cycle)

Burst caps, packet lengths and credit are in bytes, and timestamps and base
RTT in ns, so they do not depend on the clock. The additive step of a class
word is counted in rate units, and its value in Mb/s grows with them.

Bring-up of the grade
~~~~~~~~~~~~~~~~~~~~~

Software brings the grade up in the order given in Connecting the
interfaces, except that step 2 must always write ``line_rate`` (address
0x002, bits 19:0, Q7.13 bytes a cycle). For 800 Gb/s the value is 655,360,
which is 80.0 bytes a cycle. Left at its reset value of 688,128, the line
rate is 840 Gb/s at 1.25 GHz, and every flow can be paced up to it.

Power of the 1,250 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at the workload is measured at TT with the benches run at 0.800 ns,
the grade's period, on the layouts of release 1.2.1. The grade has no power
goal. Its clocked power rises with the clock, and the goals of release 1.1
are not carried over.

.. list-table::
   :header-rows: 1

   * - instance
     - release 1.1 (mW)
     - 1,250 MHz grade (mW)
   * - each bank (``rce_bank``)
     - 38.6
     - 40.4
   * - top's own cells and memories
     - 27.4
     - 28.8
   * - whole engine (``rce_top``)
     - 181.6
     - 190.2

Derivative of 2,048 flows
-------------------------

Release 1.3 adds a derivative of the block for a port with 2,048 flows, 512
in each bank. Both levels are laid out again from the RTL of release 1.1 with
the derivative's patch, at the core clock of release 1.1 (840 ps). The
clocks, external delays, resets and their minimum low time, the number of
scan chains and their clocks, the pin edges and layers, the routing layers,
the shares of the static drop and the rules of Connecting the interfaces are
those given above for release 1.1. The figures that come from a layout (pin
positions, insertion delays, chain lengths, drops and power) are those of the
derivative's own layouts, signed off at both levels in runs f2048-bank-4 and
f2048-top-5 (layouts of commit 2ffcb5a, run records Derivative bank sign-off
and Derivative top sign-off). The top's die is 386.208 x 160.920 um and the
bank's 68.472 x 135.000 um. The outlines are derived in the floorplan document
(Floorplan, Derivative of 2,048 flows).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

``pq_flow`` and ``pa_flow`` are 11 bits wide, and the bank's ``pq_flow`` is 9
bits wide. Every other port keeps its width (interface description,
Derivative of 2,048 flows). The pins keep the edges and layers of release
1.1. The pacing pins (``pq_*`` and ``pa_*``) stand within 24 um either side
of the middle of the bank row (230.89 um from the west edge), not of the
middle of the die, and the scan pins of each bank's chains stand under that
bank.

Positions in the table below are pin centres along the edge from the
south-west corner of the die, taken from the final layout of run f2048-top-5.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - clock
     - edge
     - position (um)
   * - ``fb_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 76.52
   * - ``fb_data``
     - in
     - 256
     - ``core_clk``
     - west
     - 2.03 to 115.79
   * - ``fb_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - 91.12
   * - ``pq_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - 209.68
   * - ``pq_flow``
     - in
     - 11
     - ``core_clk``
     - north
     - 209.00 to 218.80
   * - ``pq_len``
     - in
     - 14
     - ``core_clk``
     - north
     - 220.72 to 226.09
   * - ``pq_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - 209.58
   * - ``pa_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - 218.12
   * - ``pa_grant``
     - out
     - 1
     - ``core_clk``
     - north
     - 206.99
   * - ``pa_flow``
     - out
     - 11
     - ``core_clk``
     - north
     - 215.72 to 218.70
   * - ``pa_rate``
     - out
     - 20
     - ``core_clk``
     - north
     - 207.08 to 208.91
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 29.48
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - 30.16
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - 27.76
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - south
     - 17.96 to 29.10
   * - ``ring_node_id``
     - in
     - 6
     - static
     - south
     - 27.08 to 28.43
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - 30.06
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - south
     - 16.24 to 30.83
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 57.71
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - 75.66
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south
     - 57.61
   * - ``scan_in[19:16]``
     - in
     - 4
     - ``core_clk``, bit 19 ``ring_clk``
     - south
     - 48.68 to 49.45
   * - ``scan_out[19:16]``
     - out
     - 4
     - ``core_clk``, bit 19 ``ring_clk``
     - south
     - 75.18 to 75.47
   * - ``scan_in``, ``scan_out`` of chains 4b to 4b + 3
     - in, out
     - 4 each
     - ``core_clk``
     - south
     - under ``u_bank`` b: 102.54 to 103.69, 182.12 to 182.89, 278.80 to
       279.56, 358.09 to 358.86
   * - ``VDD``, ``VSS``
     - supply
     -
     -
     - over the die
     - M9 mesh, see `Power of the derivative`_

The bank's positions are from its own south-west corner in R0, taken from the
final layout of run f2048-bank-4. Every signal pin is on M5. The instances
``u_bank2`` and ``u_bank3`` are mirrored (MY), so their pins lie at
68.472 um less these positions. The supplies are 25 M6 straps of each rail
across the width of the bank (1.08 to 67.39 um).

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - clock
     - edge
     - position (um)
   * - ``scan_in``
     - in
     - 4
     - ``core_clk``
     - south
     - 25.64 to 25.93
   * - ``scan_out``
     - out
     - 4
     - ``core_clk``
     - south
     - 25.16 to 25.45
   * - ``bank_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - 28.04
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south
     - 27.95
   * - ``ev_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - 29.29
   * - ``ev_data``
     - in
     - 64
     - ``core_clk``
     - south
     - 28.14 to 42.73
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - 33.32
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 33.42
   * - ``ev_credit``
     - out
     - 1
     - ``core_clk``
     - south
     - 35.24
   * - ``cfg_max_stage``
     - in
     - 3
     - ``core_clk``
     - north
     - 27.28 to 27.47
   * - ``cfg_burst_cap``
     - in
     - 16
     - ``core_clk``
     - north
     - 28.72 to 30.16
   * - ``cfg_line_rate``
     - in
     - 20
     - ``core_clk``
     - north
     - 25.84 to 28.62
   * - ``pq_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - 31.50
   * - ``pq_flow``
     - in
     - 9
     - ``core_clk``
     - north
     - 30.25 to 31.31
   * - ``pq_len``
     - in
     - 14
     - ``core_clk``
     - north
     - 30.44 to 37.84
   * - ``pa_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - 39.28
   * - ``pa_grant``
     - out
     - 1
     - ``core_clk``
     - north
     - 38.60
   * - ``pa_rate``
     - out
     - 20
     - ``core_clk``
     - north
     - 38.32 to 40.52
   * - ``scrub_hold``
     - out
     - 1
     - ``core_clk``
     - north
     - 39.85

Insertion delay of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's insertion delay, as the sign-off of run f2048-top-5 reported it,
is the same in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` (ps)
     - ``ring_clk`` (ps)
   * - SS
     - 319.1
     - 80.0
   * - TT
     - 242.2
     - 56.9
   * - FF
     - 200.3
     - 45.0

The banks are balanced against the top as in release 1.1 (Insertion delay).
The layout flow drives each bank pin against the top's mean in its own clock
report, which is 311.4 ps at SS, 235.0 ps at TT and 193.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - corner
     - bank insertion at zero slew, min to max (ps)
     - bank insertion at the pin's slew (ps)
     - arrival at the bank pins (ps)
     - bank means against the top's (ps)
   * - SS
     - 122.2 to 141.1
     - 137.5 to 140.4
     - 162.5 to 171.9
     - -12.8 to +2.4
   * - TT
     - 94.1 to 107.0
     - 104.6 to 106.6
     - 118.9 to 133.0
     -
   * - FF
     - 77.4 to 88.7
     - 85.8 to 87.2
     - 95.6 to 112.1
     - -14.0 to +6.7

The zero-slew figures are those of the rising edge in the Liberty views of
the bank of run f2048-bank-4. The insertion at the pin's slew and the
arrivals come from the clock report of the top of run f2048-top-5. The last
column is the own clock checks' flat measurement on the same layouts, the
same in both modes and not made at TT. ``u_bank1`` lies furthest from the
top's mean, 12.8 ps before it at SS and 14.0 ps at FF, within the 15 ps of
the specification.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The chains are those of release 1.1 (Scan), with these lengths:

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - clock
     - length
   * - 4b + c (0 to 15)
     - chain c of ``u_bank`` b
     - ``core_clk``
     - 745
   * - 16
     - the top's core-domain registers
     - ``core_clk``
     - 1,012
   * - 17
     - the top's core-domain registers
     - ``core_clk``
     - 1,009
   * - 18
     - the top's core-domain registers
     - ``core_clk``
     - 1,007
   * - 19
     - the ring node and the ring side of the crossings
     - ``ring_clk``
     - 137

The lengths were traced through the final netlists of runs f2048-bank-4 and
f2048-top-5 by the own scan checks, and a scan shift simulation through every
chain of those netlists passed.

Bring-up of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software reads ``id`` (address 0x000) before it starts traffic. Its bits
31:24 give ``FLOW_BITS``, which is 11 on the derivative and 0 on releases 1.0
to 1.2. The feedback source and the transmit scheduler must then use 11-bit
flow numbers. A part of 1,024 flows ignores the flow bits above bit 9, so on
such a part feedback for flow 1,029 would update flow 5. The rest of bring-up
follows Connecting the interfaces. Step 1 waits longer, because each bank
initializes for 256 cycles (interface description, Ready outputs after a
core reset in the derivative).

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - level
     - count
     - use
     - ports
     - stated power
   * - ``fakeregfile_128x64``
     - ``rce_bank``
     - 10 a bank
     - rate state and pacing state, two arrays each and two macros an
       array, and rate copy, one macro an array
     - 1R1W
     - 2.0 mW
   * - ``fakeregfile_64x64``
     - ``rce_top``
     - 4
     - bank queues
     - 1R1W
     - 1.2 mW
   * - ``fakeram_256x64``
     - ``rce_top``
     - 1
     - class table
     - single port
     - 2.5 mW

The stated power of a bank's memories is 20.0 mW, against 10.4 mW in release
1.1. Each macro of a 256-word array has its own read and write clock gates,
so only the macro addressed is clocked. The rule of Memories for a read at
the edge that writes the same word holds for every macro, and a replacement
macro must keep it.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the release's mesh (Power grid) over its larger die. The
static drop limit of 3% on each rail is shared as in release 1.1, 0.5%
inside a bank and 2.5% in the top, and the top's analysis counts each bank
at the power of the bank's own workload run. The analysis fed the top's mesh
on M9 at the bumps below, each bump as nine source points on a 20 um grid
over a 40 um pad, moved to the nearest full-height M9 strap of its rail. The
chip's bump map must leave no point of the block farther from a bump of each
rail than these bumps do. Positions are bump centres from the south-west
corner of the die.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (x, y in um)
   * - VDD
     - (32.18, 40.23), (160.92, 40.23), (289.66, 40.23), (96.55, 120.69),
       (225.29, 120.69), (354.02, 120.69)
   * - VSS
     - (96.55, 40.23), (225.29, 40.23), (354.02, 40.23), (32.18, 120.69),
       (160.92, 120.69), (289.66, 120.69)

The bumps stand on a checkerboard of six columns and two rows, six of each
rail. ``scripts/bump_sources.py`` writes their source points from the final
DEF. The release's map of four bumps a rail, scaled to the derivative's
outline, dropped 2.90% on VDD and 3.06% on VSS in the top, over its share of
2.5% (run f2048-bumps-1).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
   * - ``rce_bank``
     - 0.5%
     - 0.294% (2.06 mV)
     - 0.268% (1.88 mV)
   * - ``rce_top``
     - 2.5%
     - 1.952% (13.7 mV)
     - 2.004% (14.0 mV)
   * - sum
     - 3%
     - 2.25%
     - 2.27%

The drops are those of the sign-off runs f2048-bank-4 and f2048-top-5. The
worst rail of each level, VDD in the bank and VSS in the top, add to 2.29%.

Power at the workload is measured at TT with the benches run at 840 ps, and
the derivative has no power goal.

.. list-table::
   :header-rows: 1

   * - instance
     - release 1.1 (mW)
     - derivative (mW)
   * - each bank (``rce_bank``)
     - 38.6
     - 49.6
   * - top's own cells and memories
     - 27.4
     - 27.1
   * - whole engine (``rce_top``)
     - 181.6
     - 225.6

The bank's figure is that of run f2048-bank-4 and the engine's that of run
f2048-top-5, and the top's own share is the engine less four banks. The
banks' register files carry the rise. The clock gates of each half of a
256-word array keep about 11.4 mW a bank off the clock pins of the half that
an access does not address. That figure is an estimate from the bank's
sign-off power report, since no layout with one gate for both halves was
built (run record Derivative bank sign-off).

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's hand-off folder is ``build/handoff/release-1.3.1``. It holds
the views listed under Hand-off views, made from the derivative's layouts: the
GDS of both levels with the bank merged into the top, the bank's abstract and
its Liberty views at SS, TT and FF, the final netlists, SPEF, the hand-off
SDCs of both modes, the flat timing reports, the budget record and the
manifest. The SDCs are written from the derivative's own constraints by the
rule of Timing constraints, and the bank port budgets are the derivative's
own set (Port budgets, Bank ports of the derivative of 2,048 flows). None of
these views may be used with the layouts of release 1.1, nor theirs with the
derivative.

Release 1.4.1
-------------

Release 1.4.1 is release 1.1 laid out again with spare cells, with ECO 2 made
on its top in the metal layers (specification, Spare cells and ECO 2). It
replaces release 1.4. Ports, outlines, every signal pin of both levels (name,
layer, shape and place), the port budgets, the clocks, the bump positions of
Power grid and the timing constraints are those of release 1.1, so the chip
sees it as release 1.1. Sign-off proves the pins: the ``frozen`` check of
``rce_bank_spare`` and ``rce_top_spare`` against release 1.1's final layouts
(the ECO 1 bank and release 1.1's top) keeps ``ports``, ``pins``,
``pin_order`` and ``outline``, and that of ``rce_top_metal`` keeps them
against the spare base's top. Only the layouts, the netlists and the bank's
timing views differ, and none of them may be mixed with those of release
1.1.

Software sees one change. A write of 0 to ``line_rate`` stores 1 and reads
back 1, where release 1.1 stores 0 and stops every grant.

Pins of release 1.4
~~~~~~~~~~~~~~~~~~~

Release 1.4 (commit 1d18c36) was said to keep release 1.1's pins, and did
not: its pin placer placed them anew from the spare base's netlists. Ports,
layers, edges and outlines were release 1.1's, but sign-off's ``frozen``
check against release 1.1's final layouts (``make pins-compare``, run record
Pins against release 1.1) found these pins elsewhere:

.. list-table::
   :header-rows: 1

   * - layout
     - pins moved
     - pins out of release 1.1's order
     - largest move
   * - release 1.4 bank
     - 144 of 163
     - 120
     - 10.08 um (``ev_data[56]``)
   * - release 1.4 top, spare base and ECO 2
     - 459 of 497
     - 405
     - 90.53 um (``fb_data[45]``, an unread input)
   * - release 1.4.1 bank, top and ECO 2 top
     - 0
     - 0
     -

A chip built on release 1.1's pin places needs release 1.4.1. Release 1.4
stays buildable from its commit, with its own abstracts.

Spare cells
~~~~~~~~~~~

Each level holds groups of spare cells for later changes in the metal layers
(Floorplan, Spare cells): 24 groups of 15 in each bank and 69 in the top,
two of them with a decode mix beside the configuration registers. A spare is
named ``spare_<group>_<kind>_<index>``, and every input of a group is tied to
its tie-low cell's net ``spare_<group>_low``. ECO 2 used eight spares of the
top's groups ``corner6`` and ``corner7`` (run record ECO 2 again), so these
two groups have fewer left. A change at the chip level can take the top's
spares as ECO 2 did, with ``eco/metal.tcl`` as its pattern, and a change
inside a bank needs a new bank layout of its own, since the four instances
share one.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spares
     - of which flops
     - reach of a group
   * - ``rce_bank``
     - 24
     - 360
     - 24
     - every cell within 10.3 um
   * - ``rce_top``
     - 69
     - 1,053
     - 69
     - every cell within 13.9 um

Power of release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~

The spares add leakage only, 0.1 uW in a bank and 0.3 uW in the top at the
power corner. The static drops of the spare base are those of release 1.1
within 0.02%.

.. list-table::
   :header-rows: 1

   * - instance
     - release 1.1 (mW)
     - release 1.4.1 (mW)
   * - each bank (``rce_bank``)
     - 38.6
     - 38.6
   * - whole engine (``rce_top``)
     - 181.6
     - 182.1

The figures are those of runs spare-base-2 and eco2-metal-2.

Releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2
--------------------------------------

Each of these releases is the release before it (1.1, 1.2.1, 1.3 and 1.4.1)
with ECO 3 made on its top, so that the core reset clears the class staging
register (specification, Registers). The chip sees the release before: the
ports, every signal pin of both levels, the outlines, the clocks, the
constraints, the port budgets, the bump positions and the bank with its
abstract and timing views are unchanged. Sign-off's ``frozen`` check of
``rce_top_eco3``, ``rce_top_1250_eco3``, ``rce_top_f2048_eco3`` and
``rce_top_metal_eco3`` keeps ``ports``, ``pins``, ``pin_order`` and
``outline`` against each top's start, with the clock tree and the layers M8,
M9, V7 and V8. The tops of releases 1.1.1, 1.2.2 and 1.4.2 keep release
1.1's pins (``make pins-compare``).

In releases 1.1.1, 1.2.2 and 1.3.1 the top gains 36 cells on free sites
beside the staging register, and every other cell keeps its place. Release
1.4.2 is changed in the metal layers alone, on four spare cells of the spare
base, so its base layers are release 1.4.1's. The top's GDS, netlist, SPEF
and flat timing reports differ from the release before, and none of them
may be mixed with those of another release.

Software sees one change: a ``class_high[e]`` write after power-up or a core
reset with no ``class_low`` write since power-up or the core reset takes a low
half of 0 (Connecting the interfaces).

.. list-table::
   :header-rows: 1

   * - release
     - engine power (mW)
     - top static drop
     - hand-off folder
   * - 1.1.1
     - 181.6
     - 2.21%
     - ``build/handoff/release-1.1.1``
   * - 1.2.2
     - 190.2
     - 2.30%
     - ``build/handoff/release-1.2.2``
   * - 1.3.1
     - 225.6
     - 2.00%
     - ``build/handoff/release-1.3.1``
   * - 1.4.2
     - 182.1
     - 2.21%
     - ``build/handoff/release-1.4.2``

The figures are those of run eco3-2, and the bank's power and drop are those
of the release before. Each folder holds the views listed under Hand-off
views, made from the product's bank and its ECO 3 top.
