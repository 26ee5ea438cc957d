Rate control engine specification
=================================

The rate control engine turns switch feedback into a transmit rate for each
flow of one 800 Gb/s NIC port, and paces the port's transmit scheduler against
those rates. It holds 1,024 flow contexts in four identical bank partitions
(``rce_bank``, instances ``u_bank0`` to ``u_bank3`` from west to east) under
one top level (``rce_top``). The top normalizes each feedback event, reads the
event's class parameters and queues the event to the bank that owns the flow.
Each bank updates the rate of its flows and answers pacing queries for them.
The process is ASAP7 and every memory is a kit macro.

Every port and register, and the outcome where two requests meet on one
address or resource, is given in the interface description
(:doc:`interface`). This document gives the formats, the arithmetic, the
pipelines, the resets, the floorplan and the clocking.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``FLOWS_PER_BANK``
     - 256
     - flow contexts in one bank (accepted 128 to 512)
   * - ``INDEX_BITS``
     - 8
     - log2(``FLOWS_PER_BANK``), flow index inside a bank
   * - ``FLOW_BITS``
     - 10
     - ``INDEX_BITS`` + 2, flow number at the top
   * - ``EVENT_BUFFER_DEPTH``
     - 8
     - bank input buffer entries, and event credits of each bank

The bank of flow ``f`` is ``f[1:0]`` and its index inside the bank is
``f[FLOW_BITS-1:2]``, so consecutive flow numbers go to different banks.

Inside a bank, flow index ``i`` selects array ``i[0]`` of each array pair. The
rate state and pacing state words of the flow are at address ``i[7:1]`` of
that array. The rate copy word is at address ``i[7:2]``, and the flow takes
half ``i[1]`` of it (bits 31:0 for half 0, bits 63:32 for half 1). The other
flow of the same word is the flow's partner, index ``i ^ 2``.

The sizing step chose ``FLOWS_PER_BANK`` = 256 (see `Size`_).

Number formats
--------------

All quantities are unsigned fixed point.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format and unit
   * - rate
     - 20
     - Q7.13 bytes per ``core_clk`` cycle, one unit is 1.162 Mb/s at 1.19 GHz
   * - line rate (reset value)
     - 20
     - 688,128, which is 84.0 bytes a cycle (800 Gb/s at 1.19 GHz is 84.03)
   * - utilization (hop and worst hop)
     - 16
     - Q4.12, 4,096 is a utilization of 1.0
   * - target utilization (eta)
     - 8
     - Q0.8, 243 is 0.949
   * - additive step
     - 10
     - units of 4 rate units (4.65 Mb/s)
   * - credit
     - 32
     - Q19.13 bytes
   * - burst cap
     - 16
     - bytes
   * - packet length
     - 14
     - bytes
   * - event timestamp
     - 32
     - ns, free running, wraps
   * - coarse time
     - 13
     - timestamp bits 20:8, units of 256 ns, wraps after 2.10 ms
   * - base RTT
     - 8
     - units of 256 ns (256 ns to 65.3 us)
   * - refill time
     - 32
     - ``core_clk`` cycles of the bank's own cycle counter, wraps after 3.61 s

Feedback event
--------------

A feedback event is 256 bits on ``fb_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - flow
     - flow number, bits above ``FLOW_BITS`` are ignored
   * - 19:12
     - class
     - class table entry
   * - 22:20
     - hops
     - number of valid hops, 6 and 7 are taken as 5
   * - 23
     - reserved
     - ignored
   * - 55:24
     - timestamp
     - ns
   * - 56+40h+19 : 56+40h
     - queue length of hop h
     - bytes (h = 0 to 4)
   * - 56+40h+35 : 56+40h+20
     - link utilization of hop h
     - Q4.12
   * - 56+40h+39 : 56+40h+36
     - link speed code of hop h
     - the link runs at 25 Gb/s times 2 to the power of the code

Hop h is valid when h is below the hop count. An event with a hop count of 0
carries no valid hop. It is accepted at the pins and then discarded by the
top, so it changes no state.

Class word
----------

The class table holds 256 words of 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - base_rtt
     - base RTT, units of 256 ns
   * - 23:8
     - recip
     - normalization reciprocal, see below
   * - 31:24
     - eta
     - target utilization, Q0.8
   * - 41:32
     - step
     - additive step, units of 4 rate units
   * - 63:42
     - reserved
     - stored and read back, not used

Software sets ``recip`` to round(2^24 / B), where B is the number of bytes in
flight at 25 Gb/s over the base RTT (3.125 bytes per ns times the RTT in ns).
For an 8 us RTT, B is 25,000 bytes and ``recip`` is 671. The class table has
no reset value, so software writes every class that events will use before it
sends them.

Hop normalization and worst hop
-------------------------------

For each valid hop h the top computes

.. code-block:: text

   norm[h] = min((qlen[h] * recip) >> (12 + speed[h]), 65535)
   u[h]    = min(util[h] + norm[h], 65535)

and the worst-hop utilization ``U`` is the largest ``u[h]`` over the valid
hops. A queue of one bandwidth-delay product on a 25 Gb/s link adds 1.0
(4,096). The product is 36 bits and the shift is applied before saturation.

Queue entry
-----------

The top queues each event to its bank as one 64-bit entry. The fields fit at
``FLOWS_PER_BANK`` = 512.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - source
   * - 8:0
     - index
     - flow index inside the bank, upper bits zero
   * - 24:9
     - U
     - worst-hop utilization
   * - 37:25
     - time
     - coarse time, event timestamp bits 20:8
   * - 45:38
     - base_rtt
     - class word
   * - 53:46
     - eta
     - class word
   * - 63:54
     - step
     - class word

Rate state word
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 19:0
     - current
     - current rate, the rate that pacing uses
   * - 39:20
     - target
     - target rate, the current rate at the last re-base
   * - 42:40
     - stage
     - increase stage, saturates at 7
   * - 55:43
     - rebase_time
     - coarse time of the event that last re-based the target
   * - 56
     - fresh
     - no event has updated the flow since initialization
   * - 63:57
     - zero
     -

