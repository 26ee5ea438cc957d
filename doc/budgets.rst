Port budgets
============

Bank ports
----------

The four bank instances share one abstract and one set of port budgets. Every
bank input is registered at its pin and every output leaves a register, so a
budget covers the wiring and buffers of the top between a top register and the
bank pin. The budgets are given in the bank's constraints
(``constraints/rce_bank.func.sdc`` and ``rce_bank.shift.sdc``) and count from
the mean clock arrival at the bank's registers.

A maximum delay is set by the bank that lies farthest from the top register of
its interface, and a minimum delay by the nearest one. Both include the clock
skew between the levels. The top's tree drives each bank clock pin early by the
bank's insertion delay, so the two means lie within 15 ps of each other, and
each port register lies within 42 ps of its own level's mean (see Clocking in
the specification). A top register can therefore be clocked 57 ps early or late
against the bank's mean. Its launch is taken 57 ps late for a maximum input
delay and 57 ps early for a minimum one. For an output the capture is taken
57 ps early for the maximum and 57 ps late for the minimum.

These first budgets rest on the planned top floorplan and on the figures below.
They are estimates. They are changed once from the flat timing of the placed
top.

Planned distances
~~~~~~~~~~~~~~~~~

The planned top is 360 x 150 um. The banks are 62 x 124 um and stand in one row
with 12 um channels, east of a 76 um west column. Each bank has its own event,
reset and credit registers in the south strip beside it. The query register T1q
and the answer register sit at the middle of the north edge. The configuration
registers sit in the south-west corner and reach the banks over the north
strip. Distances are Manhattan, from the top register to the bank pin.

.. list-table::
   :header-rows: 1

   * - interface
     - top register
     - farthest pin
     - nearest pin
   * - events, reset, credit, scan
     - south strip beside the bank
     - 40 um
     - 5 um
   * - pacing query and answer, ``scrub_hold``
     - middle of the north edge
     - 175 um (``u_bank3``)
     - 10 um (``u_bank1``)
   * - configuration
     - south-west corner
     - 455 um (``u_bank3``)
     - 180 um (``u_bank0``)
   * - ``bank_ready``
     - ``pq_ready`` at the north edge, status in the south-west corner
     - 286 um (``u_bank3``)
     - 90 um (``u_bank0``)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner (SS)
     - fast corner (FF)
   * - register clock to output
     - 85 ps
     - 25 ps
   * - register setup or hold
     - 39 ps setup
     - 3 ps hold
   * - buffered wire on M4 and M5
     - 0.75 ps/um
     - 0.40 ps/um
   * - merge of the four banks (answers, ready)
     - 30 ps
     - 10 ps

The wire figures come from a BUFx4 stage that drives 60 um of M4 or M5 (45 ps
at SS, 23 ps at FF). The slow corner figures of the register are those of the
specification's Timing budget. The outside path takes the 5% derate, late for a
maximum and early for a minimum. Each result is rounded outwards to 5 ps.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - port group
     - max (ps)
     - min (ps)
     - derivation
   * - ``core_rst_n``, ``ev_valid``, ``ev_data``, ``scan_in``
     - 180
     - -35
     - max 57 + 1.05 (85 + 0.75 x 40), min -57 + 0.95 (25 + 0.40 x 5)
   * - ``ev_credit``, ``scan_out``
     - 130
     - -60
     - max 57 + 1.05 (0.75 x 40) + 39, min 0.95 (0.40 x 5) - 3 - 57
   * - ``cfg_line_rate``, ``cfg_max_stage``, ``cfg_burst_cap``
     - 505
     - 35
     - max 57 + 1.05 (85 + 0.75 x 455), min -57 + 0.95 (25 + 0.40 x 180)
   * - ``pq_valid``, ``pq_flow``, ``pq_len``
     - 285
     - -30
     - max 57 + 1.05 (85 + 0.75 x 175), min -57 + 0.95 (25 + 0.40 x 10)
   * - ``pa_valid``, ``pa_grant``, ``pa_rate``, ``scrub_hold``
     - 270
     - -50
     - max 57 + 1.05 (0.75 x 175 + 30) + 39, min 0.95 (0.40 x 10 + 10) - 3 - 57
   * - ``bank_ready``
     - 355
     - -20
     - max 57 + 1.05 (0.75 x 286 + 30) + 39, min 0.95 (0.40 x 90 + 10) - 3 - 57

An input budget leaves the bank the rest of the 815 ps that the period leaves
after the setup uncertainty. The configuration inputs leave the least, 310 ps,
which covers the input buffer and the wire to a pin register placed within
30 um of its pin. The configuration is static while traffic runs, but it is
timed as ordinary data and has no exception.

A negative minimum means that data may change before the bank's mean clock
edge. The bank's own hold repair covers it at the pin registers. In shift mode
the same budgets hold against the 10 ns shift clock.

Budget record
-------------

The first flat timing of both levels (``make flat-timing``, run record Flat
timing of the placed levels) is the reference for the single rebudget. It links
the placed netlists of the top and the bank, gives each bank instance the
bank's own parasitics, and times the top's functional constraints with setup
at SS and hold at FF. The parasitics are estimated from the placements, the
clocks are ideal and the memories have typical-only views, so every figure is
an estimate and the skew between the levels is not yet in it. A slack is the
worst of any path through the pins of the group at that instance, in ps.

