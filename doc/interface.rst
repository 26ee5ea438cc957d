Rate control engine interface
=============================

The engine (``rce_top``) has three interfaces besides its clocks, resets and
scan. Feedback events enter on the west edge with a valid and ready handshake.
The transmit scheduler sends pacing queries and receives their answers on the
north edge. The register ring passes the south edge on a separate clock. Each
of the four banks (``rce_bank``) receives queue entries from the top on a
credit interface and answers the queries for its flows at a fixed latency.

A transfer takes place at a rising edge of its clock at which its valid, and
its ready where there is one, are high. At both levels each input is
registered at its pin and each output leaves a register. Formats and
arithmetic are those of the :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 6 38 20

   * - name
     - direction
     - width
     - clock
     - edge
     - meaning
     - value while its valid is low
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 840 ps
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock, 5 ns, asynchronous to ``core_clk``
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core domain reset, active low
     -
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - ring domain reset, active low
     -
   * - ``fb_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - a feedback event is offered
     -
   * - ``fb_data``
     - in
     - 256
     - ``core_clk``
     - west
     - feedback event (specification, Feedback event)
     - ignored
   * - ``fb_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - an event offered in this cycle is taken
     -
   * - ``pq_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - a pacing query is offered
     -
   * - ``pq_flow``
     - in
     - 10
     - ``core_clk``
     - north
     - flow number
     - ignored
   * - ``pq_len``
     - in
     - 14
     - ``core_clk``
     - north
     - packet length in bytes
     - ignored
   * - ``pq_ready``
     - out
     - 1
     - ``core_clk``
     - north
     - a query offered in this cycle is taken
     -
   * - ``pa_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - an answer is present
     -
   * - ``pa_grant``
     - out
     - 1
     - ``core_clk``
     - north
     - the credit covered the length, which was debited
     - 0
   * - ``pa_flow``
     - out
     - 10
     - ``core_clk``
     - north
     - flow number of the answered query
     - 0
   * - ``pa_rate``
     - out
     - 20
     - ``core_clk``
     - north
     - rate that the refill used, Q7.13 bytes a cycle
     - 0
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - a frame is present
     -
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - south
     - incoming frame
     - ignored
   * - ``ring_node_id``
     - in
     - 6
     - static
     - south
     - node number of this engine on the ring
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - a frame is present
     -
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - south
     - outgoing frame
     - 0
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south
     - scan shift, and the test enable of the clock gates
     -
   * - ``scan_in``
     - in
     - 20
     - ``core_clk``, bit 19 ``ring_clk``
     - south
     - scan chain inputs, ignored in functional mode
     -
   * - ``scan_out``
     - out
     - 20
     - ``core_clk``, bit 19 ``ring_clk``
     - south
     - scan chain outputs, the last register of each chain
     -

Bank ports
----------

The ports of a bank are driven and sampled by the top alone. Their widths
follow ``FLOWS_PER_BANK`` = 256.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 6 38 20

   * - name
     - direction
     - width
     - clock
     - edge
     - meaning
     - value while its valid is low
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, driven early by the bank's insertion delay
     -
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - synchronous reset, active low, registered again at the pin
     -
   * - ``ev_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - a queue entry is present
     -
   * - ``ev_data``
     - in
     - 64
     - ``core_clk``
     - south
     - queue entry (specification, Queue entry)
     - ignored
   * - ``ev_credit``
     - out
     - 1
     - ``core_clk``
     - south
     - one input buffer entry is returned, high for one cycle a credit
     -
   * - ``cfg_line_rate``
     - in
     - 20
     - ``core_clk``
     - north
     - line rate, from register ``line_rate``
     -
   * - ``cfg_max_stage``
     - in
     - 3
     - ``core_clk``
     - north
     - maximum increase stage, from register ``max_stage``
     -
   * - ``cfg_burst_cap``
     - in
     - 16
     - ``core_clk``
     - north
     - burst cap in bytes, from register ``burst_cap``
     -
   * - ``pq_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - a query for this bank is present
     -
   * - ``pq_flow``
     - in
     - 8
     - ``core_clk``
     - north
     - flow index inside the bank
     - ignored
   * - ``pq_len``
     - in
     - 14
     - ``core_clk``
     - north
     - packet length in bytes
     - ignored
   * - ``pa_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - an answer is present
     -
   * - ``pa_grant``
     - out
     - 1
     - ``core_clk``
     - north
     - the credit covered the length, which was debited
     - 0
   * - ``pa_rate``
     - out
     - 20
     - ``core_clk``
     - north
     - rate that the refill used
     - 0
   * - ``scrub_hold``
     - out
     - 1
     - ``core_clk``
     - north
     - a scrubber walk has had no array slot for 2^16 cycles
     -
   * - ``bank_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - initialization is done
     -
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south
     - scan shift, and the test enable of the clock gates
     -
   * - ``scan_in``
     - in
     - 4
     - ``core_clk``
     - south
     - scan chain inputs, ignored in functional mode
     -
   * - ``scan_out``
     - out
     - 4
     - ``core_clk``
     - south
     - scan chain outputs
     -