Pacing state word
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - credit
     - Q19.13 bytes, never above the burst cap, so bits 31:29 are zero
   * - 63:32
     - refill_time
     - cycle count of the flow's last query or scrub

Rate update
-----------

The bank computes the flow's new rate from the queue entry, its rate state
word and the configuration (``line`` is ``cfg_line_rate``, ``max_stage`` is
``cfg_max_stage``):

.. code-block:: text

   eta12    = eta << 4
   product  = target * eta12                                  32 bits
   overflow = (U == 0) or ((product >> 20) >= U)
   quotient = overflow ? line : product / U                   20 bits
   multiply = (U >= eta12) or (stage >= max_stage)
   base     = multiply ? quotient : target
   new      = min(max(base + 4 * step, 1), line)
   rebase   = fresh or (((time - rebase_time) mod 2^13) >= base_rtt)

   current  = new
   fresh    = 0
   if rebase:
       target      = new
       rebase_time = time
       stage       = multiply ? 0 : min(stage + 1, 7)

The multiply scales the target rate, which is the current rate at the last
re-base. A flow that gets feedback many times in one base RTT therefore
applies one RTT's worth of correction, not one per event. The stored time
changes only at a re-base, so frequent feedback cannot hold the re-base off.

Overflow covers both faults of the division. A quotient of 2^20 or more does
not fit the rate, and a worst hop of zero (an idle path) has no quotient. Both
take the line rate as the quotient before the step and the clamp. A worst hop
of zero is below eta, so a flow on an idle path climbs by the additive step
until its increase stage reaches ``max_stage``, and then goes to the line
rate. The comparison ``(product >> 20) >= U`` is exact
because ``product / U >= 2^20`` holds exactly when it does.

The coarse time difference is taken modulo 2^13. A timestamp older than the
stored one, or one more than 2.10 ms later that aliases below the base RTT, is
handled by this rule alone: an older timestamp reads as a large difference
and re-bases, and an aliased one waits for the next event. The rate never
falls below one unit, so the scrubber's full refill (below) holds for every
flow.

Division
--------

The quotient is produced by a radix-2 shift-and-subtract divider, two quotient
bits in each of ten stages. With ``product < U * 2^20`` the partial remainder
stays below ``U`` and fits 17 bits:

.. code-block:: text

   r = product >> 20
   for k = 19 down to 0:
       r = (r << 1) | product[k]
       if r >= U: r = r - U, q[k] = 1 else q[k] = 0

A step is a 17-bit subtraction and a select, so two steps fit a stage (see
`Timing budget`_). One step a stage would make the rate loop 26 cycles.

Bank event pipeline
-------------------

Each register below is one ``core_clk`` stage. An event is sampled into the
input buffer at the bank pins at edge 0.

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - E1
     - input buffer, 8 entries, written from the pins
   * - E2
     - issued event, the rate state array samples its address
   * - E3
     - rate state word, or the word written by an earlier event of the flow
   * - E4, E5
     - product of the target rate and eta12
   * - E6 to E15
     - divider, two quotient bits a stage, overflow flag carried
   * - E16
     - new word: step, clamp, re-base and increase stage
   * - E17
     - rate state write and rate copy half-word write launched

The event at the head of the buffer issues into E2 unless an event of the same
flow is in E2 to E16. An event that cannot issue holds the head, and the
events behind it wait too, so the bank keeps the order of its events. An event
can issue at the edge that loads the earlier event of its flow into E17.
The arrays return the old word when a word is read at the edge that writes
it, so E3 takes the word from E17, or from a copy of E17 one cycle older,
where the flow matches, and from the array otherwise.

With no waiting, an event sampled at edge 0 issues at edge 1 and its write is
launched at edge 16 and done at edge 17. The next event of the same flow,
held at the head of the buffer, issues at edge 16. The rate loop is therefore
16 cycles, against the requirement of 18. The new rate is in the rate copy at
edge 17, and a query sampled into P2 at edge 17 takes it by forwarding (see
`Bank pacing pipeline`_).

The buffer returns one event credit (``ev_credit`` high for one cycle) for
each event that issues. After reset it returns its eight credits, one a cycle,
once initialization is done. It returns none while it is in reset or
initializing.

Bank pacing pipeline
--------------------

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - P1
     - query at the bank pins
   * - P2
     - pacing state and rate copy arrays sample the address, the query's
       cycle count ``now`` is taken, same-flow compare
   * - P3
     - elapsed cycles, rate and credit, each stored or forwarded
   * - P4, P5
     - refill product, two stages
   * - P6
     - credit step, grant and debit; the answer register at the bank pins,
       which also launches the pacing state write

Each query sets its flow's refill time to its own ``now``. The query in P2 is
compared with the queries d = 1 to 5 cycles ahead of it (in P3 to P6, and the
one whose write was done at the edge that loaded P2). For the nearest match,
the elapsed count is d and the credit is that query's result, taken when the
query reaches P6 from P6 itself (d = 1) or from a delay line of P6 results
(d = 2 to 5). With no match, the elapsed count is ``now - refill_time``
modulo 2^32, and the credit is the stored one. The elapsed count saturates at
2^29 - 1, at which the lowest rate (one unit) refills a 64 kB cap.

.. code-block:: text

   refill = min(elapsed * rate, 2^32 - 1)
   sum    = credit + refill
   full   = min(sum, cap << 13)
   grant  = full >= (len << 13)
   credit = grant ? full - (len << 13) : full
   refill_time = now

The credit step computes the three sums in parallel and selects by sign, so
the one-cycle credit loop through P6 fits one stage. A flow queried every
cycle at rate r gains exactly r each cycle, and its credit has all 13 fraction
bits of the rate, so a flow at the lowest rate is still paced at its rate.

The rate is the flow's half of the rate copy word, limited to
``cfg_line_rate``. A rate copy write done at
the edge that loads P2 is forwarded when it is the query's own flow, so every
query sees the rates written up to and including that edge. The answer gives
the rate that the refill used in ``pa_rate``.

