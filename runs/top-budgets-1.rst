Bank input arrivals against the first budgets
=============================================

The placed top meets setup against the bank's timing model, yet several bank
inputs arrive later than the bank's own input delays, which are the first port
budgets. The model charges a path only the setup time of the bank's pin, so a
top path may use the slack that the bank has inside. The flow therefore does
not pull the event link registers next to their banks, and the shared query
and configuration registers drive all four banks from one place.

The arrivals below are the latest at any pin of each group, at SS with ideal
clocks, on the last placement of the record Top placement on the first bank
abstract. They are estimates on placed wires.

.. list-table::
   :header-rows: 1

   * - group
     - budget (ps)
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - events and reset
     - 140
     - 101
     - 157
     - 202
     - 309
   * - scan inputs
     - 140
     - 204
     - 203
     - 202
     - 202
   * - configuration
     - 470
     - 441
     - 531
     - 655
     - 725
   * - query
     - 250
     - 434
     - 258
     - 259
     - 365

Cause and fix
-------------

A trial held every bank input to its budget with ``set_max_delay`` to the bank
pins. Every group but the scan inputs then met its budget (at most 88, 416 and
183 ps for events, configuration and query), which shows that the placement
can reach them. The trial failed as a method:

.. code-block:: text

                      140.0  140.0   max_delay
                      -25.0  115.0   clock uncertainty
                     -236.3 -121.3   library setup time
                             -207.1   slack (VIOLATED)

A maximum delay to a pin that has a setup arc still takes the setup time off,
so the bound is tighter than the budget by the bank's own setup at that pin.
The trial was dropped, and the flow stands as before.

The scan inputs cannot meet 140 ps in any placement, because the top's own
port delay on ``scan_in`` is 168 ps (20% of the period) before the wire to the
bank. That budget needs to rise to at least 168 ps plus the wire from the
south pins.

Not checked
-----------

Bank outputs were not compared with their budgets, and hold at FF was not
run.