Feedback interface
------------------

An event is taken at each edge at which ``fb_valid`` and ``fb_ready`` are
high. ``fb_ready`` is a register. It is high while each bank's count of
events taken for it, and not yet sent from its queue or dropped, is at most
63. It also falls for one cycle for each ring access that uses the class
table, and during a core reset as described under `Requests that meet`_. The
flow field selects bank ``flow[1:0]``. Bits of the flow field above bit 9
are ignored.

Pacing interface
----------------

A query is taken at each edge at which ``pq_valid`` and ``pq_ready`` are
high. Its answer is on ``pa_valid``, ``pa_grant``, ``pa_flow`` and
``pa_rate`` for one cycle, starting at the seventh edge after the edge that
took the query. The latency does not vary, and answers leave in the order
of their queries. Outside a core reset, ``pa_valid`` is high in a cycle when,
and only when, a query was taken seven cycles before. ``pq_ready`` is high
when all four banks have raised ``bank_ready``, no bank raises
``scrub_hold``, and the core is not in reset.

For one flow, the answers follow this rule, applied to the queries one at a
time in the order in which they were taken:

.. code-block:: text

   elapsed = min(cycles since the flow's previous query, 2^29 - 1)
   refill  = min(elapsed * rate, 2^32 - 1)
   full    = min(credit + refill, burst_cap << 13)
   grant   = full >= (len << 13)
   credit  = grant ? full - (len << 13) : full

``rate`` is the value returned in ``pa_rate``. Initialization sets each
flow's credit to ``burst_cap << 13``, so with the configuration unchanged the
first query of a flow starts from a full credit. A query whose length
exceeds ``burst_cap`` is not granted.

The rule holds with the configuration unchanged since the flow's previous
query. The scrubber writes a full credit at the burst cap in force into the
word of a flow that has been idle for 2^29 cycles or more, and the flow's
next query then counts its elapsed cycles from that write. So after a change
of ``burst_cap``, the first answer to such a flow follows the old cap if the
scrub came before the change, and the new cap otherwise.

Bank event and pacing ports
---------------------------

The top sends a queue entry to a bank only when it holds a credit for it.
After its reset a bank returns eight credits, one a cycle, once it has
raised ``bank_ready``, and then one credit (``ev_credit`` high for one cycle)
for each event that leaves its input buffer. It returns none while it is in
reset or initializing. An entry sent without a credit is not defined.

A bank answers a query at the fifth edge after it was sampled at the bank
pins. Queries sampled before ``bank_ready`` rises get no answer.
``scrub_hold`` stays high until the walk that raised it gets a slot.

Register ring
-------------

A frame is one ``ring_clk`` cycle with ``ring_in_valid`` high and 64 bits on
``ring_in_data``, and leaves on ``ring_out_valid`` and ``ring_out_data`` in
the same format.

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
     - in a response, see below, and ignored in a request
   * - 63:54
     - tag
     - carried unchanged from request to response

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - core domain in reset, or entered reset during the access
   * - 2
     - no such register
   * - 3
     - busy, the node is serving another request

A response, or a request whose node field differs from ``ring_node_id``,
leaves on ``ring_out`` one ``ring_clk`` cycle after it arrived, unchanged. A
request for this node is taken off the ring, and its slot leaves empty. The
node serves one request at a time. A request for this node that arrives
between taking another and sending its response is answered with status 3.
One that arrives after the response, before the core side has lowered its
acknowledge, is held and served once the acknowledge falls. An answer given
at once (status 1 while the core is seen in reset, and status 3) leaves in
the slot of its own request. A response after an access can leave at most
six ``ring_clk`` cycles and eight ``core_clk`` cycles after the edge that
took its request, counting each synchronizer one edge late, or four
``core_clk`` cycles and one ``ring_clk`` cycle more for a request held behind
the previous acknowledge. It leaves in the first cycle from then on whose
incoming slot is empty. The ring master must therefore leave empty slots.

A response carries its request's address, node, write and tag fields
unchanged, with the response bit set and the status. Its data field is the
read data for a read with status 0, and the request's data field otherwise.

Registers
---------

Registers are 32 bits wide, live in the core domain and are reset by
``core_rst_n``. Unused bits read as zero and are ignored on a write. Any
address not listed answers with status 2. A write to a read-only register
changes nothing and answers with status 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``id``
     - read
     - 0x00524345
     - 31:0 engine identifier
   * - 0x001
     - ``status``
     - read
     - none (live)
     - 3:0 ``bank_ready`` of banks 3 to 0, 4 ``pq_ready``, 5 ``fb_ready``
   * - 0x002
     - ``line_rate``
     - read, write
     - 688,128
     - 19:0 line rate, Q7.13 bytes a cycle (0 is stored as 1)
   * - 0x003
     - ``max_stage``
     - read, write
     - 5
     - 2:0 maximum increase stage
   * - 0x004
     - ``burst_cap``
     - read, write
     - 16,384
     - 15:0 burst cap in bytes
   * - 0x200 + 2e
     - ``class_low[e]``
     - read, write
     - none
     - 31:0 bits 31:0 of class word e (e = 0 to 255)
   * - 0x201 + 2e
     - ``class_high[e]``
     - read, write
     - none
     - 31:0 bits 63:32 of class word e

A write of ``line_rate`` whose bits 19:0 are all 0 stores 1 from release 1.4
(ECO 2) on, and reads then return 1, while the write's response carries the
request's data field, as every write's does. Release 1.1 stores the 0, after
which no flow is granted a query of one byte or more once its credit is spent
(specification, Registers).

A write of ``class_low[e]`` loads a staging register and leaves the table
unchanged. A write of ``class_high[e]`` writes all 64 bits of class word e,
the low half from the staging register, whatever address loaded it. The
staging register is cleared by the core reset. A read of either half reads
the table. A class word that has not been written since power-up reads as an
unknown value. The fields of the class word are given in the specification
(Class word).

Requests that meet
------------------

Events of one flow
~~~~~~~~~~~~~~~~~~

Events of one flow reach the same bank through one queue, in the order in
which they were taken, and update the flow's rate state in that order. Each
event sees the state written by all earlier events of its flow. An event
waits at the head of the bank's input buffer while an event of its flow is
in E2 to E16, and issues at the edge that loads the earlier event into E17.
It then reads the earlier word from E17, or from the copy of E17 one cycle
older, not from the array. Events of other flows behind it wait as well, so
a bank keeps the order of all its events. Events of one flow issue at most
once in 15 cycles. The order of events of different banks is free.

Queries of one flow
~~~~~~~~~~~~~~~~~~~

Queries of one flow may be taken in consecutive cycles, and their answers
follow the rule under `Pacing interface`_ in the order taken. For a query
d = 1 to 5 cycles behind the previous query of its flow, the bank takes the
elapsed count as d and the credit from that query's result, forwarded from
P6 or its delay line. From 6 cycles on, the stored word is read. The answers
are the same in both cases.

Partner flows in one rate copy word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Index i and its partner i ^ 2 share a rate copy word, which at the top are
flows f and f ^ 8. An event's rate copy write of one half can be done at the
edge at which a query of the partner reads the word. The write is masked to
the event's half, and the macro returns the old word with the masked-off
half unchanged. The query therefore reads the partner's rate correctly. The
event pipeline and the pacing pipeline share no other array port.

An event's rate against a query of its flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A query returns, and refills with, the rate written by the last event of
its flow whose rate copy write is done at or before the edge that loads the
query into P2. A write done at that edge is forwarded. At the bank pins,
with no waiting, a query sampled 16 or more cycles after an event of its
flow returns the event's rate, and one sampled earlier returns the previous
rate. At the top pins the distance is 28 cycles from the edge that took the
event to the edge that took the query. An event that waits in its bank queue
or input buffer moves this edge later by as many cycles.

Scrubber against a query of its flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the configuration unchanged, the scrubber changes no answer. It uses only the pacing array that the query
entering P2 does not use, and cannot meet a query of the same flow at P2.
It is cancelled when a query of its flow is in P3 to P6 or was written at
the edge of its read, and otherwise writes only when the flow's elapsed
count has saturated. A later query that reads the word before the scrub's
write lands also sees a saturated elapsed count and computes the same full
credit, and its write lands after the scrub's.

Class-table access against events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring read of either half of a class word, or a write of ``class_high``,
takes ``fb_ready`` low for one cycle. The access uses the table at the edge
at which an event taken in that cycle would have read it. Events taken
before that cycle use the old class word and events taken after it use the
new one. A class word changes at one edge, and no event sees half of a
write. Apart from that cycle, the access delays no event.

Ring access against a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ring node sees the core domain in reset through its synchronized
status, a request for this node gets status 1 at once and has no effect. If
the core domain enters reset during an access, the response has status 1
and a write may or may not have taken effect. The core reset clears the
configuration registers and the staging register in any case, and only a
``class_high`` write can survive it. After its reset, the core side serves a
request only once it has seen the request low, so an access from before the
reset never takes effect late. The node's view of the core reset follows
each edge of ``core_rst_n`` by at most four ``core_clk`` cycles and three
``ring_clk`` cycles, counting each synchronizer one edge late. From that long
after ``core_rst_n`` falls until it rises, a request gets status 1 at once.
Within that time after either edge, a request may get status 1 or be
handled as usual.

A ring reset clears the node. Frames that arrive while ``ring_rst_n`` is low
are lost, and so may be frames that arrive before the fourth rising edge of
``ring_clk`` after it rises, because the node leaves reset through its
synchronizer. ``ring_out_valid`` is low while the node is in reset. An
access under way is lost without a response. The core side completes or
drops it, and a write may or may not have taken effect.

Ready outputs around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fb_ready`` and ``pq_ready`` change only at ``core_clk`` edges. They fall at
the third or fourth edge after ``core_rst_n`` falls, the first edge at which
the synchronized reset clears them. The rest of the top is reset one edge
later and the banks two edges later. Events and queries in flight are
lost, including any taken at the edge at which the ready outputs fall, and
the banks initialize their state again. ``pa_valid`` stays low from one
edge after the ready outputs fall until the first query taken after the
reset is answered.

After ``core_rst_n`` rises, ``fb_ready`` rises at the fourth edge, or the
fifth where the reset synchronizer takes the rise one edge late. Events taken
then wait in the bank queues until the banks return their credits.
``pq_ready`` stays low until all banks have initialized, which takes
``FLOWS_PER_BANK`` / 2 cycles after the bank leaves reset.

Queries while pq_ready is low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A query offered while ``pq_ready`` is low is not taken. It changes no state
and gets no answer, and ``pa_valid`` is low in the cycle in which its answer
would have appeared.

Events with no valid hop
~~~~~~~~~~~~~~~~~~~~~~~~

An event with a hop count of 0 is taken like any other. It is not loaded
into T2, and leaves its bank's count for ``fb_ready`` at the edge after the
one that took it. It writes no queue entry, uses no credit and changes no
state. Hop counts of 6 and 7 are taken as 5.

Derivative of 2,048 flows
-------------------------

The derivative of release 1.3 holds 2,048 flows, 512 in each bank
(specification, Derivative of 2,048 flows). Its ports, registers and
transfers are those given above, with the changes below. Every rule above
that is stated in terms of ``FLOWS_PER_BANK`` or ``FLOW_BITS`` takes their
values in the derivative, 512 and 11.

Ports of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - level
     - direction
     - width in the releases
     - width in the derivative
     - meaning
   * - ``pq_flow``
     - ``rce_top``
     - in
     - 10
     - 11
     - flow number, ignored while ``pq_valid`` is low
   * - ``pa_flow``
     - ``rce_top``
     - out
     - 10
     - 11
     - flow number of the answered query, 0 while ``pa_valid`` is low
   * - ``pq_flow``
     - ``rce_bank``
     - in
     - 8
     - 9
     - flow index inside the bank, ignored while ``pq_valid`` is low

Every other port keeps its width, clock and edge, and the feedback event
and the queue entry keep their formats. The flow field of a feedback event
(``fb_data`` bits 11:0) now uses bits 10:0, and bit 11 is ignored. Flow
``f`` goes to bank ``f[1:0]`` at index ``f[10:2]``, which fills all nine bits
of the queue entry's index. Flows ``f`` and ``f ^ 8`` still share a rate copy
word.

Identifier of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``id``
     - read
     - 0x0B524345
     - 31:24 ``FLOW_BITS`` (11), 23:0 0x524345

In releases 1.0 to 1.2, ``id`` reads 0x00524345, so its bits 31:24 are 0. A
value of 11 there marks a part of 2,048 flows, and 0 a part of 1,024 flows,
which ignores flow bits above bit 9. The other registers are unchanged.

Ready outputs after a core reset in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank initializes for ``FLOWS_PER_BANK`` / 2 = 256 cycles after it leaves
reset. Counting rising ``core_clk`` edges from the first edge after the reset
input rises:

.. list-table::
   :header-rows: 1

   * - output
     - edge at which it rises, releases
     - edge at which it rises, derivative
     - counted from
   * - ``bank_ready``
     - 130th
     - 258th
     - ``core_rst_n`` at the bank pin
   * - ``pq_ready``
     - 134th or 135th
     - 262nd or 263rd
     - ``core_rst_n`` at the top pin

The bank's edges are ``FLOWS_PER_BANK`` / 2 + 2, since the bank registers its
reset at the pin and starts the initializer one edge later. The top's are
``FLOWS_PER_BANK`` / 2 + 6, or one more where the reset synchronizer takes
the rise one edge late. ``fb_ready`` rises as in the releases. Queries offered
before ``pq_ready`` rises are not taken, and events taken before then wait in
the bank queues until the banks return their credits.