Scrubber
~~~~~~~~

The refill time wraps after 2^32 cycles (3.61 s). The scrubber visits every
flow far more often than that, so that an idle flow never sees a wrapped
elapsed count. It keeps one walk pointer for each array, and a read of the
scrubber runs down the pipeline beside the queries:

* it reads the flow's pacing word at P2,
* it is cancelled if the flow matches any query in P3 to P6 or the one
  written at that edge, whose write would otherwise be overwritten,
* if the elapsed count has reached its saturation value (2^29 - 1), it writes
  credit ``cap << 13`` and refill time ``now`` from P6, otherwise it writes
  nothing.

Its writes use the other array's write port at the same stage as the
queries, so they stay in order with the queries of the same flow behind it. A
query that reads the old word before a scrub's write lands computes the same
full credit, because its elapsed count has saturated too, and its own write
lands after the scrub's.

Slots and starvation
^^^^^^^^^^^^^^^^^^^^

From the edge after ``bank_ready`` rises, every cycle gives the scrubber a
slot on one array. A cycle whose query enters P2 gives the slot to the array
that the query does not use. A cycle with no query entering P2 gives it to an
array that has had no slot for 2^16 cycles, and otherwise to the arrays in
turn, array 0 first. The turn advances on every such cycle.

If every query of a bank goes to one array, that array gets no slot.
``scrub_hold`` rises at the edge 2^16 + 1 edges after the array's last slot
and falls at the edge after the slot that ends the starvation. The top then
holds ``pq_ready`` low, which frees a cycle at the bank within a few cycles
(see `Top pacing path`_), so no array goes more than 2^16 + 32 cycles without
a slot.

Read cadence
^^^^^^^^^^^^

The scrubber reads only in a slot whose array owes a read. An array owes a
read while its walk pointer differs from the field ``now[C + INDEX_BITS - 2 :
C]`` of the count in the slot's cycle (bits 23:17 at 256 flows). A read
therefore falls due at every multiple of N = 2^C cycles of the count and is
taken in the array's next slot, at the walk pointer's address, which then
advances. A read taken late is caught up in the array's following slots.
``C`` is ``SCRUB_LIMIT_BITS`` + 1, but at most ``TIME_BITS`` -
``INDEX_BITS``, so that a walk never takes more than half the count's range.
At full width C = 17.

Two reads of one address are 128 reads of its array apart, and they must
never be further apart than the window from saturation to the wrap. With W
the longest wait of an array for a slot, and N at least W, that gap is at
most 128 N + W:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - longest wait for a slot, W, by the starvation rule
     - 2^16 + 32
   * - cadence, N
     - 2^17
   * - longest gap between two reads of one address, 128 N + W
     - 2^24 + 2^16 + 32 (14.2 ms)
   * - window from saturation to the wrap, 2^32 - 2^29
     - 7 x 2^29 (3.16 s)

N = 2^17 is the smallest power of two above W, so a read owed is taken before
the next one falls due, and each array is read exactly once in each interval
of N cycles. The gap is over 200 times within the window, and would reach it
only at N = 7 x 2^22 - 513. A flow idle since its word was written has
saturated after 2^29 - 1 cycles and is read by the scrubber within the next
2^24 + 2^16 + 32, long before its count wraps. A larger N saves no power worth
having, since two reads in 2^17 cycles already leave the pacing arrays' read
clocks to the queries. The first reads fall due N cycles after ``bank_ready``
rises.

A core reset clears the walk pointers, ``now`` and the starvation counters
together, and the initializer writes every pacing word with refill time 0, so
a walk cut short by a reset starts again at address 0 on fresh words.

With the configuration unchanged, the ports see no change from the cadence.
The slots, and with them ``scrub_hold`` and ``pq_ready``, follow the rules
above as before, and a scrub write only replaces a saturated word by the full
credit that any query would compute from it. After a change of
``burst_cap``, the first answer to a flow that has been idle for 2^29 cycles
or more depends on whether its scrub came before the change (see the
interface description). Release 1.0 read in every slot. The cadence came with
ECO 1.

The counter widths are parameters, so the scrubber can be tested at reduced
widths. At the widths of the scrubber test (``TIME_BITS`` 13,
``SATURATION_BITS`` 6, ``SCRUB_LIMIT_BITS`` 5), ``scrub_hold`` rises 2^5 + 1
edges after an array's last slot, and the cycle that the top frees gives the
array its slot at the fourth edge after that, so W is 2^5 + 5 = 37 cycles. C
is 5 and N = 32 lies below W, so owed reads queue and are caught up in the
following slots. A walk then takes at most 128 W + N = 4,768 cycles, within
the reduced window of 2^13 - 2^6 = 8,128.

Top event path
--------------

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - T1
     - event at the west pins, taken when ``fb_valid`` and ``fb_ready``
   * - T2
     - class table samples the class address
   * - T3
     - class word and hop fields
   * - T4, T5
     - hop products, five lanes
   * - T6
     - normalized hop utilization ``u[h]``, invalid hops zero
   * - T7, T8
     - worst-hop compare tree, three pairs then the final compare
   * - T9
     - queue entry, the bank queue's write launched

An event with a hop count of 0 is not loaded into T2, and leaves its bank's
count at the edge after the one that took it. ``fb_ready`` is a register.
Each bank has a reservation count of the events sampled at T1 for it that
have neither left its queue nor been dropped. ``fb_ready`` is high in a cycle
when every count, after the previous edge's changes, is at most 63, so one
more event always fits the 64-entry queue.

Each bank queue sends to its bank while it has credit and an entry. An entry
written at edge n (T9 loaded at edge n - 1) can be read at edge n + 1. Its
word then passes a register in the west column, a register in the south
strip beside the bank, and the bank's input buffer:

