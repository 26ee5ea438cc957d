Integration notes
=================

The engine is handed to the chip as one hardened block, ``rce_top``, which
contains four hardened instances of ``rce_bank``. The feedback source
connects on the west edge, the transmit scheduler on the north edge, and the
register ring, clocks, resets and scan on the south edge. The ports and
registers are given in the :doc:`interface`.

Clocks and resets
-----------------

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

The port timing assumes the external delays below, taken from the clock at
the block's pin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input delay
     - output delay
   * - ``fb_*``
     - west
     - 380 ps
     - 380 ps
   * - ``pq_*``, ``pa_*``
     - north
     - 546 ps
     - 546 ps
   * - ``ring_*``
     - south
     - 2 ns
     - 2 ns

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any
time, asynchronously to either clock. Each may be applied alone, and the
other domain keeps working. The release is synchronized inside the block.
Both clocks must run while a reset is low, because all registers have a
synchronous reset. Each reset must stay low for at least 20 ns and at least
16 ``core_clk`` cycles.

Register-file macros
--------------------

The bank's state arrays and rate copy arrays, and the top's bank queues, are
1R1W register files with separate read and write clocks, both on ``core_clk``.
The design requires of them that a read at the edge that writes the same word
returns the old word, with any bits masked off by the write unchanged. The
design uses only the masked-off bits of such a read, and forwards the written
bits itself. The rate copy depends on this, because an event's write of one
flow's half of a word can meet a read of the other flow's half at the same
edge. A replacement macro must meet this rule, or the partner flow's rate is
corrupted. The class table is single-port and is not read and written in one
cycle.

The clocks of each macro are gated by its enables. Simulation uses the
project's model of the register files, which follows the rule above.

Transmit scheduler
------------------

The scheduler may offer a query with ``pq_valid`` in each cycle. Because
``pq_ready`` is a register, the scheduler can arbitrate in the same cycle
from the value at the start of that cycle. A query is taken when both are
high. A query offered while ``pq_ready`` is low is ignored and gets no
answer, so the scheduler must offer it again.

``pq_ready`` is low during a core reset and until all banks have
initialized, about ``FLOWS_PER_BANK`` / 2 cycles after the reset ends. It
also falls for a few cycles when a bank's scrubber has had no array slot for
2^16 cycles, which happens only if the queries to that bank keep to one of
its two arrays for that long.

The answer appears at the seventh ``core_clk`` edge after the edge that took
the query, with ``pa_flow`` naming the flow. The latency does not vary, so
answers arrive in the order of their queries. An event's new rate reaches
``pa_rate`` of queries taken 28 or more cycles after the event, when the
event does not wait in its queue. Queries in flight when a core reset begins
get no answer.

The burst cap must be at least the longest packet that the scheduler queries,
because a longer packet is not granted.

Feedback source
---------------

The feedback source offers an event with ``fb_valid`` and holds it until
``fb_ready`` is high at an edge. ``fb_ready`` is a register. It falls when a
bank queue could not take one more event, for one cycle for each ring access
to the class table, and during a core reset. An event offered before the
ready output falls at the start of a core reset may be taken and then lost.

Register ring
-------------

The ring master must leave empty slots on the ring, because the node sends the
response to an access in the first empty slot that reaches it. A request that
reaches the node while it still serves the previous one is answered with
status 3 and must be sent again. A status 1 answer means that the core domain
was or went into reset, and a write answered with it may or may not have taken
effect. After ``ring_rst_n`` rises, the master must wait four ``ring_clk``
cycles before it sends a frame through the node, because frames that arrive
earlier may be lost. A request lost to a ring reset gets no response, and the
master needs a time-out for it. ``ring_node_id`` must be static while the ring
runs.

Software
--------

Software brings the engine up in this order:

1. After the core reset, read ``status`` until bits 3:0 and bit 4 are set.
2. Write ``line_rate``, ``max_stage`` and ``burst_cap`` where they differ
   from their reset values.
3. For each class that events will carry, write ``class_low[e]`` and then
   ``class_high[e]``. The pair must not be interleaved with another class
   word's write, because the table takes its low half from a single staging
   register.
4. Start the feedback and the queries.

``line_rate``, ``max_stage`` and ``burst_cap`` must stay unchanged while
traffic runs. The banks initialize as soon as the core reset ends, and with
the order above they take the reset values of these registers. A line rate
written afterwards reaches a flow at its next event, and until then the flow
is paced at the reset line rate. A burst cap written afterwards applies from
each flow's next query. ``line_rate`` must not be zero, because all rates
would then be zero and an idle flow would no longer refill to the cap. Class
words may be rewritten while traffic runs, at the cost of one cycle of
``fb_ready`` for each write of ``class_high``.

Power
-----

The top carries a power mesh on M8 and M9 over the whole block, banks
included. Each bank takes its supply through M6 straps, which the top's mesh
reaches from above. The static IR-drop limit of 3% of the supply on each rail
is shared between the levels, 0.5% inside a bank and 2.5% in the top, because
their drops add.

The top's analysis feeds the mesh on M9 at the bumps below. Each bump is
modelled as nine source points on a 20 um grid over a 40 um pad, each point
moved to the nearest M9 wire of its rail. For the result to hold, the chip's
bump map must leave no point of the block farther from a bump of each rail
than these bumps do. Positions are bump centers from the block's south-west
corner for the planned outline of about 360 x 150 um, and scale with the final
outline.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centers (x, y in um)
   * - VDD
     - (45, 37.5), (225, 37.5), (135, 112.5), (315, 112.5)
   * - VSS
     - (135, 37.5), (315, 37.5), (45, 112.5), (225, 112.5)

SRAM power in the analysis is the Liberty energy of the gated clock edges in
the workload, plus 2.5 mW for the class table, 1.2 mW for each 64x64 register
file and 2.0 mW for each 128x64 register file.

Scan
----

The top has 20 mux-D scan chains, shifted at 100 MHz on both clock pins with
``scan_en`` high. ``scan_en`` also enables the clock gates, and the chip's
test controller needs no other control. Chains stay within one clock domain
and need no lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock
   * - 4b + c (0 to 15)
     - chain c of bank b
     - ``core_clk``
   * - 16 to 18
     - the top's core-domain registers
     - ``core_clk``
   * - 19
     - the ring node and the ring side of the crossings
     - ``ring_clk``

Chain lengths are fixed when the chains are stitched after placement.

Hand-off views
--------------

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - status
   * - GDS
     - ``rce_top`` with the bank layouts merged
     - to be built
   * - LEF
     - abstracts of ``rce_top`` and ``rce_bank``
     - to be built
   * - Liberty
     - timing views of ``rce_top`` and ``rce_bank`` at the slow and fast
       corners
     - to be built
   * - netlist
     - routed Verilog netlists of both levels
     - to be built
   * - SPEF
     - extracted parasitics of both levels at each corner
     - to be built
   * - SDC
     - constraints of both levels for the functional and scan shift modes,
       with the bank port budgets and their record
     - to be built