.. list-table:: Setup at SS against the maximum budgets
   :header-rows: 1

   * - port group
     - max (ps)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - ``core_rst_n``, ``ev_valid``, ``ev_data``, ``scan_in``
     - 180
     - 418.7
     - 431.0
     - 289.8
     - 256.8
   * - ``ev_credit``, ``scan_out``
     - 130
     - 305.0
     - 307.1
     - 307.0
     - 270.9
   * - ``cfg_line_rate``, ``cfg_max_stage``, ``cfg_burst_cap``
     - 505
     - 573.0
     - 530.6
     - 600.2
     - 505.3
   * - ``pq_valid``, ``pq_flow``, ``pq_len``
     - 285
     - 380.8
     - 427.5
     - 470.3
     - 373.0
   * - ``pa_valid``, ``pa_grant``, ``pa_rate``, ``scrub_hold``
     - 270
     - 199.4
     - 269.1
     - 296.0
     - 192.5
   * - ``bank_ready``
     - 355
     - 151.7
     - 160.7
     - 80.3
     - 86.3

.. list-table:: Hold at FF against the minimum budgets
   :header-rows: 1

   * - port group
     - min (ps)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - ``core_rst_n``, ``ev_valid``, ``ev_data``, ``scan_in``
     - -35
     - 17.1
     - 16.1
     - 16.1
     - 15.9
   * - ``ev_credit``, ``scan_out``
     - -60
     - 66.3
     - 65.3
     - 64.9
     - 65.1
   * - ``cfg_line_rate``, ``cfg_max_stage``, ``cfg_burst_cap``
     - 35
     - 37.9
     - 61.8
     - 37.8
     - 68.2
   * - ``pq_valid``, ``pq_flow``, ``pq_len``
     - -30
     - 124.3
     - 75.5
     - 76.1
     - 112.6
   * - ``pa_valid``, ``pa_grant``, ``pa_rate``, ``scrub_hold``
     - -50
     - 109.5
     - 67.4
     - 58.7
     - 106.8
   * - ``bank_ready``
     - -20
     - 239.8
     - 217.6
     - 244.5
     - 279.1

Every group meets setup and hold at every instance. The least setup slack is
80.3 ps, on ``bank_ready`` of ``u_bank2``. The least hold slack at a bank port
is 15.9 ps, on the scan input path of ``u_bank3``, which the functional mode
still times because case analysis on ``scan_en`` does not cut the scan flop's
SI arc. The query to the nearest bank (``u_bank1``) holds by 75.5 ps (design
review, R12), and that margin must still cover the skew between the levels
once both trees are built. The shift mode gives the same hold slacks and over
7.6 ns of setup slack. No budget has been changed.

The second flat timing runs on the final layouts of both levels, with
parasitics extracted by the flow, clocks propagated through both trees and
the port delays counted from the mean clock arrival as sign-off counts them
(``make flat-timing CHECK_STAGE=final``, run record Flat timing of the routed
levels).

.. list-table:: Setup at SS, routed
   :header-rows: 1

   * - port group
     - max (ps)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - ``core_rst_n``, ``ev_valid``, ``ev_data``, ``scan_in``
     - 180
     - 253.1
     - 177.8
     - 72.9
     - 80.8
   * - ``ev_credit``, ``scan_out``
     - 130
     - 288.1
     - 268.6
     - 271.2
     - 241.5
   * - ``cfg_line_rate``, ``cfg_max_stage``, ``cfg_burst_cap``
     - 505
     - 559.1
     - 497.7
     - 544.2
     - 450.6
   * - ``pq_valid``, ``pq_flow``, ``pq_len``
     - 285
     - 223.5
     - 283.9
     - 295.6
     - 226.9
   * - ``pa_valid``, ``pa_grant``, ``pa_rate``, ``scrub_hold``
     - 270
     - 269.8
     - 148.3
     - 281.7
     - 83.3
   * - ``bank_ready``
     - 355
     - 274.7
     - 240.5
     - 111.3
     - 125.9

.. list-table:: Hold at FF, routed
   :header-rows: 1

   * - port group
     - min (ps)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - ``core_rst_n``, ``ev_valid``, ``ev_data``, ``scan_in``
     - -35
     - 60.9
     - 63.0
     - 58.6
     - 58.2
   * - ``ev_credit``, ``scan_out``
     - -60
     - 73.0
     - 97.6
     - 112.2
     - 100.1
   * - ``cfg_line_rate``, ``cfg_max_stage``, ``cfg_burst_cap``
     - 35
     - 24.2
     - 46.6
     - 20.0
     - 48.3
   * - ``pq_valid``, ``pq_flow``, ``pq_len``
     - -30
     - 165.8
     - 118.5
     - 120.1
     - 150.9
   * - ``pa_valid``, ``pa_grant``, ``pa_rate``, ``scrub_hold``
     - -50
     - 116.1
     - 102.7
     - 90.7
     - 118.3
   * - ``bank_ready``
     - -20
     - 156.5
     - 140.6
     - 183.9
     - 218.5

The design meets setup by 17.0 ps and hold by 6.3 ps flat, in both modes.
Every port group meets its timing at every instance. The least hold margin
at a bank port is 20.0 ps (configuration at ``u_bank2``), and the query to
the nearest bank holds by 118.5 ps (design review, R12). The budgets are not
changed yet: the single rebudget will tighten each group toward these figures.

After the top's detailed routing moved its lowest layer to M2 (commit 8c47512,
the signed-off top), the flat run gives 18.0 ps of setup and 6.2 ps of hold,
20.2 ps of hold margin at the configuration pins of ``u_bank2`` and 120.4 ps
for the query at ``u_bank1``.