.. list-table::
   :header-rows: 1

   * - edge
     - step, with no waiting
   * - 0
     - event sampled at T1
   * - 8
     - T9 loaded, queue write launched
   * - 10
     - queue read, one credit taken
   * - 13
     - event in the bank's input buffer (bank edge 0)
   * - 14
     - event issues into E2, ``ev_credit`` register set
   * - 16
     - credit returned to the queue's counter, usable by a queue read from
       edge 17
   * - 29
     - rate state and rate copy writes launched (E17)
   * - 30
     - writes done, a query sampled at T1q at edge 28 sees the new rate

The credit loop is seven cycles, within the eight credits, so a queue can
send every cycle.

A ring access to the class table takes ``fb_ready`` low for one cycle and uses
the table in the cycle that this frees, so no event waits. The throughput
target is measured without ring traffic.

Top pacing path
---------------

``pq_valid``, ``pq_flow`` and ``pq_len`` are sampled into the top's query
register T1q at the north pins when ``pq_ready`` is high. T1q drives every
bank's query port, with ``pq_valid`` only to the flow's bank. The answers of
the four banks are merged into the top's answer register beside the north
pins, with ``pa_flow`` from a delay line of T1q. A query sampled at edge 0 is
in P1 at edge 1, P6 at edge 6 and at the pins from edge 7, two cycles within
the requirement of 9. All banks have the same latency, so the answers keep
the order of the queries.

``pq_ready`` is a register. It is high when every bank has finished
initialization, no bank raises ``scrub_hold`` and the core is not in reset. A
query sampled while it is low gets no answer.

Register ring
-------------

The ring node runs on ``ring_clk`` beside the ring pins. A frame is one
``ring_clk`` cycle with ``ring_in_valid`` high and 64 bits on
``ring_in_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - data
     - write data, or read data in a response
   * - 43:32
     - address
     - register word address
   * - 49:44
     - node
     - target node, compared with ``ring_node_id``
   * - 50
     - write
     - 1 for a write, 0 for a read
   * - 51
     - response
     - 0 for a request, 1 for a response
   * - 53:52
     - status
     - ignored in a request, and in a response: 0 done, 1 core in reset, 2 no
       such register, 3 busy
   * - 63:54
     - tag
     - carried unchanged from request to response

Frames that are responses, or requests for another node, pass to
``ring_out`` one ``ring_clk`` cycle later, unchanged. A request for this node
is taken off the ring. The node serves one request at a time. A request that
arrives between taking another and sending its response is answered with
status 3 in its own slot. One that arrives after the response, while the core
side's acknowledge has not yet fallen, is held in the node and served once it
falls. A served request's
response is sent in the first cycle whose incoming slot is empty, so the ring
master must leave empty slots for responses. A response carries the request's
address, node, direction and tag, and its data is the read data for a read
with status 0 and the request's data otherwise. While no frame leaves,
``ring_out_valid`` and ``ring_out_data`` are 0. After a ring reset ends, the
ring master waits four ``ring_clk`` cycles before it sends frames.

When the core domain is in reset, as seen through its synchronized reset
status, the node answers with status 1 in the request's own slot, whatever
the address, and starts no handshake.
Otherwise it starts a four-phase handshake with the core domain: it holds the
address, data and direction stable, raises a request, and waits for the
acknowledge. The core side synchronizes the request with two flops, performs
the access once, loads the read-data register (which has no reset) and raises
the acknowledge. The ring side synchronizes it with two flops, sends the
response with the read data, lowers the request and waits for the acknowledge
to fall before it starts another handshake.

If the core domain enters reset while a handshake is under way, the ring node
ends the access with status 1 and lowers its request. A write may then have
taken effect or not. The core side, after its reset, acts on a request only
after it has seen the request low, so a request from before the reset is
never served late. If the ring domain is reset, its request falls, and the
core side completes or drops the access and lowers its acknowledge.

Registers
~~~~~~~~~

Registers are 32 bits wide and live in the core domain, reset by
``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``id``
     - read
     - 0x00524345
     - engine identifier
   * - 0x001
     - ``status``
     - read
     -
     - bits 3:0 bank ready, 4 ``pq_ready``, 5 ``fb_ready``
   * - 0x002
     - ``line_rate``
     - read, write
     - 688,128
     - bits 19:0 line rate
   * - 0x003
     - ``max_stage``
     - read, write
     - 5
     - bits 2:0 maximum increase stage
   * - 0x004
     - ``burst_cap``
     - read, write
     - 16,384
     - bits 15:0 burst cap in bytes
   * - 0x200 + 2e
     - ``class_low[e]``
     - read, write
     - none
     - bits 31:0 of class word e (e = 0 to 255)
   * - 0x201 + 2e
     - ``class_high[e]``
     - read, write
     - none
     - bits 63:32 of class word e

A write of ``class_low[e]`` is held in a staging register. A write of
``class_high[e]`` writes the class table with the staged low half, so software
writes the low half first. The staging register is cleared by the core
reset. Reads of either half read the table. Unused bits read as zero, writes
to ``id`` and ``status`` are ignored and answered with status 0, and any other
address answers with status 2.

``line_rate``, ``max_stage`` and ``burst_cap`` are static while traffic runs.
Each bank takes them through a copy register beside it in the north strip,
one cycle after the register. The banks initialize right after reset, from the
reset values. Software then
writes the registers before traffic starts. Every query paces at the lower of
the flow's rate and ``line_rate``, so a lowered line rate bounds every flow at
once, and every rate update clamps to it. ``burst_cap`` applies at each
query.

A line rate of 0 would stop the pacing, because a query's refill is its
elapsed count times the rate, and every rate update clamps to the line rate.
Once its credit is spent, a flow would be granted no query of one byte or
more. It would also break the scrubber, whose write of the full credit rests
on a saturated elapsed count refilling the burst cap, which holds only at a
rate of at least one unit (see `Scrubber`_). From release 1.4 (ECO 2), a
write of ``line_rate`` whose bits 19:0 are all 0 therefore stores 1, and a
read then returns 1. Any other value is stored as written. The core reset
still loads 688,128, and reads leave the register unchanged. Release 1.1
stores a written 0, so software for it must write at least 1.

Initialization
--------------

After its reset ends, each bank writes every word of its six arrays, one
address of each array a cycle, for ``FLOWS_PER_BANK`` / 2 cycles:

* rate state: current and target at ``cfg_line_rate``, stage 0, rebase time 0,
  fresh 1,
* pacing state: credit ``cfg_burst_cap << 13``, refill time 0, and the cycle
  counter is 0 at the edge that raises ``bank_ready`` and counts every edge
  after it,
* rate copy: both halves at ``cfg_line_rate``.

It then raises ``bank_ready``, returns its event credits and starts its
pacing pipeline and scrubber.

Resets
------

Both resets are active low and may be asserted at any time, asynchronously to
either clock. Every register uses a synchronous reset from its domain's reset
synchronizer, because the kit's scan flops have no asynchronous reset.

``core_rst_n`` passes a two-flop synchronizer. Its output clears the two ready
registers, ``fb_ready`` and ``pq_ready``, first. One cycle later a further
register resets the rest of the top's core domain, and a register beside each
bank drives the bank's ``core_rst_n``, which the bank registers again at its
pin. So a port stops accepting transfers before the logic behind it is reset,
and neither ready output depends on the reset pin through logic.

A core reset alone clears the top's pipelines, bank queues, credit counters
and configuration registers, and every bank's pipelines. Events and queries
in flight are lost and get no answer. The class table, the bank queues'
storage and the state arrays keep their contents, and each bank initializes
its arrays again. The ring node keeps working and answers with status 1 while
the core is in reset.

``ring_rst_n`` passes a two-flop synchronizer on ``ring_clk``. A ring reset
alone clears the ring node. A frame in the node is lost, and the core side
completes or drops a started access. The core domain keeps working.

Each domain's reset status is synchronized into the other with two flops.

Each reset must stay low for at least 20 ns, 16 ``core_clk`` cycles and
three ``ring_clk`` cycles. The ``ring_clk`` cycles let the ring side see a
core reset and lower its request, and the rest covers the two-flop
synchronizers on both sides and the core pipelines' reset stages.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the core period is 840 ps. Less 25 ps
of setup uncertainty, the 5% derate on the remaining 815 ps, and the scan
flop's 85 ps clock-to-output and 39 ps setup, a stage between flops has about
654 ps of logic and wire. A stage launched by a register file starts about
240 ps late (218 ps with the 10% derate of a typical-only view) and has about
510 ps. These figures rest on typical-only SRAM views and are estimates.

The pacing pins leave 840 - 546 - 25 = 269 ps inside the top for each of the
input and output, so T1q and the answer register sit within about 30 um of
the north pins. The bank port budgets are one set for all four instances, set
by the farthest bank for maximum delays and the nearest for minimum delays,
and they include the clock skew between the levels. They were changed once,
from the flat timing of the routed levels, and the top's repair holds every
bank pin to them (Port budgets, Budget record).

Clocking
--------

``core_clk`` at 840 ps and ``ring_clk`` at 5 ns are asynchronous to each
other. In scan shift mode both run at 10 ns. Every clock gate is an
integrated clock gate behind ``rce_clock_gate``, with its test enable on
``scan_en``. Each register file's read and write clocks, and the class table's
clock, are gated by their own enables, because the kit's Liberty charges
1.345 pJ on every clock edge. Synchronizers sit behind ``rce_sync``.

The top's tree drives each bank's clock pin early by the bank's insertion
delay, so that the mean clock arrival at the bank's registers lies within
15 ps of the top's. Port registers lie within 42 ps of their level's mean.

Speed grade 1,250 MHz
---------------------

Release 1.2 adds a speed grade in which ``core_clk`` runs at 800 ps
(1.25 GHz). The grade is a new layout of both levels from the RTL of
release 1.1 (the frozen RTL with the ECO 1 patch), which does not change.
Function, formats, latencies and throughput in cycles are therefore those
given above. The rate loop is 16 cycles, a pacing answer leaves the top
7 cycles after its query, and the engine takes one event and one query every
cycle.

Only the core period changes, together with the delays outside the block
that are set as a share of it. The ring clock (5 ns) and the scan shift clock
(10 ns), the functional and scan shift modes, the corners, the clock
uncertainty (25 ps for setup, 10 ps for hold), the 5% on-chip variation
derate, the routing layers and the outlines (bank 57.888 x 113.940 um, top
335.664 x 139.860 um) are those of the release. Since release 1.2.1 so is
every signal pin of both levels, taken from release 1.1's final layouts
(name, layer, shape and place), and sign-off's ``frozen`` check holds the
grade's ports, pins, pin order and outline to release 1.1's. So are the
shares of the static drop (0.5% inside a bank, 2.5% in the top), the limit of 35% of cells
on SLVT and the cell count limits of both levels. The four banks still share
one abstract and one set of port budgets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1,250 MHz grade
   * - ``core_clk`` period
     - 840 ps (1.19 GHz)
     - 800 ps (1.25 GHz)
   * - feedback input and output delay
     - 380 ps
     - 362 ps (45.2% of the period)
   * - pacing query input and answer output delay
     - 546 ps
     - 520 ps (65% of the period)
   * - ring input and output delay
     - 2 ns
     - 2 ns
   * - ``core_clk`` scan port delay, functional mode
     - 168 ps
     - 160 ps (20% of the period)

The delays outside the block are requirements on the feedback source and the
transmit scheduler of the grade, which must themselves close at 1.25 GHz.
They do not relax any target of the engine. A scheduler that still needs the
546 ps of the release would leave the query inputs about 23 ps short. The
pacing pins leave 800 - 520 - 25 = 255 ps inside the top for each of the
input and output, against 269 ps at 1.19 GHz. The scan ports on ``ring_clk``
keep a fifth of its period, as in the release.

Port registers must lie within 40 ps (5% of the period) of their level's mean
clock arrival, and the mean clock arrival of each bank within 15 ps of the
top's. A top register can then be clocked up to 55 ps early or late against
a bank's mean, which is the skew term of the grade's port budgets (Port
budgets, Bank ports of the 1,250 MHz grade).

Rates are given in bytes a ``core_clk`` cycle (Q7.13), so their value in bits
a second follows the clock. At 1.25 GHz one byte a cycle is 10 Gb/s, against
9.52 Gb/s at 1.19 GHz, and one rate unit is 1.221 Mb/s. The reset value of
``line_rate``, 688,128 (84.0 bytes a cycle), is 840 Gb/s at 1.25 GHz.
Bring-up of the grade must therefore always write ``line_rate``, with
655,360 (80.0 bytes a cycle) for 800 Gb/s (Integration notes, Speed grade
1,250 MHz). Figures above that are given in cycles hold unchanged, and those
in seconds that rest on a count of cycles, such as the wrap of the refill
time, are 0.800/0.840 of their value at 1.19 GHz. Times in ns (timestamps
and base RTT) do not depend on the clock, and the minimum reset length of
20 ns, 16 ``core_clk`` cycles and three ``ring_clk`` cycles still holds.

Because the pins stay where release 1.1 has them, the grade's timing at the
pins is closed by the port registers' placement, sizing and clock latency
alone. The second stage of each event link (``ev_valid``, ``ev_data`` and
the credit return register) is placed under its bank, so that the long
wire from the west column lies between the link's two stages.

The grade has constraint files of its own,
``constraints/rce_bank_1250.func.sdc``, ``rce_bank_1250.shift.sdc``,
``rce_top_1250.func.sdc`` and ``rce_top_1250.shift.sdc``, and is signed off
by the configurations ``rce_bank_1250`` and ``rce_top_1250``. The release's
constraints are unchanged, and releases 1.0 and 1.1 must still rebuild to
their released layouts.

Derivative of 2,048 flows
-------------------------

Release 1.3 adds a derivative of the engine for a port with 2,048 flow
contexts. It is the same engine with ``FLOWS_PER_BANK`` = 512, the top of the
accepted range, at the core clock of release 1.1 (840 ps). Both levels are
laid out again, with other memories and larger outlines. The sources are
those of release 1.1 (the frozen RTL with the ECO 1 patch) and a patch of the
derivative, which make applies to a copy as it applies ECO 1. The patch sets
``FLOWS_PER_BANK`` to 512, gives each half of a 256-word array its own clock
gates, and makes the identifier register give ``FLOW_BITS``.

Every width that depends on the flow count follows ``INDEX_BITS`` and
``FLOW_BITS``, and the feedback event's 12-bit flow field and the queue
entry's 9-bit index were sized for 512 flows a bank from the start. Function,
formats, pipelines, forwarding windows, and latencies and throughput in
cycles are therefore those given above. The rate loop is 16 cycles, a pacing
answer leaves the top 7 cycles after its query, and the engine takes one
event and one query every cycle. Clocks, modes, corners, clock uncertainty,
the 5% derate, external delays, routing layers, the shares of the static
drop, the SLVT limit, the utilization and aspect targets, and the one
abstract and one set of port budgets for the four banks are those of the
release. The derivative has no power goal. Its die areas must stay within
9,300 um2 for the bank and 63,000 um2 for the top.

.. list-table::
   :header-rows: 1

   * - parameter
     - release 1.1
     - derivative
   * - ``FLOWS_PER_BANK``
     - 256
     - 512
   * - ``INDEX_BITS``
     - 8
     - 9
   * - ``FLOW_BITS``
     - 10
     - 11
   * - flow contexts
     - 1,024
     - 2,048
   * - words of each state array
     - 128
     - 256
   * - words of each rate copy array
     - 64
     - 128

Memory map
~~~~~~~~~~

The bank of flow ``f`` is ``f[1:0]`` and its index is ``i = f[10:2]``. As in
the release, index ``i`` selects array ``i[0]`` of each pair, its rate state
and pacing state words are at address ``i[8:1]`` of that array, and its rate
copy word is at address ``i[8:2]``, half ``i[1]``. The partner flow is still
``i ^ 2`` (``f ^ 8`` at the top).

The kit has no 256-word register file, so each state array is two
``fakeregfile_128x64`` behind the register-file wrapper (``rce_rf_1r1w`` at
``DEPTH`` 256). Address bit 7 selects the macro and bits 6:0 the word in it.

.. list-table::
   :header-rows: 1

   * - array
     - words
     - macros
     - macro of index ``i``
     - word in the macro
   * - rate state 0 and 1
     - 256 each
     - two ``fakeregfile_128x64`` each
     - half ``i[8]``
     - ``i[7:1]``
   * - pacing state 0 and 1
     - 256 each
     - two ``fakeregfile_128x64`` each
     - half ``i[8]``
     - ``i[7:1]``
   * - rate copy 0 and 1
     - 128 each
     - one ``fakeregfile_128x64`` each
     - the one macro
     - ``i[8:2]``

A bank holds ten macros, and the engine 45 with the top's class table and
four bank queues. At the top, half 0 of each state array holds flows 0 to
1,023 and half 1 flows 1,024 to 2,047.

Arrays of 256 words
~~~~~~~~~~~~~~~~~~~

Each half of a 256-word array has its own read clock gate and write clock
gate. The read gate of half h is enabled by ``read_enable`` with read address
bit 7 equal to h, and the write gate likewise by ``write_enable`` and write
address bit 7. Only the macro that is addressed is clocked, because the kit's
Liberty charges every edge at a macro's clock pin (see `Clocking`_). A read
and a write of one edge can go to different halves. A read and a write of one
word meet in one macro, which returns the old word, so the forwarding rules
of the pipelines hold unchanged. In scan shift mode ``scan_en`` enables every
gate and both halves are clocked.

The read data of the two halves passes a 2:1 select. Its select input is
address bit 7 of the read, registered at the edge that reads, and the
register loads only when ``read_enable`` is high.

The stages that a register file launches now carry the select, and from the
half in the outer column also the wire across the inner macro (Floorplan, Bank
of the derivative). These are estimated at 20 ps and 8 ps at SS, about 28 ps
together, out of the 510 ps of such a stage. The release bank's setup slack at
SS was 24.2 ps (run record Release 1.1), and a pacing array read into the
elapsed-time stage is among its paths of least slack, so such a stage can
start near -4 ps. These stages are closed by the layout: SLVT cells within the
limit, sizing, the select placed beside the macro pins, and useful skew. If
negative slack is left after that, a register may be added after the arrays in
the derivative's patch. The forwarding windows are then derived again, the
latencies become 17 and 8 cycles (within 18 and 9), and the change is reviewed
by one reader before it is built.

The flow's own repair was enough, and useful skew was not needed. On the
routed bank the outer halves trail the inner ones by 6 to 18 ps, and a pacing
array read into the elapsed-time stage keeps at least 41.4 ps (run record
Derivative trial at placement). No register was added, and the rate loop stays
at 16 cycles and the pacing answer at 7.

Initialization and identifier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank initializes for ``FLOWS_PER_BANK`` / 2 = 256 cycles. The state arrays
take addresses 0 to 255 in turn, half 0 in the first 128 cycles and half 1 in
the last 128, and the rate copy arrays are written in the first 128 cycles.
``bank_ready`` and ``pq_ready`` therefore rise 128 cycles later than in the
release. The exact edges are given in the interface description (Ready
outputs after a core reset in the derivative).

The ``id`` register gives ``FLOW_BITS`` in bits 31:24 above 0x524345, so the
derivative reads 0x0B524345. Software can then tell it from a part of 1,024
flows, whose ``id`` reads 0x00524345 and which ignores the flow bits above
bit 9 (interface description, Identifier of the derivative).

Scrubber of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 512 flows each pacing array holds 256 words, so a walk is 256 reads of
each array and the walk pointer has 8 bits. The cadence exponent C is
``SCRUB_LIMIT_BITS`` + 1 = 17, under its cap of ``TIME_BITS`` -
``INDEX_BITS`` = 23, and the field that the walk pointer is compared with is
bits 24:17 of the count. Each array is read once in every N = 2^17 cycles, as
in release 1.1, and a walk takes 2^25 cycles (28.2 ms), within half the
count's range.

Two reads of one address are now 256 reads of its array apart. With W the
longest wait of an array for a slot and N at least W, the gap is at most
256 N + W:

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - longest wait for a slot, W, by the starvation rule
     - 2^16 + 32
   * - cadence, N
     - 2^17
   * - longest gap between two reads of one address, 256 N + W
     - 2^25 + 2^16 + 32 (28.3 ms)
   * - window from saturation to the wrap, 2^32 - 2^29
     - 7 x 2^29 (3.16 s)

The gap is over 100 times within the window, and stays within it for every N
up to 7 x 2^21 - 257. A flow idle since its word was written has saturated
after 2^29 - 1 cycles and is read by the scrubber within the next 2^25 + 2^16
+ 32, long before its count wraps. Reset, slots, starvation and the effect at
the ports are as in the release.

The scrubber test of release 1.1 does not fit 512 flows. At its widths
(``TIME_BITS`` 13, ``SATURATION_BITS`` 6, ``SCRUB_LIMIT_BITS`` 5) the cap
brings C down to 13 - 9 = 4, so N = 16, W is 2^5 + 5 = 37 as in the
release, and the gap can reach 256 W + N = 9,488 cycles against a window of
2^13 - 2^6 = 8,128. The derivative runs the test at ``TIME_BITS`` 15 with the
other two widths unchanged. C is then 6 (``SCRUB_LIMIT_BITS`` + 1, equal to
the cap of 15 - 9), N = 64 lies above W, and the gap is at most 256 x 64 + 37
= 16,421 cycles, within the window of 2^15 - 2^6 = 32,704.

Floorplan and size
~~~~~~~~~~~~~~~~~~

A column of the bank's height holds three register files, so the ten macros
stand in four columns, two at each side. Array 0 of each pair is in the west
pair of columns and array 1 in the east, the two halves of a 256-word array
side by side at one height. The rate state arrays stand at the south end
under the event pins, the pacing arrays at the north end under the pacing
pins, and the rate copy arrays in the middle of the outer columns. The top
keeps the release's arrangement with the larger banks, and its pacing pins
and registers stand over the middle of the bank row in place of the middle of
the die. Both are derived in the floorplan (Floorplan, Derivative of 2,048
flows).

The sizing run synthesized the bank at 512 flows to 12,516 cells (see
`Size`_), and the first synthesis of the derivative's patched RTL gave 12,547
cells (run record Derivative trial at placement). The bank's outline follows
from its synthesis at 54% and 1:2. Both levels are synthesized with the full
adder barred, as in the 1,250 MHz grade, because ripples of full adders missed
timing: the top's hop lanes on the top alone, and the bank's refill product in
flat timing. The bank then synthesizes to 13,537 cells, and its outline grew
from a die of 67.608 x 133.380 um to the one below (run records Derivative
bank sign-off and Derivative top sign-off).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - ``die_area_um2``
     - utilization
   * - ``rce_bank``
     - 68.472 x 135.000
     - 66.312 x 132.840 (1:2)
     - 9,243.7
     - 54.2% at the floorplan, 58.2% routed
   * - ``rce_top``
     - 386.208 x 160.920 (2.4:1)
     - 386.208 x 160.920
     - 62,149
     - 66.4% routed

Both are within the die areas given above.

Constraints and budgets
~~~~~~~~~~~~~~~~~~~~~~~

The derivative has constraint files of its own,
``constraints/rce_bank_f2048.func.sdc``, ``rce_bank_f2048.shift.sdc``,
``rce_top_f2048.func.sdc`` and ``rce_top_f2048.shift.sdc``, and is signed off
by the configurations ``rce_bank_f2048`` and ``rce_top_f2048``. Its first bank
port budgets are derived by the method of the release's first set at 840 ps
from its own distances, with a skew term of 57 ps, and may be changed once
from the flat timing of its own routed levels (Port budgets, Bank ports of the
derivative of 2,048 flows). They were changed once, from the flat timing of
run f2048-flat-1, and the signed-off levels hold every delay within them (run
record Derivative flat timing and rebudget). The release's constraints and
budgets are unchanged. A layout script may change for the derivative only
where releases 1.0 to 1.2 still rebuild to the final layouts of run release-3.

Scan
----

Scan is mux-D, with a 100 MHz shift clock on both clock pins. Each bank has
four chains (``scan_in[3:0]``, ``scan_out[3:0]``), all on ``core_clk``. The
top has 20 chains: chains 0 to 15 pass through the banks (chain ``4b + c`` is
chain c of bank b), chains 16 to 18 are the top's own ``core_clk`` registers
and chain 19 its ``ring_clk`` registers. Chains stay within one clock domain,
so no lockup latch is needed. The RTL declares the scan ports and ties the
outputs of chains that are stitched after synthesis low.

Spare cells and ECO 2
---------------------

Release 1.4 is release 1.1 laid out again with spare cells at both levels
(the spare base), with ECO 2 made on the spare base's top in the metal layers
alone. Release 1.4.1 replaces it: the same, with every signal pin of both
levels where release 1.1's final layouts have it. The spare base is built
from the sources of release 1.1 with the release's constraints, outlines,
macro places, strips, regions, power grid, bump sources and single-rebudget
port budgets, and every target of release 1.1 holds on it, the power goals of
ECO 1 (bank at most 39.0 mW, engine at most 184 mW) among them. The
configurations are ``rce_bank_spare``, ``rce_top_spare`` and
``rce_top_metal``.

Each level's pins (name, layer, shape and place) are release 1.1's: the
floorplan takes them from a table of release 1.1's final layout of that level
in place of the pin placer, and sign-off's ``frozen`` check of
``rce_bank_spare`` and ``rce_top_spare`` against release 1.1's final layouts
keeps ``ports``, ``pins``, ``pin_order`` and ``outline``. In release 1.4 the
pin placer had placed them anew, and most of them moved (Integration notes,
Pins of release 1.4).

Spare cells stand in groups of about fifteen, on a grid of about 15 um in
the bank and 20 um in the top, with decode groups beside the configuration
registers (Floorplan, Spare cells). A spare changes no function: every input
is tied to its group's tie-low cell, its outputs are open, and no spare flop
is on a scan chain. The spares add leakage only, well under 0.1 mW a level.
Every cell count of the spare base gives the spares apart.

ECO 2 is the ``line_rate`` rule of the Registers section: a write whose bits
19:0 are all 0 stores 1. In the RTL it is a zero detect of the written data's
bits 19:1, ORed into bit 0 of the value that a write of address 0x002 loads,
below the write decode and the reset, so the reset value and a cycle without
a write are unchanged. In the layout, a scripted stage on the routed top of
the spare base (``eco/metal.tcl``) finds ``line_rate[0]``, the cell that
loads it and the input that carries ``data[0]``, builds the zero detect from
the nearest spares of each kind, moves that input to the new value and
routes only the nets it touched. No cell is added, removed, moved or
resized. The final netlist is proved equal to the synthesis of the patched
RTL, and equal to the patched RTL at every compare point but some of the hop
lanes', which sign-off's comparison leaves to random cycles, in the spare
base alike. The banks see no change at their pins, so the bank of release
1.4.1 is the spare base's.

Floorplan
---------

The bank is 1:2 (width to height). Its six register files stand in two
columns flush with the west and east core edges, pins facing the center: the
west column holds array 0 of each pair, mirrored (MY), the east column holds
array 1 (R0). From south to north each column holds a rate state array
(33.6 um), a rate copy array (28.0 um) and a pacing state array (33.6 um),
95.2 um in all. The event pipeline fills the south half, under the event
pins, and the pacing pipeline the north half, under the pacing and
configuration pins. Signals use M1 to M6, and the supply pins are M6 straps.

The top is about 2.4:1. The four banks stand in one row with channels of at
most 12 um between them. The top's own logic takes an L: a west column with
the feedback ingress, class table, hop lanes and the four bank queues, a
south strip that carries the event buses and the clock trunk to the banks'
south pins, and a north strip with the query and answer registers at the
middle of the north edge and the configuration bus. The ring node and the
configuration registers sit in the south-west corner beside the ring pins.
Top signals use M1 to M7, and M8 and M9 carry the power mesh.

RTL freeze
----------

The RTL (``rtl/`` and the memory models in ``macros/``) is frozen at commit
e96226c. From then on an RTL change needs a reason from a sign-off report, a
review or a failing test. The frozen outline is below (die areas and routed
utilization from the sign-off runs on the single rebudget).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - ``die_area_um2``
     - utilization
   * - ``rce_bank``
     - 57.888 x 113.940
     - 55.728 x 111.780 (1:2)
     - 6,595.8
     - 54.3% at the floorplan, 59.6% routed
   * - ``rce_top``
     - 335.664 x 139.860 (2.4:1)
     - 335.664 x 139.860
     - 46,946
     - 65.2% routed

Size
----

The bank estimate is 21,000 cells and the top's own logic 15,000. Synthesis
at SS gives the counts below (run record Bank sizing). The flow count moves the
macro area and hardly the logic, so no value comes near the estimate and
``FLOWS_PER_BANK`` stays at 256.

.. list-table::
   :header-rows: 1

   * - ``FLOWS_PER_BANK``
     - bank cells
     - macros in all
   * - 128
     - 11,861
     - 29
   * - 256
     - 12,051
     - 29
   * - 512
     - 12,516
     - 45

At 256 the top's own logic is 11,705 cells at synthesis. After the scan
swap, port buffering, clock trees and repair, the routed bank holds 13,472
cells and the top's own logic 16,910 (run records Bank signed off on the
single rebudget, Top signed off on the single rebudget), so the engine is
about 71,000 cells and 29 macros.
