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
They were estimates, and they were changed once from the flat timing of the
routed levels (see Budget record).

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

Flat timing
~~~~~~~~~~~

Flat timing links the final netlists of the top and the bank, gives each bank
instance the bank's own extracted parasitics, and times the top's constraints
in both modes with clocks propagated through both trees, setup and hold at SS
and at FF (``make flat-timing CHECK_STAGE=final``). For every bank port, a bus
taken at its worst bit, and every instance it reports the worst setup and hold
slack, the path's start and end, and the top-side delay.

The top-side delay is the bank input or output delay that gives the path the
same slack, counted from the instance's own mean clock arrival, so it compares
directly with the budget. For an input it is the path's arrival at the bank's
first cell less the mean. For an output it is the period plus the mean, less
the setup uncertainty and the required time at the bank's last cell (setup),
or the mean plus the hold uncertainty less that required time (hold). The wire
across the pin is counted on the top's side. The largest maximum delay of a
port is read at SS and the smallest minimum delay at FF.

The memories have typical-only views, so paths through them are estimates.
The flat check fails on a missing run, clock mean, check or port line
(``make flat-timing-fails``).

A first flat run on the placed levels, with estimated parasitics and ideal
clocks, met every port at every instance with the first budgets (run record
Flat timing of the placed levels). The routed levels are the reference for the
rebudget.

Before the rebudget
~~~~~~~~~~~~~~~~~~~

The routed levels signed off with the first budgets (run records Bank
sign-off and Top sign-off, commit 8c47512, rebuilt unchanged at commit
4359a77) meet setup by 18.0 ps at SS and hold
by 6.2 ps at FF flat, in both modes, and every port meets setup and hold at
every instance. The least setup slack at a bank port is 70.3 ps (``ev_valid``
at ``u_bank3``) and the least hold slack 20.2 ps (``cfg_burst_cap`` at
``u_bank2``). The top-side delays depart far from the first budgets, both
ways: ``scrub_hold`` leaves ``u_bank3`` with a delay of 453.8 ps against a
budget of 270 ps, while the configuration reaches every bank at most 236.2 ps
after the mean against 505 ps. The paths still meet because the bank was closed
with margin inside, and because the top was timed only against the bank's own
view, which does not carry the budgets.

This run read the top's constraints before the parasitics, so the register
taken as the mean arrival was chosen on bare wires. Read in sign-off's order,
on the same layouts, hold at FF is 4.3 ps, and of the bank ports only the scan
ports move, by up to 7 ps. That moves one derived budget by a rounding step:
the functional ``scan_out`` maximum would be 250 ps, where the set carries the
255 ps of this run, the stricter for the bank.

.. generated by scripts/budget_record.py slack before

.. list-table:: Functional mode, routed levels with the first budgets, make flat-timing CHECK_STAGE=final at commit 4359a77 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``bank_ready``
     - ``u_bank0``
     - 272.3 (SS)
     - 249.4, 355
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 153.4 (FF)
     - 60.0, -20
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[0]$_DFFE_PP_/D``
   * - ``bank_ready``
     - ``u_bank1``
     - 239.6 (SS)
     - 291.0, 355
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[1]$_DFFE_PP_/D``
     - 141.5 (FF)
     - 50.9, -20
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``bank_ready``
     - ``u_bank2``
     - 116.2 (SS)
     - 414.0, 355
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[2]$_DFFE_PP_/D``
     - 181.7 (FF)
     - 91.5, -20
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``bank_ready``
     - ``u_bank3``
     - 118.4 (SS)
     - 420.5, 355
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[3]$_DFFE_PP_/D``
     - 225.2 (FF)
     - 138.0, -20
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank0``
     - 577.1 (SS)
     - 167.3, 505
     - ``bank_burst_cap[13]$_DFF_P_/QN`` to ``u_bank0/burst_cap[13]$_DFF_P_/D``
     - 23.6 (FF)
     - 31.9, 35
     - ``bank_burst_cap[11]$_DFF_P_/QN`` to ``u_bank0/burst_cap[11]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank1``
     - 507.5 (SS)
     - 220.4, 505
     - ``bank_burst_cap[17]$_DFF_P_/QN`` to ``u_bank1/burst_cap[1]$_DFF_P_/D``
     - 45.8 (FF)
     - 53.2, 35
     - ``bank_burst_cap[29]$_DFF_P_/QN`` to ``u_bank1/burst_cap[13]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank2``
     - 578.1 (SS)
     - 167.6, 505
     - ``bank_burst_cap[43]$_DFF_P_/QN`` to ``u_bank2/burst_cap[11]$_DFF_P_/D``
     - 20.2 (FF)
     - 29.4, 35
     - ``bank_burst_cap[37]$_DFF_P_/QN`` to ``u_bank2/burst_cap[5]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank3``
     - 500.6 (SS)
     - 228.7, 505
     - ``bank_burst_cap[61]$_DFF_P_/QN`` to ``u_bank3/burst_cap[13]$_DFF_P_/D``
     - 46.8 (FF)
     - 55.8, 35
     - ``bank_burst_cap[48]$_DFF_P_/QN`` to ``u_bank3/burst_cap[0]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank0``
     - 568.5 (SS)
     - 139.4, 505
     - ``bank_line_rate[7]$_DFF_P_/QN`` to ``u_bank0/line_rate[7]$_DFF_P_/D``
     - 26.6 (FF)
     - 31.7, 35
     - ``bank_line_rate[16]$_DFF_P_/QN`` to ``u_bank0/line_rate[16]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank1``
     - 501.7 (SS)
     - 177.9, 505
     - ``bank_line_rate[30]$_DFF_P_/QN`` to ``u_bank1/line_rate[10]$_DFF_P_/D``
     - 59.4 (FF)
     - 61.1, 35
     - ``bank_line_rate[36]$_DFF_P_/QN`` to ``u_bank1/line_rate[16]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank2``
     - 544.5 (SS)
     - 162.6, 505
     - ``bank_line_rate[55]$_DFF_P_/QN`` to ``u_bank2/line_rate[15]$_DFF_P_/D``
     - 29.9 (FF)
     - 35.1, 35
     - ``bank_line_rate[56]$_DFF_P_/QN`` to ``u_bank2/line_rate[16]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank3``
     - 456.3 (SS)
     - 236.2, 505
     - ``bank_line_rate[60]$_DFF_P_/QN`` to ``u_bank3/line_rate[0]$_DFF_P_/D``
     - 72.5 (FF)
     - 76.8, 35
     - ``bank_line_rate[76]$_DFF_P_/QN`` to ``u_bank3/line_rate[16]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank0``
     - 559.6 (SS)
     - 133.9, 505
     - ``bank_max_stage[2]$_DFF_P_/QN`` to ``u_bank0/max_stage[2]$_DFF_P_/D``
     - 52.5 (FF)
     - 41.6, 35
     - ``bank_max_stage[0]$_DFF_P_/QN`` to ``u_bank0/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank1``
     - 498.1 (SS)
     - 179.7, 505
     - ``bank_max_stage[4]$_DFF_P_/QN`` to ``u_bank1/max_stage[1]$_DFF_P_/D``
     - 72.6 (FF)
     - 58.5, 35
     - ``bank_max_stage[3]$_DFF_P_/QN`` to ``u_bank1/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank2``
     - 568.7 (SS)
     - 124.2, 505
     - ``bank_max_stage[8]$_DFF_P_/QN`` to ``u_bank2/max_stage[2]$_DFF_P_/D``
     - 43.8 (FF)
     - 32.8, 35
     - ``bank_max_stage[6]$_DFF_P_/QN`` to ``u_bank2/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank3``
     - 452.7 (SS)
     - 231.2, 505
     - ``bank_max_stage[11]$_DFF_P_/QN`` to ``u_bank3/max_stage[2]$_DFF_P_/D``
     - 70.4 (FF)
     - 58.7, 35
     - ``bank_max_stage[10]$_DFF_P_/QN`` to ``u_bank3/max_stage[1]$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank0``
     - 447.0 (SS)
     - 143.0, 180
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
     - 114.0 (FF)
     - 47.5, -35
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank1``
     - 461.8 (SS)
     - 127.5, 180
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
     - 103.4 (FF)
     - 40.1, -35
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank2``
     - 465.0 (SS)
     - 128.0, 180
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
     - 103.6 (FF)
     - 38.2, -35
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank3``
     - 366.9 (SS)
     - 207.9, 180
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
     - 141.8 (FF)
     - 73.3, -35
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank0``
     - 473.0 (SS)
     - 47.4, 130
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
     - 70.9 (FF)
     - -17.5, -60
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank1``
     - 383.6 (SS)
     - 123.7, 130
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
     - 103.8 (FF)
     - 10.7, -60
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank2``
     - 318.9 (SS)
     - 193.5, 130
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
     - 137.2 (FF)
     - 46.2, -60
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank3``
     - 245.9 (SS)
     - 269.1, 130
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
     - 165.1 (FF)
     - 74.7, -60
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
   * - ``ev_data``
     - ``u_bank0``
     - 253.7 (SS)
     - 155.7, 180
     - ``u_event_link0.ev_data[33]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[2][32]$_DFFE_PP_/D``
     - 109.5 (FF)
     - 45.8, -35
     - ``u_event_link0.ev_data[21]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[3][20]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank1``
     - 266.8 (SS)
     - 144.8, 180
     - ``u_event_link1.ev_data[13]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[1][12]$_DFFE_PP_/D``
     - 100.6 (FF)
     - 41.3, -35
     - ``u_event_link1.ev_data[51]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[3][50]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank2``
     - 231.9 (SS)
     - 170.8, 180
     - ``u_event_link2.ev_data[33]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[2][32]$_DFFE_PP_/D``
     - 101.1 (FF)
     - 37.8, -35
     - ``u_event_link2.ev_data[56]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[3][55]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank3``
     - 104.2 (SS)
     - 301.7, 180
     - ``u_event_link3.ev_data[33]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[2][32]$_DFFE_PP_/D``
     - 105.6 (FF)
     - 44.2, -35
     - ``u_event_link3.ev_data[9]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[2][8]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank0``
     - 249.7 (SS)
     - 141.5, 180
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 114.1 (FF)
     - 47.1, -35
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank1``
     - 174.8 (SS)
     - 202.5, 180
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 140.6 (FF)
     - 72.1, -35
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank2``
     - 77.3 (SS)
     - 305.9, 180
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 187.4 (FF)
     - 116.3, -35
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank3``
     - 70.3 (SS)
     - 310.1, 180
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 196.8 (FF)
     - 127.9, -35
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``pa_grant``
     - ``u_bank0``
     - 299.6 (SS)
     - 207.2, 270
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 144.0 (FF)
     - 51.6, -50
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank1``
     - 360.3 (SS)
     - 146.3, 270
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 113.0 (FF)
     - 19.9, -50
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank2``
     - 409.7 (SS)
     - 95.9, 270
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 100.2 (FF)
     - 7.3, -50
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank3``
     - 303.3 (SS)
     - 220.1, 270
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 152.2 (FF)
     - 66.1, -50
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank0``
     - 275.3 (SS)
     - 241.7, 270
     - ``u_bank0/u_pacing_pipeline.answer_rate[8]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[8]$_DFF_P_/D``
     - 130.8 (FF)
     - 42.8, -50
     - ``u_bank0/u_pacing_pipeline.answer_rate[18]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[18]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank1``
     - 354.8 (SS)
     - 154.9, 270
     - ``u_bank1/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[9]$_DFF_P_/D``
     - 103.4 (FF)
     - 13.7, -50
     - ``u_bank1/u_pacing_pipeline.answer_rate[18]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[18]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank2``
     - 402.3 (SS)
     - 104.6, 270
     - ``u_bank2/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[9]$_DFF_P_/D``
     - 91.8 (FF)
     - 2.6, -50
     - ``u_bank2/u_pacing_pipeline.answer_rate[18]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[18]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank3``
     - 310.0 (SS)
     - 205.6, 270
     - ``u_bank3/u_pacing_pipeline.answer_rate[0]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[0]$_DFF_P_/D``
     - 119.3 (FF)
     - 31.1, -50
     - ``u_bank3/u_pacing_pipeline.answer_rate[18]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[18]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank0``
     - 267.8 (SS)
     - 261.0, 270
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[6]$_DFF_P_/D``
     - 134.3 (FF)
     - 50.4, -50
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_valid$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank1``
     - 304.9 (SS)
     - 215.6, 270
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[6]$_DFF_P_/D``
     - 107.0 (FF)
     - 19.4, -50
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[11]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank2``
     - 334.8 (SS)
     - 188.1, 270
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[4]$_DFF_P_/D``
     - 112.5 (FF)
     - 28.0, -50
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_valid$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank3``
     - 216.7 (SS)
     - 309.2, 270
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[4]$_DFF_P_/D``
     - 132.9 (FF)
     - 47.7, -50
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank0``
     - 224.9 (SS)
     - 352.7, 285
     - ``u_pacing_port.query_index[2]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[2]$_DFF_P_/D``
     - 172.9 (FF)
     - 112.4, -30
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank1``
     - 275.6 (SS)
     - 290.7, 285
     - ``u_pacing_port.query_index[2]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[2]$_DFF_P_/D``
     - 144.2 (FF)
     - 83.8, -30
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank2``
     - 285.5 (SS)
     - 287.4, 285
     - ``u_pacing_port.query_index[2]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[2]$_DFF_P_/D``
     - 135.7 (FF)
     - 73.7, -30
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank3``
     - 213.5 (SS)
     - 355.5, 285
     - ``u_pacing_port.query_index[2]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[2]$_DFF_P_/D``
     - 163.1 (FF)
     - 102.6, -30
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank0``
     - 232.8 (SS)
     - 344.2, 285
     - ``u_pacing_port.query_length[2]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[2]$_DFF_P_/D``
     - 167.5 (FF)
     - 103.1, -30
     - ``u_pacing_port.query_length[7]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[7]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank1``
     - 289.1 (SS)
     - 270.3, 285
     - ``u_pacing_port.query_length[10]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[10]$_DFF_P_/D``
     - 141.2 (FF)
     - 76.3, -30
     - ``u_pacing_port.query_length[9]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[9]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank2``
     - 301.7 (SS)
     - 274.7, 285
     - ``u_pacing_port.query_length[2]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[2]$_DFF_P_/D``
     - 140.3 (FF)
     - 73.9, -30
     - ``u_pacing_port.query_length[7]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[7]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank3``
     - 235.1 (SS)
     - 338.7, 285
     - ``u_pacing_port.query_length[12]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[12]$_DFF_P_/D``
     - 165.9 (FF)
     - 101.4, -30
     - ``u_pacing_port.query_length[7]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[7]$_DFF_P_/D``
   * - ``pq_valid``
     - ``u_bank0``
     - 290.6 (SS)
     - 291.3, 285
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 164.8 (FF)
     - 101.1, -30
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank1``
     - 402.1 (SS)
     - 172.0, 285
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 120.4 (FF)
     - 57.0, -30
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank2``
     - 409.3 (SS)
     - 172.6, 285
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 117.9 (FF)
     - 54.3, -30
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank3``
     - 323.7 (SS)
     - 254.7, 285
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 148.9 (FF)
     - 87.4, -30
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``scan_en``
     - ``u_bank0``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank1``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank2``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank3``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_in``
     - ``u_bank0``
     - 310.8 (SS)
     - 231.2, 180
     - ``scan_in[0]`` to ``u_bank0/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 60.9 (FF)
     - 5.2, -35
     - ``scan_in[3]`` to ``u_bank0/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 312.7 (SS)
     - 230.2, 180
     - ``scan_in[4]`` to ``u_bank1/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 62.7 (FF)
     - 6.8, -35
     - ``scan_in[7]`` to ``u_bank1/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 314.7 (SS)
     - 228.2, 180
     - ``scan_in[8]`` to ``u_bank2/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 58.5 (FF)
     - 3.1, -35
     - ``scan_in[11]`` to ``u_bank2/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 314.4 (SS)
     - 228.9, 180
     - ``scan_in[12]`` to ``u_bank3/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 58.2 (FF)
     - 2.7, -35
     - ``scan_in[15]`` to ``u_bank3/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 288.9 (SS)
     - 208.4, 130
     - ``u_bank0/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[2]``
     - 102.0 (FF)
     - 9.7, -60
     - ``u_bank0/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[3]``
   * - ``scan_out``
     - ``u_bank1``
     - 267.9 (SS)
     - 229.6, 130
     - ``u_bank1/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[6]``
     - 97.8 (FF)
     - 5.4, -60
     - ``u_bank1/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[7]``
   * - ``scan_out``
     - ``u_bank2``
     - 271.0 (SS)
     - 226.4, 130
     - ``u_bank2/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[10]``
     - 112.2 (FF)
     - 20.5, -60
     - ``u_bank2/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[11]``
   * - ``scan_out``
     - ``u_bank3``
     - 268.7 (SS)
     - 229.4, 130
     - ``u_bank3/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[14]``
     - 100.1 (FF)
     - 8.6, -60
     - ``u_bank3/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[15]``
   * - ``scrub_hold``
     - ``u_bank0``
     - 383.7 (SS)
     - 132.6, 270
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 114.8 (FF)
     - 26.7, -50
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank1``
     - 141.5 (SS)
     - 374.0, 270
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 203.4 (FF)
     - 114.6, -50
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank2``
     - 285.5 (SS)
     - 235.3, 270
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 157.5 (FF)
     - 71.5, -50
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank3``
     - 70.8 (SS)
     - 453.8, 270
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 234.9 (FF)
     - 150.3, -50
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``

.. list-table:: Shift mode, ports whose delays differ from the functional mode, routed levels with the first budgets, make flat-timing CHECK_STAGE=final at commit 4359a77 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``scan_in``
     - ``u_bank0``
     - 7638.8 (SS)
     - 2063.2, 180
     - ``scan_in[0]`` to ``u_bank0/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 60.9 (FF)
     - 5.2, -35
     - ``scan_in[3]`` to ``u_bank0/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 7640.7 (SS)
     - 2062.2, 180
     - ``scan_in[4]`` to ``u_bank1/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 62.7 (FF)
     - 6.8, -35
     - ``scan_in[7]`` to ``u_bank1/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 7642.7 (SS)
     - 2060.2, 180
     - ``scan_in[8]`` to ``u_bank2/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 58.5 (FF)
     - 3.1, -35
     - ``scan_in[11]`` to ``u_bank2/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 7642.4 (SS)
     - 2060.9, 180
     - ``scan_in[12]`` to ``u_bank3/u_event_buffer.entries[4][29]$_DFFE_PP_/SI``
     - 58.2 (FF)
     - 2.7, -35
     - ``scan_in[15]`` to ``u_bank3/u_pacing_pipeline.stage_credit[3][19]$_DFF_P_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 7616.9 (SS)
     - 2040.4, 130
     - ``u_bank0/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[2]``
     - 102.0 (FF)
     - 9.7, -60
     - ``u_bank0/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[3]``
   * - ``scan_out``
     - ``u_bank1``
     - 7595.9 (SS)
     - 2061.6, 130
     - ``u_bank1/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[6]``
     - 97.8 (FF)
     - 5.4, -60
     - ``u_bank1/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[7]``
   * - ``scan_out``
     - ``u_bank2``
     - 7599.0 (SS)
     - 2058.4, 130
     - ``u_bank2/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[10]``
     - 112.2 (FF)
     - 20.5, -60
     - ``u_bank2/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[11]``
   * - ``scan_out``
     - ``u_bank3``
     - 7596.7 (SS)
     - 2061.4, 130
     - ``u_bank3/u_pacing_pipeline.stage_credit[3][23]$_DFF_P_/QN`` to ``scan_out[14]``
     - 100.1 (FF)
     - 8.6, -60
     - ``u_bank3/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``scan_out[15]``

.. end of generated table

The guard
~~~~~~~~~

Each new budget follows the measured top-side delay at its binding instance,
the farthest for a maximum and the nearest for a minimum, plus a guard. The
guard covers what a rebuild of either level can move:

* Clock skew between the levels. The top leads each bank clock pin by the
  bank's insertion delay with whole delay buffers, and the bank means came to
  rest 6.3 to 9.6 ps before the top's (design review, R12). A rebuilt bank changes its insertion delay and so the buffers the top
  puts in front of it. This part is 10 ps.
* Parasitics and buffering. The top's wires to the bank pins and its repair
  buffers on them are rebuilt, and the bank's own first and last cells at its
  pins move with its placement. This part is 5% of the delay, the same as the
  on-chip variation derate.

A maximum budget is the delay plus the guard, rounded up to 5 ps, and a
minimum budget the delay less the guard, rounded down to 5 ps. Every port has
its own budget, so no budget keeps a first estimate.

The single rebudget
~~~~~~~~~~~~~~~~~~~

The budgets were derived once, by ``scripts/budget_record.py rebudget`` from
the flat run of the routed levels before the rebudget, and written into both
modes of the bank's constraints and into the bank's sign-off configuration in
one commit.

.. generated by scripts/budget_record.py rebudget change

.. list-table:: The single rebudget, from the routed levels at commit 4359a77 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - mode
     - port
     - budget
     - first (ps)
     - binding delay (ps)
     - at
     - guard (ps)
     - new (ps)
   * - func
     - ``bank_ready``
     - output max
     - 355
     - 420.5
     - ``u_bank3``, SS
     - 31.0
     - 455
   * - func
     - ``bank_ready``
     - output min
     - -20
     - 50.9
     - ``u_bank1``, FF
     - 12.5
     - 35
   * - func
     - ``cfg_burst_cap``
     - input max
     - 505
     - 228.7
     - ``u_bank3``, SS
     - 21.4
     - 255
   * - func
     - ``cfg_burst_cap``
     - input min
     - 35
     - 29.4
     - ``u_bank2``, FF
     - 11.5
     - 15
   * - func
     - ``cfg_line_rate``
     - input max
     - 505
     - 236.2
     - ``u_bank3``, SS
     - 21.8
     - 260
   * - func
     - ``cfg_line_rate``
     - input min
     - 35
     - 31.7
     - ``u_bank0``, FF
     - 11.6
     - 20
   * - func
     - ``cfg_max_stage``
     - input max
     - 505
     - 231.2
     - ``u_bank3``, SS
     - 21.6
     - 255
   * - func
     - ``cfg_max_stage``
     - input min
     - 35
     - 32.8
     - ``u_bank2``, FF
     - 11.6
     - 20
   * - func
     - ``core_rst_n``
     - input max
     - 180
     - 207.9
     - ``u_bank3``, SS
     - 20.4
     - 230
   * - func
     - ``core_rst_n``
     - input min
     - -35
     - 38.2
     - ``u_bank2``, FF
     - 11.9
     - 25
   * - func
     - ``ev_credit``
     - output max
     - 130
     - 269.1
     - ``u_bank3``, SS
     - 23.5
     - 295
   * - func
     - ``ev_credit``
     - output min
     - -60
     - -17.5
     - ``u_bank0``, FF
     - 10.9
     - -30
   * - func
     - ``ev_data``
     - input max
     - 180
     - 301.7
     - ``u_bank3``, SS
     - 25.1
     - 330
   * - func
     - ``ev_data``
     - input min
     - -35
     - 37.8
     - ``u_bank2``, FF
     - 11.9
     - 25
   * - func
     - ``ev_valid``
     - input max
     - 180
     - 310.1
     - ``u_bank3``, SS
     - 25.5
     - 340
   * - func
     - ``ev_valid``
     - input min
     - -35
     - 47.1
     - ``u_bank0``, FF
     - 12.4
     - 30
   * - func
     - ``pa_grant``
     - output max
     - 270
     - 220.1
     - ``u_bank3``, SS
     - 21.0
     - 245
   * - func
     - ``pa_grant``
     - output min
     - -50
     - 7.3
     - ``u_bank2``, FF
     - 10.4
     - -5
   * - func
     - ``pa_rate``
     - output max
     - 270
     - 241.7
     - ``u_bank0``, SS
     - 22.1
     - 265
   * - func
     - ``pa_rate``
     - output min
     - -50
     - 2.6
     - ``u_bank2``, FF
     - 10.1
     - -10
   * - func
     - ``pa_valid``
     - output max
     - 270
     - 309.2
     - ``u_bank3``, SS
     - 25.5
     - 335
   * - func
     - ``pa_valid``
     - output min
     - -50
     - 19.4
     - ``u_bank1``, FF
     - 11.0
     - 5
   * - func
     - ``pq_flow``
     - input max
     - 285
     - 355.5
     - ``u_bank3``, SS
     - 27.8
     - 385
   * - func
     - ``pq_flow``
     - input min
     - -30
     - 73.7
     - ``u_bank2``, FF
     - 13.7
     - 60
   * - func
     - ``pq_len``
     - input max
     - 285
     - 344.2
     - ``u_bank0``, SS
     - 27.2
     - 375
   * - func
     - ``pq_len``
     - input min
     - -30
     - 73.9
     - ``u_bank2``, FF
     - 13.7
     - 60
   * - func
     - ``pq_valid``
     - input max
     - 285
     - 291.3
     - ``u_bank0``, SS
     - 24.6
     - 320
   * - func
     - ``pq_valid``
     - input min
     - -30
     - 54.3
     - ``u_bank2``, FF
     - 12.7
     - 40
   * - func
     - ``scan_in``
     - input max
     - 180
     - 231.2
     - ``u_bank0``, SS
     - 21.6
     - 255
   * - func
     - ``scan_in``
     - input min
     - -35
     - 2.7
     - ``u_bank3``, FF
     - 10.1
     - -10
   * - func
     - ``scan_out``
     - output max
     - 130
     - 229.6
     - ``u_bank1``, SS
     - 21.5
     - 255
   * - func
     - ``scan_out``
     - output min
     - -60
     - 5.4
     - ``u_bank1``, FF
     - 10.3
     - -5
   * - func
     - ``scrub_hold``
     - output max
     - 270
     - 453.8
     - ``u_bank3``, SS
     - 32.7
     - 490
   * - func
     - ``scrub_hold``
     - output min
     - -50
     - 26.7
     - ``u_bank0``, FF
     - 11.3
     - 15
   * - shift
     - ``bank_ready``
     - output max
     - 355
     - 420.5
     - ``u_bank3``, SS
     - 31.0
     - 455
   * - shift
     - ``bank_ready``
     - output min
     - -20
     - 50.9
     - ``u_bank1``, FF
     - 12.5
     - 35
   * - shift
     - ``cfg_burst_cap``
     - input max
     - 505
     - 228.7
     - ``u_bank3``, SS
     - 21.4
     - 255
   * - shift
     - ``cfg_burst_cap``
     - input min
     - 35
     - 29.4
     - ``u_bank2``, FF
     - 11.5
     - 15
   * - shift
     - ``cfg_line_rate``
     - input max
     - 505
     - 236.2
     - ``u_bank3``, SS
     - 21.8
     - 260
   * - shift
     - ``cfg_line_rate``
     - input min
     - 35
     - 31.7
     - ``u_bank0``, FF
     - 11.6
     - 20
   * - shift
     - ``cfg_max_stage``
     - input max
     - 505
     - 231.2
     - ``u_bank3``, SS
     - 21.6
     - 255
   * - shift
     - ``cfg_max_stage``
     - input min
     - 35
     - 32.8
     - ``u_bank2``, FF
     - 11.6
     - 20
   * - shift
     - ``core_rst_n``
     - input max
     - 180
     - 207.9
     - ``u_bank3``, SS
     - 20.4
     - 230
   * - shift
     - ``core_rst_n``
     - input min
     - -35
     - 38.2
     - ``u_bank2``, FF
     - 11.9
     - 25
   * - shift
     - ``ev_credit``
     - output max
     - 130
     - 269.1
     - ``u_bank3``, SS
     - 23.5
     - 295
   * - shift
     - ``ev_credit``
     - output min
     - -60
     - -17.5
     - ``u_bank0``, FF
     - 10.9
     - -30
   * - shift
     - ``ev_data``
     - input max
     - 180
     - 301.7
     - ``u_bank3``, SS
     - 25.1
     - 330
   * - shift
     - ``ev_data``
     - input min
     - -35
     - 37.8
     - ``u_bank2``, FF
     - 11.9
     - 25
   * - shift
     - ``ev_valid``
     - input max
     - 180
     - 310.1
     - ``u_bank3``, SS
     - 25.5
     - 340
   * - shift
     - ``ev_valid``
     - input min
     - -35
     - 47.1
     - ``u_bank0``, FF
     - 12.4
     - 30
   * - shift
     - ``pa_grant``
     - output max
     - 270
     - 220.1
     - ``u_bank3``, SS
     - 21.0
     - 245
   * - shift
     - ``pa_grant``
     - output min
     - -50
     - 7.3
     - ``u_bank2``, FF
     - 10.4
     - -5
   * - shift
     - ``pa_rate``
     - output max
     - 270
     - 241.7
     - ``u_bank0``, SS
     - 22.1
     - 265
   * - shift
     - ``pa_rate``
     - output min
     - -50
     - 2.6
     - ``u_bank2``, FF
     - 10.1
     - -10
   * - shift
     - ``pa_valid``
     - output max
     - 270
     - 309.2
     - ``u_bank3``, SS
     - 25.5
     - 335
   * - shift
     - ``pa_valid``
     - output min
     - -50
     - 19.4
     - ``u_bank1``, FF
     - 11.0
     - 5
   * - shift
     - ``pq_flow``
     - input max
     - 285
     - 355.5
     - ``u_bank3``, SS
     - 27.8
     - 385
   * - shift
     - ``pq_flow``
     - input min
     - -30
     - 73.7
     - ``u_bank2``, FF
     - 13.7
     - 60
   * - shift
     - ``pq_len``
     - input max
     - 285
     - 344.2
     - ``u_bank0``, SS
     - 27.2
     - 375
   * - shift
     - ``pq_len``
     - input min
     - -30
     - 73.9
     - ``u_bank2``, FF
     - 13.7
     - 60
   * - shift
     - ``pq_valid``
     - input max
     - 285
     - 291.3
     - ``u_bank0``, SS
     - 24.6
     - 320
   * - shift
     - ``pq_valid``
     - input min
     - -30
     - 54.3
     - ``u_bank2``, FF
     - 12.7
     - 40
   * - shift
     - ``scan_in``
     - input max
     - 180
     - 2063.2
     - ``u_bank0``, SS
     - 113.2
     - 2180
   * - shift
     - ``scan_in``
     - input min
     - -35
     - 2.7
     - ``u_bank3``, FF
     - 10.1
     - -10
   * - shift
     - ``scan_out``
     - output max
     - 130
     - 2061.6
     - ``u_bank1``, SS
     - 113.1
     - 2175
   * - shift
     - ``scan_out``
     - output min
     - -60
     - 5.4
     - ``u_bank1``, FF
     - 10.3
     - -5
   * - shift
     - ``scrub_hold``
     - output max
     - 270
     - 453.8
     - ``u_bank3``, SS
     - 32.7
     - 490
   * - shift
     - ``scrub_hold``
     - output min
     - -50
     - 26.7
     - ``u_bank0``, FF
     - 11.3
     - 15

.. end of generated table

The slack that remains is given to the bank. The top is timed against the
bank's own views, so it gains nothing from a looser budget, and its side is
already fixed by the delay that was measured. An input maximum leaves the bank
815 ps less the budget (840 ps less 25 ps of setup uncertainty) from its pin to
its first register, which is at least 430 ps for every input. An output
maximum leaves the bank at least 325 ps from its register to its pin
(``scrub_hold``). The minimum budgets tell the bank how soon data may change at
an input or must hold at an output, and the guard below the measured delay is
the top's hold margin at that pin.

In shift mode the top gives its scan ports a fifth of the 10 ns shift period,
and the bank's scan pins see that delay in full, so the shift-mode maximum
budgets of ``scan_in`` and ``scan_out`` are about 2.2 ns. Every other budget is
the same in both modes, since the paths and delays are.

After the rebudget
~~~~~~~~~~~~~~~~~~

The bank was rebuilt on the changed set and signed off (run record Bank signed
off on the single rebudget), its views written again, and the top rebuilt on
them. The top's repair now holds every bank pin to its budget: after the tree
and at global routing, the arcs of the bank's view at each pin are replaced by
the budgets, so an input must reach the pin by the maximum and not before the
minimum, and an output is taken as late and as early as its budgets allow. The
rebuilt top without that rule took ``pa_rate`` from ``u_bank0`` in 386 ps
against its 265 ps budget, over a chain of small buffers, though the flat path
still met. Sign-off and the flat timing use the real view.

Flat, the rebuilt levels meet setup by 19.2 ps at SS and hold by 6.8 ps at FF
in both modes, with setup at FF and hold at SS far from binding. Every top-side
delay lies within its budget at every instance. The least setup slack at a bank
port is 153.3 ps (``bank_ready`` at ``u_bank2``) and the least hold slack
19.0 ps (``scan_in`` at ``u_bank3``). The nearest a delay comes to its budget
is the ``scan_in`` minimum at ``u_bank3``, 6.2 ps above it. The flat check fails
when a delay lies outside its budget (``make flat-timing-fails`` cuts the query
flow budget to 200 ps to show it). No budget was changed a second time.

.. generated by scripts/budget_record.py slack after

.. list-table:: Functional mode, rebuilt levels on the single rebudget, make flat-timing CHECK_STAGE=final at commit 237ac9c (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``bank_ready``
     - ``u_bank0``
     - 193.6 (SS)
     - 301.0, 455
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 199.2 (FF)
     - 92.9, 35
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[0]$_DFFE_PP_/D``
   * - ``bank_ready``
     - ``u_bank1``
     - 175.8 (SS)
     - 321.9, 455
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 207.5 (FF)
     - 101.7, 35
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``bank_ready``
     - ``u_bank2``
     - 153.3 (SS)
     - 343.0, 455
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[2]$_DFFE_PP_/D``
     - 204.1 (FF)
     - 98.1, 35
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``bank_ready``
     - ``u_bank3``
     - 156.6 (SS)
     - 354.3, 455
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 230.2 (FF)
     - 129.0, 35
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank0``
     - 597.1 (SS)
     - 125.5, 255
     - ``bank_burst_cap[10]$_DFF_P_/QN`` to ``u_bank0/burst_cap[10]$_DFF_P_/D``
     - 41.6 (FF)
     - 37.1, 15
     - ``bank_burst_cap[11]$_DFF_P_/QN`` to ``u_bank0/burst_cap[11]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank1``
     - 517.9 (SS)
     - 186.5, 255
     - ``bank_burst_cap[16]$_DFF_P_/QN`` to ``u_bank1/burst_cap[0]$_DFF_P_/D``
     - 71.2 (FF)
     - 65.0, 15
     - ``bank_burst_cap[30]$_DFF_P_/QN`` to ``u_bank1/burst_cap[14]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank2``
     - 572.5 (SS)
     - 137.6, 255
     - ``bank_burst_cap[45]$_DFF_P_/QN`` to ``u_bank2/burst_cap[13]$_DFF_P_/D``
     - 44.5 (FF)
     - 43.7, 15
     - ``bank_burst_cap[35]$_DFF_P_/QN`` to ``u_bank2/burst_cap[3]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank3``
     - 510.4 (SS)
     - 199.3, 255
     - ``bank_burst_cap[62]$_DFF_P_/QN`` to ``u_bank3/burst_cap[14]$_DFF_P_/D``
     - 60.8 (FF)
     - 58.4, 15
     - ``bank_burst_cap[49]$_DFF_P_/QN`` to ``u_bank3/burst_cap[1]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank0``
     - 580.1 (SS)
     - 121.4, 260
     - ``bank_line_rate[6]$_DFF_P_/QN`` to ``u_bank0/line_rate[6]$_DFF_P_/D``
     - 37.3 (FF)
     - 38.0, 20
     - ``bank_line_rate[13]$_DFF_P_/QN`` to ``u_bank0/line_rate[13]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank1``
     - 507.2 (SS)
     - 183.0, 260
     - ``bank_line_rate[26]$_DFF_P_/QN`` to ``u_bank1/line_rate[6]$_DFF_P_/D``
     - 63.9 (FF)
     - 62.2, 20
     - ``bank_line_rate[32]$_DFF_P_/QN`` to ``u_bank1/line_rate[12]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank2``
     - 521.8 (SS)
     - 180.2, 260
     - ``bank_line_rate[41]$_DFF_P_/QN`` to ``u_bank2/line_rate[1]$_DFF_P_/D``
     - 53.3 (FF)
     - 56.5, 20
     - ``bank_line_rate[53]$_DFF_P_/QN`` to ``u_bank2/line_rate[13]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank3``
     - 495.0 (SS)
     - 189.8, 260
     - ``bank_line_rate[66]$_DFF_P_/QN`` to ``u_bank3/line_rate[6]$_DFF_P_/D``
     - 59.5 (FF)
     - 55.5, 20
     - ``bank_line_rate[62]$_DFF_P_/QN`` to ``u_bank3/line_rate[2]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank0``
     - 589.3 (SS)
     - 119.5, 255
     - ``bank_max_stage[0]$_DFF_P_/QN`` to ``u_bank0/max_stage[0]$_DFF_P_/D``
     - 50.6 (FF)
     - 39.9, 20
     - ``bank_max_stage[1]$_DFF_P_/QN`` to ``u_bank0/max_stage[1]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank1``
     - 503.3 (SS)
     - 186.2, 255
     - ``bank_max_stage[5]$_DFF_P_/QN`` to ``u_bank1/max_stage[2]$_DFF_P_/D``
     - 75.8 (FF)
     - 61.8, 20
     - ``bank_max_stage[3]$_DFF_P_/QN`` to ``u_bank1/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank2``
     - 540.7 (SS)
     - 162.1, 255
     - ``bank_max_stage[7]$_DFF_P_/QN`` to ``u_bank2/max_stage[1]$_DFF_P_/D``
     - 62.2 (FF)
     - 54.0, 20
     - ``bank_max_stage[6]$_DFF_P_/QN`` to ``u_bank2/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank3``
     - 496.4 (SS)
     - 208.9, 255
     - ``bank_max_stage[9]$_DFF_P_/QN`` to ``u_bank3/max_stage[0]$_DFF_P_/D``
     - 79.5 (FF)
     - 71.2, 20
     - ``bank_max_stage[11]$_DFF_P_/QN`` to ``u_bank3/max_stage[2]$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank0``
     - 585.4 (SS)
     - 125.2, 230
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
     - 53.2 (FF)
     - 43.6, 25
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank1``
     - 581.7 (SS)
     - 128.1, 230
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
     - 55.6 (FF)
     - 45.9, 25
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank2``
     - 529.0 (SS)
     - 176.0, 230
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
     - 74.7 (FF)
     - 67.5, 25
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank3``
     - 524.6 (SS)
     - 180.2, 230
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
     - 76.1 (FF)
     - 69.1, 25
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank0``
     - 491.1 (SS)
     - 117.0, 295
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
     - 65.9 (FF)
     - 14.9, -30
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank1``
     - 451.9 (SS)
     - 151.2, 295
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
     - 88.2 (FF)
     - 35.8, -30
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank2``
     - 417.3 (SS)
     - 184.7, 295
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
     - 115.7 (FF)
     - 63.0, -30
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank3``
     - 409.4 (SS)
     - 198.1, 295
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
     - 111.8 (FF)
     - 61.0, -30
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
   * - ``ev_data``
     - ``u_bank0``
     - 511.7 (SS)
     - 153.6, 330
     - ``u_event_link0.ev_data[17]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[1][16]$_DFFE_PP_/D``
     - 53.1 (FF)
     - 43.8, 25
     - ``u_event_link0.ev_data[41]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[6][40]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank1``
     - 487.2 (SS)
     - 179.5, 330
     - ``u_event_link1.ev_data[6]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[3][6]$_DFFE_PP_/D``
     - 60.5 (FF)
     - 49.1, 25
     - ``u_event_link1.ev_data[45]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[4][44]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank2``
     - 433.3 (SS)
     - 213.2, 330
     - ``u_event_link2.ev_data[46]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[1][45]$_DFFE_PP_/D``
     - 75.5 (FF)
     - 65.8, 25
     - ``u_event_link2.ev_data[35]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[6][34]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank3``
     - 417.3 (SS)
     - 235.5, 330
     - ``u_event_link3.ev_data[3]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[3][3]$_DFFE_PP_/D``
     - 75.7 (FF)
     - 67.3, 25
     - ``u_event_link3.ev_data[43]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[3][42]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank0``
     - 385.4 (SS)
     - 129.8, 340
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
     - 71.6 (FF)
     - 45.8, 30
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank1``
     - 339.1 (SS)
     - 169.1, 340
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
     - 90.8 (FF)
     - 62.0, 30
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank2``
     - 276.6 (SS)
     - 225.3, 340
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
     - 110.9 (FF)
     - 83.8, 30
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank3``
     - 210.7 (SS)
     - 290.6, 340
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
     - 141.5 (FF)
     - 114.0, 30
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entry_valid[5]$_DFFE_PP_/D``
   * - ``pa_grant``
     - ``u_bank0``
     - 437.2 (SS)
     - 195.1, 245
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 83.9 (FF)
     - 35.9, -5
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank1``
     - 426.9 (SS)
     - 207.1, 245
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 87.7 (FF)
     - 40.5, -5
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank2``
     - 455.0 (SS)
     - 176.2, 245
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 88.0 (FF)
     - 41.7, -5
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank3``
     - 458.2 (SS)
     - 176.2, 245
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 88.8 (FF)
     - 43.6, -5
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank0``
     - 420.8 (SS)
     - 219.7, 265
     - ``u_bank0/u_pacing_pipeline.answer_rate[13]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[13]$_DFF_P_/D``
     - 78.3 (FF)
     - 46.3, -10
     - ``u_bank0/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[9]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank1``
     - 417.7 (SS)
     - 238.3, 265
     - ``u_bank1/u_pacing_pipeline.answer_rate[1]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[1]$_DFF_P_/D``
     - 58.9 (FF)
     - 16.5, -10
     - ``u_bank1/u_pacing_pipeline.answer_rate[0]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[0]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank2``
     - 452.8 (SS)
     - 199.1, 265
     - ``u_bank2/u_pacing_pipeline.answer_rate[12]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[12]$_DFF_P_/D``
     - 67.5 (FF)
     - 28.7, -10
     - ``u_bank2/u_pacing_pipeline.answer_rate[7]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[7]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank3``
     - 442.9 (SS)
     - 205.1, 265
     - ``u_bank3/u_pacing_pipeline.answer_rate[10]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[10]$_DFF_P_/D``
     - 72.7 (FF)
     - 33.4, -10
     - ``u_bank3/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[15]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank0``
     - 290.3 (SS)
     - 267.7, 335
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
     - 122.5 (FF)
     - 51.8, 5
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[15]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank1``
     - 278.2 (SS)
     - 276.7, 335
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
     - 123.2 (FF)
     - 51.3, 5
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[9]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank2``
     - 273.7 (SS)
     - 286.5, 335
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
     - 127.3 (FF)
     - 57.4, 5
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[11]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank3``
     - 278.8 (SS)
     - 277.2, 335
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
     - 130.2 (FF)
     - 59.2, 5
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank0``
     - 414.4 (SS)
     - 312.1, 385
     - ``u_pacing_port.query_index[0]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[0]$_DFF_P_/D``
     - 105.7 (FF)
     - 112.9, 60
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank1``
     - 435.4 (SS)
     - 287.6, 385
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
     - 84.5 (FF)
     - 92.8, 60
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank2``
     - 462.8 (SS)
     - 277.1, 385
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
     - 86.8 (FF)
     - 94.6, 60
     - ``u_pacing_port.query_index[3]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[3]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank3``
     - 415.3 (SS)
     - 326.1, 385
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
     - 105.1 (FF)
     - 107.2, 60
     - ``u_pacing_port.query_index[2]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[2]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank0``
     - 443.2 (SS)
     - 299.0, 375
     - ``u_pacing_port.query_length[6]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[6]$_DFF_P_/D``
     - 107.6 (FF)
     - 114.3, 60
     - ``u_pacing_port.query_length[0]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[0]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank1``
     - 497.2 (SS)
     - 247.2, 375
     - ``u_pacing_port.query_length[9]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[9]$_DFF_P_/D``
     - 76.4 (FF)
     - 82.4, 60
     - ``u_pacing_port.query_length[13]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[13]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank2``
     - 460.6 (SS)
     - 286.2, 375
     - ``u_pacing_port.query_length[9]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[9]$_DFF_P_/D``
     - 81.2 (FF)
     - 89.6, 60
     - ``u_pacing_port.query_length[13]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[13]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank3``
     - 439.6 (SS)
     - 299.1, 375
     - ``u_pacing_port.query_length[0]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[0]$_DFF_P_/D``
     - 102.3 (FF)
     - 108.2, 60
     - ``u_pacing_port.query_length[4]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[4]$_DFF_P_/D``
   * - ``pq_valid``
     - ``u_bank0``
     - 523.0 (SS)
     - 162.0, 320
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 81.3 (FF)
     - 60.0, 40
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank1``
     - 477.5 (SS)
     - 199.8, 320
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 94.1 (FF)
     - 74.5, 40
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank2``
     - 470.7 (SS)
     - 216.9, 320
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 95.3 (FF)
     - 79.9, 40
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank3``
     - 425.4 (SS)
     - 257.3, 320
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 118.4 (FF)
     - 100.2, 40
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``scan_en``
     - ``u_bank0``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank1``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank2``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank3``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_in``
     - ``u_bank0``
     - 425.5 (SS)
     - 213.9, 255
     - ``scan_in[1]`` to ``u_bank0/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 25.9 (FF)
     - -1.6, -10
     - ``scan_in[0]`` to ``u_bank0/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 426.6 (SS)
     - 212.7, 255
     - ``scan_in[5]`` to ``u_bank1/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 24.7 (FF)
     - -2.8, -10
     - ``scan_in[4]`` to ``u_bank1/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 425.7 (SS)
     - 213.6, 255
     - ``scan_in[9]`` to ``u_bank2/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 21.1 (FF)
     - -2.0, -10
     - ``scan_in[8]`` to ``u_bank2/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 426.9 (SS)
     - 211.7, 255
     - ``scan_in[13]`` to ``u_bank3/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 19.0 (FF)
     - -3.8, -10
     - ``scan_in[12]`` to ``u_bank3/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 304.5 (SS)
     - 225.7, 255
     - ``u_bank0/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[2]``
     - 48.3 (FF)
     - 13.0, -5
     - ``u_bank0/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[0]``
   * - ``scan_out``
     - ``u_bank1``
     - 304.4 (SS)
     - 226.3, 255
     - ``u_bank1/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[6]``
     - 44.3 (FF)
     - 9.2, -5
     - ``u_bank1/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[4]``
   * - ``scan_out``
     - ``u_bank2``
     - 314.4 (SS)
     - 216.5, 255
     - ``u_bank2/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[10]``
     - 57.1 (FF)
     - 22.4, -5
     - ``u_bank2/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[8]``
   * - ``scan_out``
     - ``u_bank3``
     - 322.2 (SS)
     - 210.7, 255
     - ``u_bank3/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[14]``
     - 54.1 (FF)
     - 19.5, -5
     - ``u_bank3/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[12]``
   * - ``scrub_hold``
     - ``u_bank0``
     - 233.1 (SS)
     - 397.6, 490
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 179.1 (FF)
     - 129.8, 15
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank1``
     - 271.1 (SS)
     - 360.1, 490
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 158.6 (FF)
     - 109.7, 15
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank2``
     - 276.6 (SS)
     - 356.8, 490
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 159.5 (FF)
     - 111.8, 15
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank3``
     - 213.3 (SS)
     - 411.6, 490
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 190.6 (FF)
     - 139.2, 15
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``

.. list-table:: Shift mode, ports whose delays differ from the functional mode, rebuilt levels on the single rebudget, make flat-timing CHECK_STAGE=final at commit 237ac9c (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``scan_in``
     - ``u_bank0``
     - 7753.5 (SS)
     - 2045.9, 2180
     - ``scan_in[1]`` to ``u_bank0/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 25.9 (FF)
     - -1.6, -10
     - ``scan_in[0]`` to ``u_bank0/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 7754.6 (SS)
     - 2044.7, 2180
     - ``scan_in[5]`` to ``u_bank1/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 24.7 (FF)
     - -2.8, -10
     - ``scan_in[4]`` to ``u_bank1/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 7753.7 (SS)
     - 2045.6, 2180
     - ``scan_in[9]`` to ``u_bank2/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 21.1 (FF)
     - -2.0, -10
     - ``scan_in[8]`` to ``u_bank2/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 7754.9 (SS)
     - 2043.7, 2180
     - ``scan_in[13]`` to ``u_bank3/u_event_pipeline.pending[11][13]$_DFF_P_/SI``
     - 19.0 (FF)
     - -3.8, -10
     - ``scan_in[12]`` to ``u_bank3/u_event_buffer.entries[4][28]$_DFFE_PP_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 7632.5 (SS)
     - 2057.7, 2175
     - ``u_bank0/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[2]``
     - 48.3 (FF)
     - 13.0, -5
     - ``u_bank0/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[0]``
   * - ``scan_out``
     - ``u_bank1``
     - 7632.4 (SS)
     - 2058.3, 2175
     - ``u_bank1/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[6]``
     - 44.3 (FF)
     - 9.2, -5
     - ``u_bank1/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[4]``
   * - ``scan_out``
     - ``u_bank2``
     - 7642.4 (SS)
     - 2048.5, 2175
     - ``u_bank2/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[10]``
     - 57.1 (FF)
     - 22.4, -5
     - ``u_bank2/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[8]``
   * - ``scan_out``
     - ``u_bank3``
     - 7650.2 (SS)
     - 2042.7, 2175
     - ``u_bank3/u_event_pipeline.u_divider.g_stage[10].bits[1]$_DFF_P_/QN`` to ``scan_out[14]``
     - 54.1 (FF)
     - 19.5, -5
     - ``u_bank3/u_event_pipeline.pending[6][14]$_DFF_P_/QN`` to ``scan_out[12]``

.. end of generated table

Bank ports of the 1,250 MHz grade
---------------------------------

The 1,250 MHz grade lays out both levels again, so its banks have a set of
port budgets of their own, given in ``constraints/rce_bank_1250.func.sdc``
and ``rce_bank_1250.shift.sdc``. The budgets and the record above belong to
the releases at 1.19 GHz, and the grade does not change them.

The grade's first budgets follow the method of the release's first set (see
Bank ports) with a period of 800 ps. The planned distances and the figures
of the register, the wire and the merge are those of the first set. At
800 ps sign-off holds each port register within 40 ps of its level's mean
clock arrival, 5% of the period, and the means of the two levels lie within
15 ps of each other. A top register can therefore be clocked 55 ps early or
late against the bank's mean, and the skew term is 55 ps in place of 57 ps.
Each result is rounded outwards to 5 ps.

.. list-table::
   :header-rows: 1

   * - port group
     - max (ps)
     - min (ps)
     - derivation
   * - ``core_rst_n``, ``ev_valid``, ``ev_data``
     - 180
     - -30
     - max 55 + 1.05 (85 + 0.75 x 40) = 175.8,
       min -55 + 0.95 (25 + 0.40 x 5) = -29.4
   * - ``ev_credit``
     - 130
     - -60
     - max 55 + 1.05 (0.75 x 40) + 39 = 125.5,
       min 0.95 (0.40 x 5) - 3 - 55 = -56.1
   * - ``scan_in``
     - 250
     - -55
     - max 55 + 160 + 1.05 (0.75 x 40) = 246.5,
       min -55 + 0 + 0.95 (0.40 x 5) = -53.1
   * - ``scan_out``
     - 250
     - -55
     - max 55 + 1.05 (0.75 x 40) + 160 = 246.5,
       min 0.95 (0.40 x 5) - 0 - 55 = -53.1
   * - ``cfg_line_rate``, ``cfg_max_stage``, ``cfg_burst_cap``
     - 505
     - 35
     - max 55 + 1.05 (85 + 0.75 x 455) = 502.6,
       min -55 + 0.95 (25 + 0.40 x 180) = 37.2
   * - ``pq_valid``, ``pq_flow``, ``pq_len``
     - 285
     - -30
     - max 55 + 1.05 (85 + 0.75 x 175) = 282.1,
       min -55 + 0.95 (25 + 0.40 x 10) = -27.5
   * - ``pa_valid``, ``pa_grant``, ``pa_rate``, ``scrub_hold``
     - 265
     - -45
     - max 55 + 1.05 (0.75 x 175 + 30) + 39 = 263.3,
       min 0.95 (0.40 x 10 + 10) - 3 - 55 = -44.7
   * - ``bank_ready``
     - 355
     - -15
     - max 55 + 1.05 (0.75 x 286 + 30) + 39 = 350.7,
       min 0.95 (0.40 x 90 + 10) - 3 - 55 = -14.3

Each bank's scan chains run straight to the top's scan ports, so the far end
of a scan port's path is the top's port, with the top's port delay of 160 ps
(a fifth of the period) and 0 ps in place of a register's clock to output or
setup. The first set took a top register there, which leaves the top no time
at all at 800 ps. The grade's first builds of both levels took the scan
ports at 130 ps in that way, and the top then missed those paths by 78.8 ps
at its clock tree stage (run record Grade top sign-off). The scan budgets
were derived again as above before any flat run, by the same method with the
right far end, so this is no rebudget.

An input budget leaves the bank the rest of the 775 ps that the period leaves
after the setup uncertainty. The configuration inputs leave the least,
270 ps. In shift mode the same budgets hold, except the maxima of the scan
ports, which stay at 2,180 ps for ``scan_in`` and 2,175 ps for ``scan_out``
as in the release.

Budget record of the 1,250 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's budgets may be changed at most once, from the flat timing of the
grade's own routed levels, and the change and the worst flat slack of each
port at each instance are recorded here, apart from those of the release.

The routed levels of release 1.2, each signed off on the first set, were
timed flat with ``make flat-timing CHECK_STAGE=final GRADE=_1250
BUILD=build/grade1250`` (run record Grade flat timing). Every bank port met
setup and hold at every instance, and every top-side delay lay within its
first budget, so no budget was changed and the one rebudget that the grade
allows was not used. The least setup slack at a bank port was 167.7 ps
(``bank_ready`` at ``u_bank2``, SS) and the least hold slack 46.3 ps
(``cfg_burst_cap`` at ``u_bank2``, FF).

Release 1.2.1 lays out both levels again on release 1.1's pins and keeps the
same set, unchanged. On its first top, ``ev_valid`` at ``u_bank3`` took
193.8 ps against its budget of 180 ps, because the placer had left the event
link's bank-side register by the west column, 183 um from its pin. The top
now places those registers under their bank, and the delay is 127.6 ps (run
record Grade on release 1.1's pins). On the signed-off levels every delay
lies within its budget at every instance. The least setup slack at a bank
port is 174.8 ps (``bank_ready`` at ``u_bank2``, SS) and the least hold slack
44.1 ps (``cfg_burst_cap`` at ``u_bank0``, FF). The smallest distance from a
budget is 19.6 ps for a maximum (``scrub_hold`` at ``u_bank2``) and 18.3 ps
for a minimum (``cfg_line_rate`` at ``u_bank2``), where release 1.2 had
12.7 ps (``ev_credit`` at ``u_bank3``) and 16.8 ps. The tables give the
figures of release 1.2.1, with those of release 1.2 in the last column.

.. generated by scripts/budget_record.py slack grade

.. list-table:: Functional mode, release 1.2.1's routed levels on the grade's first budgets, make flat-timing CHECK_STAGE=final GRADE=_1250 at commit 4143904 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
     - setup, hold in release 1.2 (ps)
   * - ``bank_ready``
     - ``u_bank0``
     - 283.9 (SS)
     - 196.5, 355
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 133.1 (FF)
     - 33.4, -15
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[0]$_DFFE_PP_/D``
     - 233.7, 183.9
   * - ``bank_ready``
     - ``u_bank1``
     - 264.6 (SS)
     - 237.1, 355
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[1]$_DFFE_PP_/D``
     - 145.6 (FF)
     - 51.4, -15
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 209.7, 191.7
   * - ``bank_ready``
     - ``u_bank2``
     - 174.8 (SS)
     - 333.2, 355
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[2]$_DFFE_PP_/D``
     - 189.5 (FF)
     - 98.5, -15
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 167.7, 194.4
   * - ``bank_ready``
     - ``u_bank3``
     - 233.7 (SS)
     - 267.4, 355
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[3]$_DFFE_PP_/D``
     - 183.5 (FF)
     - 89.6, -15
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 198.2, 189.3
   * - ``cfg_burst_cap``
     - ``u_bank0``
     - 488.9 (SS)
     - 210.9, 505
     - ``bank_burst_cap[1]$_DFF_P_/QN`` to ``u_bank0/burst_cap[1]$_DFF_P_/D``
     - 44.1 (FF)
     - 57.2, 35
     - ``bank_burst_cap[6]$_DFF_P_/QN`` to ``u_bank0/burst_cap[6]$_DFF_P_/D``
     - 444.8, 58.9
   * - ``cfg_burst_cap``
     - ``u_bank1``
     - 495.5 (SS)
     - 201.0, 505
     - ``bank_burst_cap[16]$_DFF_P_/QN`` to ``u_bank1/burst_cap[0]$_DFF_P_/D``
     - 55.4 (FF)
     - 63.4, 35
     - ``bank_burst_cap[23]$_DFF_P_/QN`` to ``u_bank1/burst_cap[7]$_DFF_P_/D``
     - 419.1, 49.5
   * - ``cfg_burst_cap``
     - ``u_bank2``
     - 487.3 (SS)
     - 213.9, 505
     - ``bank_burst_cap[38]$_DFF_P_/QN`` to ``u_bank2/burst_cap[6]$_DFF_P_/D``
     - 47.1 (FF)
     - 58.5, 35
     - ``bank_burst_cap[34]$_DFF_P_/QN`` to ``u_bank2/burst_cap[2]$_DFF_P_/D``
     - 516.5, 46.3
   * - ``cfg_burst_cap``
     - ``u_bank3``
     - 452.2 (SS)
     - 247.2, 505
     - ``bank_burst_cap[51]$_DFF_P_/QN`` to ``u_bank3/burst_cap[3]$_DFF_P_/D``
     - 60.7 (FF)
     - 71.7, 35
     - ``bank_burst_cap[57]$_DFF_P_/QN`` to ``u_bank3/burst_cap[9]$_DFF_P_/D``
     - 491.3, 47.1
   * - ``cfg_line_rate``
     - ``u_bank0``
     - 429.8 (SS)
     - 207.8, 505
     - ``bank_line_rate[7]$_DFF_P_/QN`` to ``u_bank0/line_rate[7]$_DFF_P_/D``
     - 63.7 (FF)
     - 57.6, 35
     - ``bank_line_rate[19]$_DFF_P_/QN`` to ``u_bank0/line_rate[19]$_DFF_P_/D``
     - 389.6, 75.9
   * - ``cfg_line_rate``
     - ``u_bank1``
     - 433.5 (SS)
     - 213.5, 505
     - ``bank_line_rate[29]$_DFF_P_/QN`` to ``u_bank1/line_rate[9]$_DFF_P_/D``
     - 76.0 (FF)
     - 64.6, 35
     - ``bank_line_rate[38]$_DFF_P_/QN`` to ``u_bank1/line_rate[18]$_DFF_P_/D``
     - 381.1, 70.0
   * - ``cfg_line_rate``
     - ``u_bank2``
     - 432.7 (SS)
     - 215.3, 505
     - ``bank_line_rate[44]$_DFF_P_/QN`` to ``u_bank2/line_rate[4]$_DFF_P_/D``
     - 63.5 (FF)
     - 53.3, 35
     - ``bank_line_rate[55]$_DFF_P_/QN`` to ``u_bank2/line_rate[15]$_DFF_P_/D``
     - 460.6, 63.4
   * - ``cfg_line_rate``
     - ``u_bank3``
     - 396.0 (SS)
     - 238.6, 505
     - ``bank_line_rate[67]$_DFF_P_/QN`` to ``u_bank3/line_rate[7]$_DFF_P_/D``
     - 80.3 (FF)
     - 68.5, 35
     - ``bank_line_rate[62]$_DFF_P_/QN`` to ``u_bank3/line_rate[2]$_DFF_P_/D``
     - 438.0, 71.1
   * - ``cfg_max_stage``
     - ``u_bank0``
     - 466.0 (SS)
     - 196.2, 505
     - ``bank_max_stage[1]$_DFF_P_/QN`` to ``u_bank0/max_stage[1]$_DFF_P_/D``
     - 54.3 (FF)
     - 67.1, 35
     - ``bank_max_stage[2]$_DFF_P_/QN`` to ``u_bank0/max_stage[2]$_DFF_P_/D``
     - 402.3, 71.3
   * - ``cfg_max_stage``
     - ``u_bank1``
     - 453.2 (SS)
     - 211.1, 505
     - ``bank_max_stage[3]$_DFF_P_/QN`` to ``u_bank1/max_stage[0]$_DFF_P_/D``
     - 54.9 (FF)
     - 62.7, 35
     - ``bank_max_stage[5]$_DFF_P_/QN`` to ``u_bank1/max_stage[2]$_DFF_P_/D``
     - 438.1, 80.3
   * - ``cfg_max_stage``
     - ``u_bank2``
     - 476.4 (SS)
     - 185.4, 505
     - ``bank_max_stage[7]$_DFF_P_/QN`` to ``u_bank2/max_stage[1]$_DFF_P_/D``
     - 55.5 (FF)
     - 68.6, 35
     - ``bank_max_stage[8]$_DFF_P_/QN`` to ``u_bank2/max_stage[2]$_DFF_P_/D``
     - 464.8, 69.6
   * - ``cfg_max_stage``
     - ``u_bank3``
     - 437.5 (SS)
     - 221.0, 505
     - ``bank_max_stage[10]$_DFF_P_/QN`` to ``u_bank3/max_stage[1]$_DFF_P_/D``
     - 68.3 (FF)
     - 79.7, 35
     - ``bank_max_stage[11]$_DFF_P_/QN`` to ``u_bank3/max_stage[2]$_DFF_P_/D``
     - 373.9, 68.0
   * - ``core_rst_n``
     - ``u_bank0``
     - 428.3 (SS)
     - 130.5, 180
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
     - 104.6 (FF)
     - 46.0, -30
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
     - 457.4, 74.8
   * - ``core_rst_n``
     - ``u_bank1``
     - 432.0 (SS)
     - 127.7, 180
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
     - 103.1 (FF)
     - 44.9, -30
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
     - 465.3, 74.1
   * - ``core_rst_n``
     - ``u_bank2``
     - 435.1 (SS)
     - 122.5, 180
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
     - 91.0 (FF)
     - 32.3, -30
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
     - 479.6, 73.5
   * - ``core_rst_n``
     - ``u_bank3``
     - 403.7 (SS)
     - 151.1, 180
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
     - 112.3 (FF)
     - 52.5, -30
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
     - 469.7, 81.6
   * - ``ev_credit``
     - ``u_bank0``
     - 383.0 (SS)
     - 75.1, 130
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
     - 111.7 (FF)
     - 11.1, -60
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
     - 376.9, 117.1
   * - ``ev_credit``
     - ``u_bank1``
     - 380.3 (SS)
     - 70.0, 130
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
     - 103.7 (FF)
     - 0.1, -60
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
     - 382.7, 114.5
   * - ``ev_credit``
     - ``u_bank2``
     - 375.5 (SS)
     - 79.2, 130
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
     - 114.2 (FF)
     - 12.8, -60
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
     - 366.2, 138.0
   * - ``ev_credit``
     - ``u_bank3``
     - 366.1 (SS)
     - 86.6, 130
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
     - 118.1 (FF)
     - 15.9, -60
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
     - 338.3, 156.2
   * - ``ev_data``
     - ``u_bank0``
     - 288.9 (SS)
     - 131.5, 180
     - ``u_event_link0.ev_data[39]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[4][38]$_DFFE_PP_/D``
     - 84.5 (FF)
     - 29.1, -30
     - ``u_event_link0.ev_data[29]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[4][28]$_DFFE_PP_/D``
     - 301.5, 67.8
   * - ``ev_data``
     - ``u_bank1``
     - 285.0 (SS)
     - 133.2, 180
     - ``u_event_link1.ev_data[35]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[7][34]$_DFFE_PP_/D``
     - 98.0 (FF)
     - 48.8, -30
     - ``u_event_link1.ev_data[47]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[6][46]$_DFFE_PP_/D``
     - 317.2, 64.0
   * - ``ev_data``
     - ``u_bank2``
     - 290.7 (SS)
     - 125.3, 180
     - ``u_event_link2.ev_data[39]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[4][38]$_DFFE_PP_/D``
     - 80.3 (FF)
     - 30.6, -30
     - ``u_event_link2.ev_data[47]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[6][46]$_DFFE_PP_/D``
     - 279.0, 72.5
   * - ``ev_data``
     - ``u_bank3``
     - 303.3 (SS)
     - 113.9, 180
     - ``u_event_link3.ev_data[35]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[7][34]$_DFFE_PP_/D``
     - 78.2 (FF)
     - 29.0, -30
     - ``u_event_link3.ev_data[47]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[6][46]$_DFFE_PP_/D``
     - 284.6, 74.8
   * - ``ev_valid``
     - ``u_bank0``
     - 301.7 (SS)
     - 117.6, 180
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entry_valid[1]$_DFFE_PP_/D``
     - 84.9 (FF)
     - 28.3, -30
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.write_pointer[0]$_DFFE_PP_/D``
     - 315.0, 74.2
   * - ``ev_valid``
     - ``u_bank1``
     - 276.6 (SS)
     - 136.5, 180
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entry_valid[1]$_DFFE_PP_/D``
     - 106.4 (FF)
     - 47.4, -30
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.write_pointer[0]$_DFFE_PP_/D``
     - 262.5, 97.6
   * - ``ev_valid``
     - ``u_bank2``
     - 304.8 (SS)
     - 114.0, 180
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entry_valid[1]$_DFFE_PP_/D``
     - 85.3 (FF)
     - 29.0, -30
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.write_pointer[0]$_DFFE_PP_/D``
     - 259.0, 108.9
   * - ``ev_valid``
     - ``u_bank3``
     - 288.8 (SS)
     - 127.6, 180
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entry_valid[1]$_DFFE_PP_/D``
     - 93.4 (FF)
     - 36.2, -30
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.write_pointer[0]$_DFFE_PP_/D``
     - 255.8, 119.8
   * - ``pa_grant``
     - ``u_bank0``
     - 324.8 (SS)
     - 193.0, 265
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 125.1 (FF)
     - 47.0, -45
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 351.8, 120.7
   * - ``pa_grant``
     - ``u_bank1``
     - 367.2 (SS)
     - 149.6, 265
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 100.7 (FF)
     - 22.2, -45
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 404.8, 89.4
   * - ``pa_grant``
     - ``u_bank2``
     - 365.8 (SS)
     - 154.9, 265
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 103.1 (FF)
     - 26.4, -45
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 386.5, 101.9
   * - ``pa_grant``
     - ``u_bank3``
     - 309.0 (SS)
     - 210.5, 265
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 129.8 (FF)
     - 52.8, -45
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 321.5, 141.8
   * - ``pa_rate``
     - ``u_bank0``
     - 293.1 (SS)
     - 219.2, 265
     - ``u_bank0/u_pacing_pipeline.answer_rate[0]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[0]$_DFF_P_/D``
     - 114.6 (FF)
     - 32.3, -45
     - ``u_bank0/u_pacing_pipeline.answer_rate[14]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
     - 311.8, 117.4
   * - ``pa_rate``
     - ``u_bank1``
     - 330.8 (SS)
     - 172.5, 265
     - ``u_bank1/u_pacing_pipeline.answer_rate[5]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[5]$_DFF_P_/D``
     - 87.6 (FF)
     - 2.7, -45
     - ``u_bank1/u_pacing_pipeline.answer_rate[13]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[13]$_DFF_P_/D``
     - 390.0, 83.4
   * - ``pa_rate``
     - ``u_bank2``
     - 360.9 (SS)
     - 153.0, 265
     - ``u_bank2/u_pacing_pipeline.answer_rate[16]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[16]$_DFF_P_/D``
     - 78.9 (FF)
     - -4.2, -45
     - ``u_bank2/u_pacing_pipeline.answer_rate[13]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[13]$_DFF_P_/D``
     - 366.3, 100.2
   * - ``pa_rate``
     - ``u_bank3``
     - 272.9 (SS)
     - 233.7, 265
     - ``u_bank3/u_pacing_pipeline.answer_rate[18]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[18]$_DFF_P_/D``
     - 120.9 (FF)
     - 38.3, -45
     - ``u_bank3/u_pacing_pipeline.answer_rate[14]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
     - 290.1, 140.0
   * - ``pa_valid``
     - ``u_bank0``
     - 301.2 (SS)
     - 217.8, 265
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[0]$_DFF_P_/D``
     - 101.0 (FF)
     - 22.9, -45
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_valid$_DFF_P_/D``
     - 288.5, 139.1
   * - ``pa_valid``
     - ``u_bank1``
     - 325.7 (SS)
     - 190.3, 265
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[0]$_DFF_P_/D``
     - 90.5 (FF)
     - 11.2, -45
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_valid$_DFF_P_/D``
     - 299.6, 125.2
   * - ``pa_valid``
     - ``u_bank2``
     - 285.9 (SS)
     - 229.9, 265
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[16]$_DFF_P_/D``
     - 85.9 (FF)
     - 7.1, -45
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_valid$_DFF_P_/D``
     - 278.3, 119.4
   * - ``pa_valid``
     - ``u_bank3``
     - 274.2 (SS)
     - 236.2, 265
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[16]$_DFF_P_/D``
     - 109.4 (FF)
     - 28.9, -45
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_valid$_DFF_P_/D``
     - 275.6, 137.5
   * - ``pq_flow``
     - ``u_bank0``
     - 293.8 (SS)
     - 246.2, 285
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
     - 156.7 (FF)
     - 97.2, -30
     - ``u_pacing_port.query_index[3]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[3]$_DFF_P_/D``
     - 309.0, 136.9
   * - ``pq_flow``
     - ``u_bank1``
     - 319.0 (SS)
     - 214.5, 285
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
     - 126.9 (FF)
     - 66.1, -30
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
     - 334.8, 117.0
   * - ``pq_flow``
     - ``u_bank2``
     - 321.1 (SS)
     - 220.2, 285
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
     - 119.3 (FF)
     - 60.3, -30
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
     - 362.9, 116.3
   * - ``pq_flow``
     - ``u_bank3``
     - 296.5 (SS)
     - 244.4, 285
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
     - 150.5 (FF)
     - 91.8, -30
     - ``u_pacing_port.query_index[4]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[4]$_DFF_P_/D``
     - 318.6, 129.1
   * - ``pq_len``
     - ``u_bank0``
     - 300.1 (SS)
     - 238.2, 285
     - ``u_pacing_port.query_length[13]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[13]$_DFF_P_/D``
     - 151.3 (FF)
     - 91.8, -30
     - ``u_pacing_port.query_length[8]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[8]$_DFF_P_/D``
     - 298.8, 141.0
   * - ``pq_len``
     - ``u_bank1``
     - 333.6 (SS)
     - 194.8, 285
     - ``u_pacing_port.query_length[11]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[11]$_DFF_P_/D``
     - 131.4 (FF)
     - 67.8, -30
     - ``u_pacing_port.query_length[3]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[3]$_DFF_P_/D``
     - 316.6, 121.0
   * - ``pq_len``
     - ``u_bank2``
     - 338.8 (SS)
     - 189.0, 285
     - ``u_pacing_port.query_length[6]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[6]$_DFF_P_/D``
     - 122.4 (FF)
     - 63.4, -30
     - ``u_pacing_port.query_length[7]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[7]$_DFF_P_/D``
     - 345.8, 115.1
   * - ``pq_len``
     - ``u_bank3``
     - 301.7 (SS)
     - 231.0, 285
     - ``u_pacing_port.query_length[6]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[6]$_DFF_P_/D``
     - 146.8 (FF)
     - 85.6, -30
     - ``u_pacing_port.query_length[4]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[4]$_DFF_P_/D``
     - 322.2, 137.2
   * - ``pq_valid``
     - ``u_bank0``
     - 323.2 (SS)
     - 219.7, 285
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 147.9 (FF)
     - 89.0, -30
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 348.0, 138.7
   * - ``pq_valid``
     - ``u_bank1``
     - 364.3 (SS)
     - 170.2, 285
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 125.9 (FF)
     - 63.3, -30
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 379.8, 114.9
   * - ``pq_valid``
     - ``u_bank2``
     - 352.4 (SS)
     - 184.2, 285
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 128.1 (FF)
     - 67.1, -30
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 410.4, 108.6
   * - ``pq_valid``
     - ``u_bank3``
     - 328.2 (SS)
     - 210.1, 285
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 145.7 (FF)
     - 84.7, -30
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 358.8, 139.5
   * - ``scan_en``
     - ``u_bank0``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
     - none, none
   * - ``scan_en``
     - ``u_bank1``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
     - none, none
   * - ``scan_en``
     - ``u_bank2``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
     - none, none
   * - ``scan_en``
     - ``u_bank3``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
     - none, none
   * - ``scan_in``
     - ``u_bank0``
     - 266.8 (SS)
     - 208.5, 250
     - ``scan_in[3]`` to ``u_bank0/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 79.0 (FF)
     - 1.9, -55
     - ``scan_in[0]`` to ``u_bank0/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 269.8, 72.7
   * - ``scan_in``
     - ``u_bank1``
     - 267.3 (SS)
     - 208.3, 250
     - ``scan_in[7]`` to ``u_bank1/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 79.0 (FF)
     - 1.9, -55
     - ``scan_in[4]`` to ``u_bank1/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 266.4, 73.7
   * - ``scan_in``
     - ``u_bank2``
     - 270.1 (SS)
     - 204.4, 250
     - ``scan_in[11]`` to ``u_bank2/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 74.6 (FF)
     - -2.4, -55
     - ``scan_in[8]`` to ``u_bank2/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 267.8, 71.8
   * - ``scan_in``
     - ``u_bank3``
     - 271.5 (SS)
     - 203.1, 250
     - ``scan_in[15]`` to ``u_bank3/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 73.5 (FF)
     - -3.6, -55
     - ``scan_in[12]`` to ``u_bank3/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 274.3, 70.7
   * - ``scan_out``
     - ``u_bank0``
     - 265.7 (SS)
     - 198.3, 250
     - ``u_bank0/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[2]``
     - 92.6 (FF)
     - 4.1, -55
     - ``u_bank0/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[3]``
     - 285.0, 107.6
   * - ``scan_out``
     - ``u_bank1``
     - 266.3 (SS)
     - 197.9, 250
     - ``u_bank1/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[6]``
     - 92.2 (FF)
     - 3.9, -55
     - ``u_bank1/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[7]``
     - 277.1, 101.1
   * - ``scan_out``
     - ``u_bank2``
     - 269.3 (SS)
     - 195.0, 250
     - ``u_bank2/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[10]``
     - 106.2 (FF)
     - 18.4, -55
     - ``u_bank2/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[11]``
     - 261.3, 98.0
   * - ``scan_out``
     - ``u_bank3``
     - 277.5 (SS)
     - 188.3, 250
     - ``u_bank3/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[14]``
     - 102.2 (FF)
     - 15.1, -55
     - ``u_bank3/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[15]``
     - 262.6, 98.2
   * - ``scrub_hold``
     - ``u_bank0``
     - 403.8 (SS)
     - 132.5, 265
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 115.1 (FF)
     - 47.0, -45
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 349.7, 128.4
   * - ``scrub_hold``
     - ``u_bank1``
     - 359.3 (SS)
     - 176.1, 265
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 136.9 (FF)
     - 65.6, -45
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 343.6, 125.9
   * - ``scrub_hold``
     - ``u_bank2``
     - 293.1 (SS)
     - 245.4, 265
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 169.4 (FF)
     - 99.8, -45
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 391.8, 104.8
   * - ``scrub_hold``
     - ``u_bank3``
     - 345.3 (SS)
     - 195.3, 265
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 147.7 (FF)
     - 79.0, -45
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 338.5, 130.5

.. list-table:: Shift mode, ports whose delays differ from the functional mode, release 1.2.1's routed levels on the grade's first budgets, make flat-timing CHECK_STAGE=final GRADE=_1250 at commit 4143904 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
     - setup, hold in release 1.2 (ps)
   * - ``scan_in``
     - ``u_bank0``
     - 7626.8 (SS)
     - 2048.5, 2180
     - ``scan_in[3]`` to ``u_bank0/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 79.0 (FF)
     - 1.9, -55
     - ``scan_in[0]`` to ``u_bank0/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 7629.8, 72.7
   * - ``scan_in``
     - ``u_bank1``
     - 7627.3 (SS)
     - 2048.3, 2180
     - ``scan_in[7]`` to ``u_bank1/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 79.0 (FF)
     - 1.9, -55
     - ``scan_in[4]`` to ``u_bank1/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 7626.4, 73.7
   * - ``scan_in``
     - ``u_bank2``
     - 7630.1 (SS)
     - 2044.4, 2180
     - ``scan_in[11]`` to ``u_bank2/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 74.6 (FF)
     - -2.4, -55
     - ``scan_in[8]`` to ``u_bank2/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 7627.8, 71.8
   * - ``scan_in``
     - ``u_bank3``
     - 7631.5 (SS)
     - 2043.1, 2180
     - ``scan_in[15]`` to ``u_bank3/u_pacing_pipeline.now[4]$_DFFE_PP_/SI``
     - 73.5 (FF)
     - -3.6, -55
     - ``scan_in[12]`` to ``u_bank3/u_event_buffer.entries[6][28]$_DFFE_PP_/SI``
     - 7634.3, 70.7
   * - ``scan_out``
     - ``u_bank0``
     - 7625.7 (SS)
     - 2038.3, 2175
     - ``u_bank0/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[2]``
     - 92.6 (FF)
     - 4.1, -55
     - ``u_bank0/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[3]``
     - 7645.0, 107.6
   * - ``scan_out``
     - ``u_bank1``
     - 7626.3 (SS)
     - 2037.9, 2175
     - ``u_bank1/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[6]``
     - 92.2 (FF)
     - 3.9, -55
     - ``u_bank1/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[7]``
     - 7637.1, 101.1
   * - ``scan_out``
     - ``u_bank2``
     - 7629.3 (SS)
     - 2035.0, 2175
     - ``u_bank2/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[10]``
     - 106.2 (FF)
     - 18.4, -55
     - ``u_bank2/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[11]``
     - 7621.3, 98.0
   * - ``scan_out``
     - ``u_bank3``
     - 7637.5 (SS)
     - 2028.3, 2175
     - ``u_bank3/u_event_pipeline.u_divider.g_stage[6].g_carry.stage_divisor[15]$_DFF_P_/QN`` to ``scan_out[14]``
     - 102.2 (FF)
     - 15.1, -55
     - ``u_bank3/u_pacing_pipeline.p1_length[3]$_DFF_P_/QN`` to ``scan_out[15]``
     - 7622.6, 98.2

.. end of generated table


Bank ports of the derivative of 2,048 flows
-------------------------------------------

The derivative of 2,048 flows (``FLOWS_PER_BANK`` = 512) lays out both levels
again with a larger bank, so its banks have a port budget set of their own,
given in ``constraints/rce_bank_f2048.func.sdc`` and ``rce_bank_f2048.shift.sdc``.
It runs at the release clock of 840 ps. The release's set and the grade's set
above do not apply to it, and it does not change them.

The first budgets follow the method of the release's first set (see Bank
ports), with the figures of the register, the wire and the merge of that set.
The period and the 42 ps limit on the port registers are those of the
release, so the skew term is 57 ps. Only the distances are new. They are
taken from the derivative's first floorplans, and each result is rounded
outwards to 5 ps.

Floorplan
~~~~~~~~~

The bank die is 67.608 x 133.380 um. The bank's south pins (events, reset,
credit, status and scan) lie between x = 25.2 and 42.1 um of its south edge.
On the north edge the configuration pins lie from 25.2 to 29.8 um, the query
pins (``pq_*``) from 29.9 to 36.1 um, and the answer pins (``pa_*`` and
``scrub_hold``) from 37.8 to 41.4 um.

The top is 382.320 x 159.300 um, with a south strip of 14.04 um, a north strip
of 11.88 um and a west column of 77.328 um. The banks stand in one row at
x = 77.328, 155.712, 234.144 and 312.576 um with 10.8 um channels.
``u_bank0`` and ``u_bank1`` are placed R0, and ``u_bank2`` and ``u_bank3``
are mirrored (MY), so the pacing pins of every bank face the middle of the
row. The top's registers are taken at these points:

.. list-table::
   :header-rows: 1

   * - interface
     - top register or port
     - position
   * - events, reset, credit
     - event, reset and credit registers of each bank
     - south strip beside the bank, as in the release
   * - scan
     - top's scan port of each chain
     - south edge, under its bank
   * - pacing query and answer, ``scrub_hold``
     - query register T1q, answer register, ``pq_ready``
     - middle of the bank row and of the north strip (228.756, 153.36 um)
   * - configuration, ``bank_ready``
     - configuration and status registers
     - north edge of the south-west corner region (35, 35 um)

The query and answer registers sit over the middle of the bank row rather
than at the middle of the die, so the outer banks' pacing pins lie 110 to
122 um away along the strip on either side, and the inner banks' 32 to 43 um.
The scan ports
of a bank are held to its width less 2 um at each end, so a port can lie up
to 40 um along the edge from its bank pin, across the 14.04 um strip.

Distances
~~~~~~~~~

Distances are Manhattan, from the top register or port to the bank pin,
rounded to 5 um, up for the farthest pin and down for the nearest.

.. list-table::
   :header-rows: 1

   * - interface
     - farthest pin
     - nearest pin
   * - events, reset, credit
     - 40 um
     - 5 um
   * - scan
     - 55 um
     - 10 um
   * - pacing query
     - 130 um (``u_bank0``, ``u_bank3``)
     - 40 um (``u_bank1``, ``u_bank2``)
   * - pacing answer, ``scrub_hold``
     - 120 um (``u_bank0``, ``u_bank3``)
     - 35 um (``u_bank1``, ``u_bank2``)
   * - configuration
     - 435 um (``u_bank3``)
     - 175 um (``u_bank0``)
   * - ``bank_ready``
     - 340 um (``u_bank3``, status)
     - 90 um (``u_bank0``, status)

The event registers stand beside their bank in a south strip of the
release's height, and the event pins span 14 um of the bank's edge, so the
release's planned distances hold. The 290 um crossing of the event buses lies
between the two registers of the event link, inside the top. For
``bank_ready`` the status register in the south-west corner is both the
farthest and the nearest end, because ``pq_ready`` lies 263 um from the outer
banks and 184 um from the inner ones.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - port group
     - max (ps)
     - min (ps)
     - derivation
   * - ``core_rst_n``, ``ev_valid``, ``ev_data``
     - 180
     - -35
     - max 57 + 1.05 (85 + 0.75 x 40) = 177.8,
       min -57 + 0.95 (25 + 0.40 x 5) = -31.4
   * - ``ev_credit``
     - 130
     - -60
     - max 57 + 1.05 (0.75 x 40) + 39 = 127.5,
       min 0.95 (0.40 x 5) - 3 - 57 = -58.1
   * - ``scan_in``
     - 270
     - -55
     - max 57 + 168 + 1.05 (0.75 x 55) = 268.3,
       min -57 + 0 + 0.95 (0.40 x 10) = -53.2
   * - ``scan_out``
     - 270
     - -55
     - max 57 + 1.05 (0.75 x 55) + 168 = 268.3,
       min 0.95 (0.40 x 10) - 0 - 57 = -53.2
   * - ``cfg_line_rate``, ``cfg_max_stage``, ``cfg_burst_cap``
     - 490
     - 30
     - max 57 + 1.05 (85 + 0.75 x 435) = 488.8,
       min -57 + 0.95 (25 + 0.40 x 175) = 33.3
   * - ``pq_valid``, ``pq_flow``, ``pq_len``
     - 250
     - -20
     - max 57 + 1.05 (85 + 0.75 x 130) = 248.6,
       min -57 + 0.95 (25 + 0.40 x 40) = -18.1
   * - ``pa_valid``, ``pa_grant``, ``pa_rate``, ``scrub_hold``
     - 225
     - -40
     - max 57 + 1.05 (0.75 x 120 + 30) + 39 = 222.0,
       min 0.95 (0.40 x 35 + 10) - 3 - 57 = -37.2
   * - ``bank_ready``
     - 400
     - -20
     - max 57 + 1.05 (0.75 x 340 + 30) + 39 = 395.3,
       min 0.95 (0.40 x 90 + 10) - 3 - 57 = -16.3

The scan ports take the top's scan port as their far end from the start, as
the grade learned. The top's scan ports are 168 ps outside (a fifth of the
period), more than a register's 85 ps clock to output, so a budget with a top
register at the far end would leave the top no time at 840 ps either. The port counts 0 ps in place of a register's clock to output or setup.

An input budget leaves the bank the rest of the 815 ps that the period leaves
after the setup uncertainty. The configuration inputs leave the least,
325 ps. In shift mode the same budgets hold against the 10 ns shift clock,
except the maxima of the scan ports. The top gives those ports 2,000 ps, a
fifth of the shift period, so both are 2,105 ps
(57 + 2,000 + 1.05 (0.75 x 55) = 2,100.3). The release's 2,180 and 2,175 ps
came from its own rebudget and are not carried over.

Budget record of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's budgets may be changed once, from the flat timing of its
own routed levels (``make flat-timing CHECK_STAGE=final GRADE=_f2048
BUILD=build/f2048``). The change and the worst flat slack of each port at each
instance are recorded here, apart from those of the release and the grade.

The first flat run of the routed levels on the first budgets (run
f2048-flat-1) met setup and hold in both modes, with design setup 9.8 ps at
SS and hold 6.4 ps at FF. Two ports of ``u_bank3`` lay outside their budgets
in both modes: ``ev_valid`` at 203.6 ps against 180 ps and ``ev_credit`` at
155.0 ps against 130 ps. The first set assumed the event link's registers
beside each bank, and the top placed those of the east bank near the middle
of the south strip.

.. generated by scripts/budget_record.py slack f2048-before

.. list-table:: Functional mode, derivative's routed levels on the first budgets, make flat-timing CHECK_STAGE=final GRADE=_f2048 at commit 19decb0 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``bank_ready``
     - ``u_bank0``
     - 158.3 (SS)
     - 335.3, 400
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 185.3 (FF)
     - 75.0, -20
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[0]$_DFFE_PP_/D``
   * - ``bank_ready``
     - ``u_bank1``
     - 189.7 (SS)
     - 311.9, 400
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[1]$_DFFE_PP_/D``
     - 212.0 (FF)
     - 101.7, -20
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``bank_ready``
     - ``u_bank2``
     - 161.4 (SS)
     - 334.1, 400
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[2]$_DFFE_PP_/D``
     - 216.2 (FF)
     - 104.3, -20
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``bank_ready``
     - ``u_bank3``
     - 179.3 (SS)
     - 298.6, 400
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 223.5 (FF)
     - 108.7, -20
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank0``
     - 486.7 (SS)
     - 260.1, 490
     - ``bank_burst_cap[15]$_DFF_P_/QN`` to ``u_bank0/burst_cap[15]$_DFF_P_/D``
     - 43.4 (FF)
     - 55.0, 30
     - ``bank_burst_cap[12]$_DFF_P_/QN`` to ``u_bank0/burst_cap[12]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank1``
     - 503.6 (SS)
     - 231.6, 490
     - ``bank_burst_cap[19]$_DFF_P_/QN`` to ``u_bank1/burst_cap[3]$_DFF_P_/D``
     - 47.7 (FF)
     - 58.8, 30
     - ``bank_burst_cap[30]$_DFF_P_/QN`` to ``u_bank1/burst_cap[14]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank2``
     - 513.1 (SS)
     - 235.1, 490
     - ``bank_burst_cap[40]$_DFF_P_/QN`` to ``u_bank2/burst_cap[8]$_DFF_P_/D``
     - 44.6 (FF)
     - 56.9, 30
     - ``bank_burst_cap[46]$_DFF_P_/QN`` to ``u_bank2/burst_cap[14]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank3``
     - 508.9 (SS)
     - 220.7, 490
     - ``bank_burst_cap[51]$_DFF_P_/QN`` to ``u_bank3/burst_cap[3]$_DFF_P_/D``
     - 56.4 (FF)
     - 62.5, 30
     - ``bank_burst_cap[58]$_DFF_P_/QN`` to ``u_bank3/burst_cap[10]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank0``
     - 448.2 (SS)
     - 234.7, 490
     - ``bank_line_rate[2]$_DFF_P_/QN`` to ``u_bank0/line_rate[2]$_DFF_P_/D``
     - 60.7 (FF)
     - 55.4, 30
     - ``bank_line_rate[17]$_DFF_P_/QN`` to ``u_bank0/line_rate[17]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank1``
     - 454.4 (SS)
     - 231.7, 490
     - ``bank_line_rate[28]$_DFF_P_/QN`` to ``u_bank1/line_rate[8]$_DFF_P_/D``
     - 61.1 (FF)
     - 54.6, 30
     - ``bank_line_rate[21]$_DFF_P_/QN`` to ``u_bank1/line_rate[1]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank2``
     - 428.7 (SS)
     - 274.5, 490
     - ``bank_line_rate[41]$_DFF_P_/QN`` to ``u_bank2/line_rate[1]$_DFF_P_/D``
     - 63.8 (FF)
     - 58.1, 30
     - ``bank_line_rate[52]$_DFF_P_/QN`` to ``u_bank2/line_rate[12]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank3``
     - 387.0 (SS)
     - 313.8, 490
     - ``bank_line_rate[61]$_DFF_P_/QN`` to ``u_bank3/line_rate[1]$_DFF_P_/D``
     - 71.1 (FF)
     - 60.2, 30
     - ``bank_line_rate[75]$_DFF_P_/QN`` to ``u_bank3/line_rate[15]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank0``
     - 449.9 (SS)
     - 223.3, 490
     - ``bank_max_stage[0]$_DFF_P_/QN`` to ``u_bank0/max_stage[0]$_DFF_P_/D``
     - 69.5 (FF)
     - 53.0, 30
     - ``bank_max_stage[2]$_DFF_P_/QN`` to ``u_bank0/max_stage[2]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank1``
     - 449.7 (SS)
     - 221.0, 490
     - ``bank_max_stage[3]$_DFF_P_/QN`` to ``u_bank1/max_stage[0]$_DFF_P_/D``
     - 71.0 (FF)
     - 52.2, 30
     - ``bank_max_stage[4]$_DFF_P_/QN`` to ``u_bank1/max_stage[1]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank2``
     - 458.5 (SS)
     - 216.9, 490
     - ``bank_max_stage[7]$_DFF_P_/QN`` to ``u_bank2/max_stage[1]$_DFF_P_/D``
     - 77.7 (FF)
     - 58.6, 30
     - ``bank_max_stage[6]$_DFF_P_/QN`` to ``u_bank2/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank3``
     - 465.2 (SS)
     - 210.8, 490
     - ``bank_max_stage[11]$_DFF_P_/QN`` to ``u_bank3/max_stage[2]$_DFF_P_/D``
     - 82.5 (FF)
     - 61.9, 30
     - ``bank_max_stage[9]$_DFF_P_/QN`` to ``u_bank3/max_stage[0]$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank0``
     - 447.8 (SS)
     - 112.7, 180
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
     - 111.2 (FF)
     - 27.3, -35
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank1``
     - 444.6 (SS)
     - 116.9, 180
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
     - 112.4 (FF)
     - 28.9, -35
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank2``
     - 455.7 (SS)
     - 105.6, 180
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
     - 102.5 (FF)
     - 19.8, -35
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank3``
     - 446.1 (SS)
     - 113.1, 180
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
     - 106.4 (FF)
     - 23.1, -35
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank0``
     - 405.6 (SS)
     - 56.1, 130
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
     - 110.1 (FF)
     - -5.8, -60
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank1``
     - 349.5 (SS)
     - 112.0, 130
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
     - 144.4 (FF)
     - 28.2, -60
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank2``
     - 344.7 (SS)
     - 114.8, 130
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
     - 165.8 (FF)
     - 49.8, -60
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank3``
     - 304.5 (SS)
     - 155.0, 130
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
     - 187.1 (FF)
     - 71.2, -60
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
   * - ``ev_data``
     - ``u_bank0``
     - 381.8 (SS)
     - 139.9, 180
     - ``u_event_link0.ev_data[3]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[1][3]$_DFFE_PP_/D``
     - 80.4 (FF)
     - 25.3, -35
     - ``u_event_link0.ev_data[36]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[3][36]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank1``
     - 362.4 (SS)
     - 148.0, 180
     - ``u_event_link1.ev_data[3]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[1][3]$_DFFE_PP_/D``
     - 87.8 (FF)
     - 32.6, -35
     - ``u_event_link1.ev_data[36]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[3][36]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank2``
     - 358.5 (SS)
     - 180.0, 180
     - ``u_event_link2.ev_data[49]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[1][49]$_DFFE_PP_/D``
     - 87.9 (FF)
     - 30.9, -35
     - ``u_event_link2.ev_data[25]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[2][25]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank3``
     - 364.1 (SS)
     - 174.4, 180
     - ``u_event_link3.ev_data[49]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[1][49]$_DFFE_PP_/D``
     - 78.1 (FF)
     - 21.7, -35
     - ``u_event_link3.ev_data[25]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[2][25]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank0``
     - 288.5 (SS)
     - 125.8, 180
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.write_pointer[2]$_DFFE_PP_/D``
     - 97.0 (FF)
     - 36.7, -35
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank1``
     - 244.8 (SS)
     - 162.6, 180
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.write_pointer[2]$_DFFE_PP_/D``
     - 123.5 (FF)
     - 59.8, -35
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank2``
     - 237.2 (SS)
     - 172.5, 180
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.write_pointer[2]$_DFFE_PP_/D``
     - 129.1 (FF)
     - 64.8, -35
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank3``
     - 211.0 (SS)
     - 203.6, 180
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.write_pointer[2]$_DFFE_PP_/D``
     - 142.0 (FF)
     - 81.0, -35
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entry_valid[2]$_DFFE_PP_/D``
   * - ``pa_grant``
     - ``u_bank0``
     - 409.6 (SS)
     - 168.8, 225
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 118.4 (FF)
     - 49.0, -40
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank1``
     - 407.0 (SS)
     - 156.4, 225
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 111.5 (FF)
     - 36.3, -40
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank2``
     - 458.0 (SS)
     - 119.2, 225
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 95.9 (FF)
     - 27.0, -40
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank3``
     - 442.0 (SS)
     - 133.3, 225
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 108.4 (FF)
     - 35.3, -40
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank0``
     - 374.2 (SS)
     - 179.0, 225
     - ``u_bank0/u_pacing_pipeline.answer_rate[10]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[10]$_DFF_P_/D``
     - 119.3 (FF)
     - 46.4, -40
     - ``u_bank0/u_pacing_pipeline.answer_rate[12]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[12]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank1``
     - 411.3 (SS)
     - 154.3, 225
     - ``u_bank1/u_pacing_pipeline.answer_rate[17]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[17]$_DFF_P_/D``
     - 92.8 (FF)
     - 21.9, -40
     - ``u_bank1/u_pacing_pipeline.answer_rate[12]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[12]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank2``
     - 470.6 (SS)
     - 91.6, 225
     - ``u_bank2/u_pacing_pipeline.answer_rate[10]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[10]$_DFF_P_/D``
     - 80.5 (FF)
     - 16.5, -40
     - ``u_bank2/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[9]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank3``
     - 418.9 (SS)
     - 137.5, 225
     - ``u_bank3/u_pacing_pipeline.answer_rate[7]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[7]$_DFF_P_/D``
     - 101.0 (FF)
     - 28.2, -40
     - ``u_bank3/u_pacing_pipeline.answer_rate[12]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[12]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank0``
     - 355.8 (SS)
     - 202.7, 225
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
     - 127.5 (FF)
     - 57.8, -40
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_valid$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank1``
     - 366.6 (SS)
     - 191.7, 225
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[4]$_DFF_P_/D``
     - 112.2 (FF)
     - 42.8, -40
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[12]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank2``
     - 399.6 (SS)
     - 157.6, 225
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[4]$_DFF_P_/D``
     - 99.9 (FF)
     - 30.9, -40
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[17]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank3``
     - 374.0 (SS)
     - 183.5, 225
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[4]$_DFF_P_/D``
     - 109.9 (FF)
     - 40.8, -40
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[6]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank0``
     - 364.1 (SS)
     - 226.0, 250
     - ``u_pacing_port.query_index[4]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[4]$_DFF_P_/D``
     - 119.9 (FF)
     - 69.1, -20
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank1``
     - 376.0 (SS)
     - 214.8, 250
     - ``u_pacing_port.query_index[6]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[6]$_DFF_P_/D``
     - 96.3 (FF)
     - 49.8, -20
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank2``
     - 383.0 (SS)
     - 215.9, 250
     - ``u_pacing_port.query_index[4]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[4]$_DFF_P_/D``
     - 98.5 (FF)
     - 48.9, -20
     - ``u_pacing_port.query_index[0]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[0]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank3``
     - 375.4 (SS)
     - 219.4, 250
     - ``u_pacing_port.query_index[4]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[4]$_DFF_P_/D``
     - 117.2 (FF)
     - 68.4, -20
     - ``u_pacing_port.query_index[0]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[0]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank0``
     - 380.1 (SS)
     - 224.5, 250
     - ``u_pacing_port.query_length[10]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[10]$_DFF_P_/D``
     - 115.8 (FF)
     - 62.8, -20
     - ``u_pacing_port.query_length[9]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[9]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank1``
     - 401.6 (SS)
     - 192.9, 250
     - ``u_pacing_port.query_length[11]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[11]$_DFF_P_/D``
     - 102.1 (FF)
     - 50.9, -20
     - ``u_pacing_port.query_length[7]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[7]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank2``
     - 385.1 (SS)
     - 205.1, 250
     - ``u_pacing_port.query_length[0]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[0]$_DFF_P_/D``
     - 101.5 (FF)
     - 49.9, -20
     - ``u_pacing_port.query_length[13]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[13]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank3``
     - 378.8 (SS)
     - 209.6, 250
     - ``u_pacing_port.query_length[0]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[0]$_DFF_P_/D``
     - 112.2 (FF)
     - 63.6, -20
     - ``u_pacing_port.query_length[1]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[1]$_DFF_P_/D``
   * - ``pq_valid``
     - ``u_bank0``
     - 438.5 (SS)
     - 181.1, 250
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 114.4 (FF)
     - 68.2, -20
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank1``
     - 484.4 (SS)
     - 134.8, 250
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 84.8 (FF)
     - 40.0, -20
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank2``
     - 463.7 (SS)
     - 156.8, 250
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 87.0 (FF)
     - 43.4, -20
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank3``
     - 440.7 (SS)
     - 180.1, 250
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 103.8 (FF)
     - 59.4, -20
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``scan_en``
     - ``u_bank0``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank1``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank2``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank3``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_in``
     - ``u_bank0``
     - 292.9 (SS)
     - 222.1, 270
     - ``scan_in[1]`` to ``u_bank0/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 72.4 (FF)
     - 4.2, -55
     - ``scan_in[0]`` to ``u_bank0/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 293.7 (SS)
     - 221.7, 270
     - ``scan_in[5]`` to ``u_bank1/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 72.6 (FF)
     - 4.4, -55
     - ``scan_in[4]`` to ``u_bank1/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 298.3 (SS)
     - 217.5, 270
     - ``scan_in[9]`` to ``u_bank2/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 63.8 (FF)
     - -3.3, -55
     - ``scan_in[8]`` to ``u_bank2/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 300.5 (SS)
     - 215.1, 270
     - ``scan_in[13]`` to ``u_bank3/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 60.8 (FF)
     - -6.0, -55
     - ``scan_in[12]`` to ``u_bank3/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 287.0 (SS)
     - 208.7, 270
     - ``u_bank0/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[3]``
     - 100.7 (FF)
     - 5.2, -55
     - ``u_bank0/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[0]``
   * - ``scan_out``
     - ``u_bank1``
     - 287.4 (SS)
     - 208.2, 270
     - ``u_bank1/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[7]``
     - 100.1 (FF)
     - 4.8, -55
     - ``u_bank1/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[4]``
   * - ``scan_out``
     - ``u_bank2``
     - 285.5 (SS)
     - 210.8, 270
     - ``u_bank2/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[11]``
     - 106.2 (FF)
     - 11.9, -55
     - ``u_bank2/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[8]``
   * - ``scan_out``
     - ``u_bank3``
     - 282.9 (SS)
     - 213.4, 270
     - ``u_bank3/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[15]``
     - 108.2 (FF)
     - 14.2, -55
     - ``u_bank3/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[12]``
   * - ``scrub_hold``
     - ``u_bank0``
     - 386.6 (SS)
     - 182.1, 225
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 128.4 (FF)
     - 56.7, -40
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank1``
     - 411.4 (SS)
     - 166.3, 225
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 103.3 (FF)
     - 35.4, -40
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank2``
     - 395.0 (SS)
     - 172.8, 225
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 123.2 (FF)
     - 52.0, -40
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank3``
     - 374.4 (SS)
     - 202.9, 225
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 137.5 (FF)
     - 70.5, -40
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``

.. list-table:: Shift mode, ports whose delays differ from the functional mode, derivative's routed levels on the first budgets, make flat-timing CHECK_STAGE=final GRADE=_f2048 at commit 19decb0 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``scan_in``
     - ``u_bank0``
     - 7620.9 (SS)
     - 2054.1, 2105
     - ``scan_in[1]`` to ``u_bank0/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 72.4 (FF)
     - 4.2, -55
     - ``scan_in[0]`` to ``u_bank0/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 7621.7 (SS)
     - 2053.7, 2105
     - ``scan_in[5]`` to ``u_bank1/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 72.6 (FF)
     - 4.4, -55
     - ``scan_in[4]`` to ``u_bank1/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 7626.3 (SS)
     - 2049.5, 2105
     - ``scan_in[9]`` to ``u_bank2/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 63.8 (FF)
     - -3.3, -55
     - ``scan_in[8]`` to ``u_bank2/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 7628.5 (SS)
     - 2047.1, 2105
     - ``scan_in[13]`` to ``u_bank3/u_event_buffer.entries[0][21]$_DFFE_PP_/SI``
     - 60.8 (FF)
     - -6.0, -55
     - ``scan_in[12]`` to ``u_bank3/u_event_pipeline.pending[11][9]$_DFF_P_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 7615.0 (SS)
     - 2040.7, 2105
     - ``u_bank0/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[3]``
     - 100.7 (FF)
     - 5.2, -55
     - ``u_bank0/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[0]``
   * - ``scan_out``
     - ``u_bank1``
     - 7615.4 (SS)
     - 2040.2, 2105
     - ``u_bank1/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[7]``
     - 100.1 (FF)
     - 4.8, -55
     - ``u_bank1/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[4]``
   * - ``scan_out``
     - ``u_bank2``
     - 7613.5 (SS)
     - 2042.8, 2105
     - ``u_bank2/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[11]``
     - 106.2 (FF)
     - 11.9, -55
     - ``u_bank2/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[8]``
   * - ``scan_out``
     - ``u_bank3``
     - 7610.9 (SS)
     - 2045.4, 2105
     - ``u_bank3/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``scan_out[15]``
     - 108.2 (FF)
     - 14.2, -55
     - ``u_bank3/u_event_pipeline.e2_step[6]$_DFFE_PP_/QN`` to ``scan_out[12]``

.. end of generated table

The single rebudget took every port from its binding flat delay, by the
method of the release's rebudget (the delay plus a guard of 10 ps and 5% of
the delay, rounded out to 5 ps), and was written into both modes of the
bank's constraints and into the bank's sign-off configuration in one commit.

.. generated by scripts/budget_record.py rebudget f2048

.. list-table:: The single rebudget, from the derivative's routed levels at commit 19decb0 (generated by scripts/budget_record.py)
   :header-rows: 1

   * - mode
     - port
     - budget
     - first (ps)
     - binding delay (ps)
     - at
     - guard (ps)
     - new (ps)
   * - func
     - ``bank_ready``
     - output max
     - 400
     - 335.3
     - ``u_bank0``, SS
     - 26.8
     - 365
   * - func
     - ``bank_ready``
     - output min
     - -20
     - 75.0
     - ``u_bank0``, FF
     - 13.8
     - 60
   * - func
     - ``cfg_burst_cap``
     - input max
     - 490
     - 260.1
     - ``u_bank0``, SS
     - 23.0
     - 285
   * - func
     - ``cfg_burst_cap``
     - input min
     - 30
     - 55.0
     - ``u_bank0``, FF
     - 12.8
     - 40
   * - func
     - ``cfg_line_rate``
     - input max
     - 490
     - 313.8
     - ``u_bank3``, SS
     - 25.7
     - 340
   * - func
     - ``cfg_line_rate``
     - input min
     - 30
     - 54.6
     - ``u_bank1``, FF
     - 12.7
     - 40
   * - func
     - ``cfg_max_stage``
     - input max
     - 490
     - 223.3
     - ``u_bank0``, SS
     - 21.2
     - 245
   * - func
     - ``cfg_max_stage``
     - input min
     - 30
     - 52.2
     - ``u_bank1``, FF
     - 12.6
     - 35
   * - func
     - ``core_rst_n``
     - input max
     - 180
     - 116.9
     - ``u_bank1``, SS
     - 15.8
     - 135
   * - func
     - ``core_rst_n``
     - input min
     - -35
     - 19.8
     - ``u_bank2``, FF
     - 11.0
     - 5
   * - func
     - ``ev_credit``
     - output max
     - 130
     - 155.0
     - ``u_bank3``, SS
     - 17.8
     - 175
   * - func
     - ``ev_credit``
     - output min
     - -60
     - -5.8
     - ``u_bank0``, FF
     - 10.3
     - -20
   * - func
     - ``ev_data``
     - input max
     - 180
     - 180.0
     - ``u_bank2``, SS
     - 19.0
     - 200
   * - func
     - ``ev_data``
     - input min
     - -35
     - 21.7
     - ``u_bank3``, FF
     - 11.1
     - 10
   * - func
     - ``ev_valid``
     - input max
     - 180
     - 203.6
     - ``u_bank3``, SS
     - 20.2
     - 225
   * - func
     - ``ev_valid``
     - input min
     - -35
     - 36.7
     - ``u_bank0``, FF
     - 11.8
     - 20
   * - func
     - ``pa_grant``
     - output max
     - 225
     - 168.8
     - ``u_bank0``, SS
     - 18.4
     - 190
   * - func
     - ``pa_grant``
     - output min
     - -40
     - 27.0
     - ``u_bank2``, FF
     - 11.3
     - 15
   * - func
     - ``pa_rate``
     - output max
     - 225
     - 179.0
     - ``u_bank0``, SS
     - 19.0
     - 200
   * - func
     - ``pa_rate``
     - output min
     - -40
     - 16.5
     - ``u_bank2``, FF
     - 10.8
     - 5
   * - func
     - ``pa_valid``
     - output max
     - 225
     - 202.7
     - ``u_bank0``, SS
     - 20.1
     - 225
   * - func
     - ``pa_valid``
     - output min
     - -40
     - 30.9
     - ``u_bank2``, FF
     - 11.5
     - 15
   * - func
     - ``pq_flow``
     - input max
     - 250
     - 226.0
     - ``u_bank0``, SS
     - 21.3
     - 250
   * - func
     - ``pq_flow``
     - input min
     - -20
     - 48.9
     - ``u_bank2``, FF
     - 12.4
     - 35
   * - func
     - ``pq_len``
     - input max
     - 250
     - 224.5
     - ``u_bank0``, SS
     - 21.2
     - 250
   * - func
     - ``pq_len``
     - input min
     - -20
     - 49.9
     - ``u_bank2``, FF
     - 12.5
     - 35
   * - func
     - ``pq_valid``
     - input max
     - 250
     - 181.1
     - ``u_bank0``, SS
     - 19.1
     - 205
   * - func
     - ``pq_valid``
     - input min
     - -20
     - 40.0
     - ``u_bank1``, FF
     - 12.0
     - 25
   * - func
     - ``scan_in``
     - input max
     - 270
     - 222.1
     - ``u_bank0``, SS
     - 21.1
     - 245
   * - func
     - ``scan_in``
     - input min
     - -55
     - -6.0
     - ``u_bank3``, FF
     - 10.3
     - -20
   * - func
     - ``scan_out``
     - output max
     - 270
     - 213.4
     - ``u_bank3``, SS
     - 20.7
     - 235
   * - func
     - ``scan_out``
     - output min
     - -55
     - 4.8
     - ``u_bank1``, FF
     - 10.2
     - -10
   * - func
     - ``scrub_hold``
     - output max
     - 225
     - 202.9
     - ``u_bank3``, SS
     - 20.1
     - 225
   * - func
     - ``scrub_hold``
     - output min
     - -40
     - 35.4
     - ``u_bank1``, FF
     - 11.8
     - 20
   * - shift
     - ``bank_ready``
     - output max
     - 400
     - 335.3
     - ``u_bank0``, SS
     - 26.8
     - 365
   * - shift
     - ``bank_ready``
     - output min
     - -20
     - 75.0
     - ``u_bank0``, FF
     - 13.8
     - 60
   * - shift
     - ``cfg_burst_cap``
     - input max
     - 490
     - 260.1
     - ``u_bank0``, SS
     - 23.0
     - 285
   * - shift
     - ``cfg_burst_cap``
     - input min
     - 30
     - 55.0
     - ``u_bank0``, FF
     - 12.8
     - 40
   * - shift
     - ``cfg_line_rate``
     - input max
     - 490
     - 313.8
     - ``u_bank3``, SS
     - 25.7
     - 340
   * - shift
     - ``cfg_line_rate``
     - input min
     - 30
     - 54.6
     - ``u_bank1``, FF
     - 12.7
     - 40
   * - shift
     - ``cfg_max_stage``
     - input max
     - 490
     - 223.3
     - ``u_bank0``, SS
     - 21.2
     - 245
   * - shift
     - ``cfg_max_stage``
     - input min
     - 30
     - 52.2
     - ``u_bank1``, FF
     - 12.6
     - 35
   * - shift
     - ``core_rst_n``
     - input max
     - 180
     - 116.9
     - ``u_bank1``, SS
     - 15.8
     - 135
   * - shift
     - ``core_rst_n``
     - input min
     - -35
     - 19.8
     - ``u_bank2``, FF
     - 11.0
     - 5
   * - shift
     - ``ev_credit``
     - output max
     - 130
     - 155.0
     - ``u_bank3``, SS
     - 17.8
     - 175
   * - shift
     - ``ev_credit``
     - output min
     - -60
     - -5.8
     - ``u_bank0``, FF
     - 10.3
     - -20
   * - shift
     - ``ev_data``
     - input max
     - 180
     - 180.0
     - ``u_bank2``, SS
     - 19.0
     - 200
   * - shift
     - ``ev_data``
     - input min
     - -35
     - 21.7
     - ``u_bank3``, FF
     - 11.1
     - 10
   * - shift
     - ``ev_valid``
     - input max
     - 180
     - 203.6
     - ``u_bank3``, SS
     - 20.2
     - 225
   * - shift
     - ``ev_valid``
     - input min
     - -35
     - 36.7
     - ``u_bank0``, FF
     - 11.8
     - 20
   * - shift
     - ``pa_grant``
     - output max
     - 225
     - 168.8
     - ``u_bank0``, SS
     - 18.4
     - 190
   * - shift
     - ``pa_grant``
     - output min
     - -40
     - 27.0
     - ``u_bank2``, FF
     - 11.3
     - 15
   * - shift
     - ``pa_rate``
     - output max
     - 225
     - 179.0
     - ``u_bank0``, SS
     - 19.0
     - 200
   * - shift
     - ``pa_rate``
     - output min
     - -40
     - 16.5
     - ``u_bank2``, FF
     - 10.8
     - 5
   * - shift
     - ``pa_valid``
     - output max
     - 225
     - 202.7
     - ``u_bank0``, SS
     - 20.1
     - 225
   * - shift
     - ``pa_valid``
     - output min
     - -40
     - 30.9
     - ``u_bank2``, FF
     - 11.5
     - 15
   * - shift
     - ``pq_flow``
     - input max
     - 250
     - 226.0
     - ``u_bank0``, SS
     - 21.3
     - 250
   * - shift
     - ``pq_flow``
     - input min
     - -20
     - 48.9
     - ``u_bank2``, FF
     - 12.4
     - 35
   * - shift
     - ``pq_len``
     - input max
     - 250
     - 224.5
     - ``u_bank0``, SS
     - 21.2
     - 250
   * - shift
     - ``pq_len``
     - input min
     - -20
     - 49.9
     - ``u_bank2``, FF
     - 12.5
     - 35
   * - shift
     - ``pq_valid``
     - input max
     - 250
     - 181.1
     - ``u_bank0``, SS
     - 19.1
     - 205
   * - shift
     - ``pq_valid``
     - input min
     - -20
     - 40.0
     - ``u_bank1``, FF
     - 12.0
     - 25
   * - shift
     - ``scan_in``
     - input max
     - 2105
     - 2054.1
     - ``u_bank0``, SS
     - 112.7
     - 2170
   * - shift
     - ``scan_in``
     - input min
     - -55
     - -6.0
     - ``u_bank3``, FF
     - 10.3
     - -20
   * - shift
     - ``scan_out``
     - output max
     - 2105
     - 2045.4
     - ``u_bank3``, SS
     - 112.3
     - 2160
   * - shift
     - ``scan_out``
     - output min
     - -55
     - 4.8
     - ``u_bank1``, FF
     - 10.2
     - -10
   * - shift
     - ``scrub_hold``
     - output max
     - 225
     - 202.9
     - ``u_bank3``, SS
     - 20.1
     - 225
   * - shift
     - ``scrub_hold``
     - output min
     - -40
     - 35.4
     - ``u_bank1``, FF
     - 11.8
     - 20

.. end of generated table

Both levels were then built again on the new budgets. The bank was built once
more without the full adder, after flat timing found its refill product 8.3 ps
short, and the top was repaired on its extracted wires against the budgets
(run records Derivative bank sign-off and Derivative top sign-off). Flat
timing of the signed-off levels (run f2048-flat-2) met setup and hold in both
modes, with design setup 5.9 ps at SS and hold 8.1 ps at FF, and every delay
at every instance within the budgets of the single rebudget:

.. generated by scripts/budget_record.py slack f2048-after

.. list-table:: Functional mode, derivative's signed-off levels on the single rebudget, make flat-timing CHECK_STAGE=final GRADE=_f2048 at commit 2ffcb5a (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``bank_ready``
     - ``u_bank0``
     - 110.6 (SS)
     - 344.8, 365
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[0]$_DFFE_PP_/D``
     - 224.5 (FF)
     - 107.2, 60
     - ``u_bank0/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[0]$_DFFE_PP_/D``
   * - ``bank_ready``
     - ``u_bank1``
     - 127.9 (SS)
     - 335.8, 365
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[1]$_DFFE_PP_/D``
     - 208.7 (FF)
     - 92.8, 60
     - ``u_bank1/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[1]$_DFFE_PP_/D``
   * - ``bank_ready``
     - ``u_bank2``
     - 141.8 (SS)
     - 320.0, 365
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[2]$_DFFE_PP_/D``
     - 220.8 (FF)
     - 105.2, 60
     - ``u_bank2/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[2]$_DFFE_PP_/D``
   * - ``bank_ready``
     - ``u_bank3``
     - 172.8 (SS)
     - 298.2, 365
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_config.response_data[3]$_DFFE_PP_/D``
     - 224.4 (FF)
     - 112.4, 60
     - ``u_bank3/u_init.ready$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank0``
     - 517.8 (SS)
     - 232.3, 285
     - ``bank_burst_cap[4]$_DFF_P_/QN`` to ``u_bank0/burst_cap[4]$_DFF_P_/D``
     - 59.3 (FF)
     - 58.4, 40
     - ``bank_burst_cap[0]$_DFF_P_/QN`` to ``u_bank0/burst_cap[0]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank1``
     - 523.5 (SS)
     - 212.7, 285
     - ``bank_burst_cap[23]$_DFF_P_/QN`` to ``u_bank1/burst_cap[7]$_DFF_P_/D``
     - 57.8 (FF)
     - 59.9, 40
     - ``bank_burst_cap[19]$_DFF_P_/QN`` to ``u_bank1/burst_cap[3]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank2``
     - 530.2 (SS)
     - 213.5, 285
     - ``bank_burst_cap[37]$_DFF_P_/QN`` to ``u_bank2/burst_cap[5]$_DFF_P_/D``
     - 52.5 (FF)
     - 56.5, 40
     - ``bank_burst_cap[40]$_DFF_P_/QN`` to ``u_bank2/burst_cap[8]$_DFF_P_/D``
   * - ``cfg_burst_cap``
     - ``u_bank3``
     - 511.2 (SS)
     - 221.9, 285
     - ``bank_burst_cap[50]$_DFF_P_/QN`` to ``u_bank3/burst_cap[2]$_DFF_P_/D``
     - 65.8 (FF)
     - 68.6, 40
     - ``bank_burst_cap[59]$_DFF_P_/QN`` to ``u_bank3/burst_cap[11]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank0``
     - 467.7 (SS)
     - 218.9, 340
     - ``bank_line_rate[11]$_DFF_P_/QN`` to ``u_bank0/line_rate[11]$_DFF_P_/D``
     - 75.1 (FF)
     - 58.7, 40
     - ``bank_line_rate[8]$_DFF_P_/QN`` to ``u_bank0/line_rate[8]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank1``
     - 462.4 (SS)
     - 221.3, 340
     - ``bank_line_rate[35]$_DFF_P_/QN`` to ``u_bank1/line_rate[15]$_DFF_P_/D``
     - 74.8 (FF)
     - 61.9, 40
     - ``bank_line_rate[34]$_DFF_P_/QN`` to ``u_bank1/line_rate[14]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank2``
     - 479.1 (SS)
     - 207.8, 340
     - ``bank_line_rate[51]$_DFF_P_/QN`` to ``u_bank2/line_rate[11]$_DFF_P_/D``
     - 73.4 (FF)
     - 56.7, 40
     - ``bank_line_rate[58]$_DFF_P_/QN`` to ``u_bank2/line_rate[18]$_DFF_P_/D``
   * - ``cfg_line_rate``
     - ``u_bank3``
     - 470.4 (SS)
     - 215.1, 340
     - ``bank_line_rate[67]$_DFF_P_/QN`` to ``u_bank3/line_rate[7]$_DFF_P_/D``
     - 83.7 (FF)
     - 70.4, 40
     - ``bank_line_rate[62]$_DFF_P_/QN`` to ``u_bank3/line_rate[2]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank0``
     - 484.2 (SS)
     - 193.3, 245
     - ``bank_max_stage[0]$_DFF_P_/QN`` to ``u_bank0/max_stage[0]$_DFF_P_/D``
     - 82.1 (FF)
     - 59.2, 35
     - ``bank_max_stage[2]$_DFF_P_/QN`` to ``u_bank0/max_stage[2]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank1``
     - 477.2 (SS)
     - 193.3, 245
     - ``bank_max_stage[4]$_DFF_P_/QN`` to ``u_bank1/max_stage[1]$_DFF_P_/D``
     - 88.7 (FF)
     - 70.5, 35
     - ``bank_max_stage[3]$_DFF_P_/QN`` to ``u_bank1/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank2``
     - 495.3 (SS)
     - 182.1, 245
     - ``bank_max_stage[7]$_DFF_P_/QN`` to ``u_bank2/max_stage[1]$_DFF_P_/D``
     - 72.7 (FF)
     - 50.7, 35
     - ``bank_max_stage[6]$_DFF_P_/QN`` to ``u_bank2/max_stage[0]$_DFF_P_/D``
   * - ``cfg_max_stage``
     - ``u_bank3``
     - 482.5 (SS)
     - 188.9, 245
     - ``bank_max_stage[10]$_DFF_P_/QN`` to ``u_bank3/max_stage[1]$_DFF_P_/D``
     - 85.6 (FF)
     - 62.7, 35
     - ``bank_max_stage[9]$_DFF_P_/QN`` to ``u_bank3/max_stage[0]$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank0``
     - 525.7 (SS)
     - 112.8, 135
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
     - 51.8 (FF)
     - 17.2, 5
     - ``u_reset.bank_reset_n[0]$_DFF_P_/QN`` to ``u_bank0/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank1``
     - 521.2 (SS)
     - 125.2, 135
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
     - 78.9 (FF)
     - 38.5, 5
     - ``u_reset.bank_reset_n[1]$_DFF_P_/QN`` to ``u_bank1/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank2``
     - 532.8 (SS)
     - 112.4, 135
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
     - 67.6 (FF)
     - 27.8, 5
     - ``u_reset.bank_reset_n[2]$_DFF_P_/QN`` to ``u_bank2/reset_n$_DFF_P_/D``
   * - ``core_rst_n``
     - ``u_bank3``
     - 523.5 (SS)
     - 126.4, 135
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
     - 76.8 (FF)
     - 38.1, 5
     - ``u_reset.bank_reset_n[3]$_DFF_P_/QN`` to ``u_bank3/reset_n$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank0``
     - 453.7 (SS)
     - 121.7, 175
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
     - 93.5 (FF)
     - 30.5, -20
     - ``u_bank0/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link0.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank1``
     - 449.2 (SS)
     - 127.3, 175
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
     - 100.0 (FF)
     - 35.4, -20
     - ``u_bank1/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link1.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank2``
     - 410.1 (SS)
     - 150.3, 175
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
     - 130.2 (FF)
     - 60.8, -20
     - ``u_bank2/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link2.credit_return$_DFF_P_/D``
   * - ``ev_credit``
     - ``u_bank3``
     - 418.9 (SS)
     - 154.5, 175
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
     - 131.3 (FF)
     - 66.2, -20
     - ``u_bank3/u_event_buffer.credit$_DFFE_PP_/QN`` to ``u_event_link3.credit_return$_DFF_P_/D``
   * - ``ev_data``
     - ``u_bank0``
     - 469.4 (SS)
     - 167.6, 200
     - ``u_event_link0.ev_data[3]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[1][3]$_DFFE_PP_/D``
     - 40.3 (FF)
     - 31.2, 10
     - ``u_event_link0.ev_data[37]$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entries[2][37]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank1``
     - 461.5 (SS)
     - 175.9, 200
     - ``u_event_link1.ev_data[2]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[6][2]$_DFFE_PP_/D``
     - 57.9 (FF)
     - 42.6, 10
     - ``u_event_link1.ev_data[36]$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entries[2][36]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank2``
     - 465.0 (SS)
     - 160.8, 200
     - ``u_event_link2.ev_data[12]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[5][12]$_DFFE_PP_/D``
     - 49.3 (FF)
     - 32.2, 10
     - ``u_event_link2.ev_data[30]$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entries[5][30]$_DFFE_PP_/D``
   * - ``ev_data``
     - ``u_bank3``
     - 465.4 (SS)
     - 167.4, 200
     - ``u_event_link3.ev_data[12]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[5][12]$_DFFE_PP_/D``
     - 60.2 (FF)
     - 38.9, 10
     - ``u_event_link3.ev_data[26]$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entries[1][26]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank0``
     - 254.4 (SS)
     - 189.8, 225
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 86.2 (FF)
     - 50.4, 20
     - ``u_event_link0.ev_valid$_DFF_P_/QN`` to ``u_bank0/u_event_buffer.entry_valid[0]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank1``
     - 283.0 (SS)
     - 160.9, 225
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 95.9 (FF)
     - 50.8, 20
     - ``u_event_link1.ev_valid$_DFF_P_/QN`` to ``u_bank1/u_event_buffer.entry_valid[0]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank2``
     - 247.9 (SS)
     - 200.5, 225
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 118.2 (FF)
     - 74.9, 20
     - ``u_event_link2.ev_valid$_DFF_P_/QN`` to ``u_bank2/u_event_buffer.entry_valid[0]$_DFFE_PP_/D``
   * - ``ev_valid``
     - ``u_bank3``
     - 258.6 (SS)
     - 195.9, 225
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.write_pointer[1]$_DFFE_PP_/D``
     - 121.0 (FF)
     - 79.7, 20
     - ``u_event_link3.ev_valid$_DFF_P_/QN`` to ``u_bank3/u_event_buffer.entry_valid[0]$_DFFE_PP_/D``
   * - ``pa_grant``
     - ``u_bank0``
     - 482.1 (SS)
     - 157.4, 190
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 88.9 (FF)
     - 52.8, 15
     - ``u_bank0/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank1``
     - 487.6 (SS)
     - 170.1, 190
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 77.4 (FF)
     - 44.6, 15
     - ``u_bank1/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank2``
     - 504.3 (SS)
     - 151.7, 190
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 79.4 (FF)
     - 47.3, 15
     - ``u_bank2/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_grant``
     - ``u_bank3``
     - 496.9 (SS)
     - 154.0, 190
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
     - 89.9 (FF)
     - 55.0, 15
     - ``u_bank3/u_pacing_pipeline.answer_grant$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank0``
     - 446.4 (SS)
     - 170.9, 200
     - ``u_bank0/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[15]$_DFF_P_/D``
     - 76.6 (FF)
     - 44.7, 5
     - ``u_bank0/u_pacing_pipeline.answer_rate[3]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[3]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank1``
     - 445.2 (SS)
     - 170.7, 200
     - ``u_bank1/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[15]$_DFF_P_/D``
     - 68.5 (FF)
     - 40.7, 5
     - ``u_bank1/u_pacing_pipeline.answer_rate[14]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank2``
     - 434.7 (SS)
     - 181.3, 200
     - ``u_bank2/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[15]$_DFF_P_/D``
     - 68.7 (FF)
     - 41.2, 5
     - ``u_bank2/u_pacing_pipeline.answer_rate[18]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[18]$_DFF_P_/D``
   * - ``pa_rate``
     - ``u_bank3``
     - 442.8 (SS)
     - 172.6, 200
     - ``u_bank3/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[15]$_DFF_P_/D``
     - 79.9 (FF)
     - 52.4, 5
     - ``u_bank3/u_pacing_pipeline.answer_rate[9]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[9]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank0``
     - 366.9 (SS)
     - 215.5, 225
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[8]$_DFF_P_/D``
     - 118.1 (FF)
     - 61.5, 15
     - ``u_bank0/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[7]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank1``
     - 386.6 (SS)
     - 204.0, 225
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[8]$_DFF_P_/D``
     - 105.6 (FF)
     - 50.1, 15
     - ``u_bank1/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[14]$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank2``
     - 382.9 (SS)
     - 206.3, 225
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_flow[8]$_DFF_P_/D``
     - 97.4 (FF)
     - 41.9, 15
     - ``u_bank2/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_grant$_DFF_P_/D``
   * - ``pa_valid``
     - ``u_bank3``
     - 392.1 (SS)
     - 197.8, 225
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[0]$_DFF_P_/D``
     - 119.0 (FF)
     - 63.9, 15
     - ``u_bank3/u_pacing_pipeline.stage_valid[6]$_DFF_P_/QN`` to ``u_pacing_port.pa_rate[18]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank0``
     - 518.6 (SS)
     - 213.7, 250
     - ``u_pacing_port.query_index[5]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[5]$_DFF_P_/D``
     - 50.2 (FF)
     - 59.4, 35
     - ``u_pacing_port.query_index[2]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_flow[2]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank1``
     - 553.2 (SS)
     - 186.0, 250
     - ``u_pacing_port.query_index[8]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[8]$_DFF_P_/D``
     - 59.6 (FF)
     - 61.1, 35
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank2``
     - 556.1 (SS)
     - 198.7, 250
     - ``u_pacing_port.query_index[1]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[1]$_DFF_P_/D``
     - 57.1 (FF)
     - 56.0, 35
     - ``u_pacing_port.query_index[7]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_flow[7]$_DFF_P_/D``
   * - ``pq_flow``
     - ``u_bank3``
     - 518.0 (SS)
     - 222.9, 250
     - ``u_pacing_port.query_index[0]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[0]$_DFF_P_/D``
     - 77.9 (FF)
     - 78.6, 35
     - ``u_pacing_port.query_index[5]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_flow[5]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank0``
     - 511.4 (SS)
     - 221.1, 250
     - ``u_pacing_port.query_length[7]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[7]$_DFF_P_/D``
     - 55.2 (FF)
     - 60.2, 35
     - ``u_pacing_port.query_length[5]$_DFF_P_/QN`` to ``u_bank0/u_pacing_pipeline.p1_length[5]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank1``
     - 536.9 (SS)
     - 197.6, 250
     - ``u_pacing_port.query_length[7]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[7]$_DFF_P_/D``
     - 57.0 (FF)
     - 56.1, 35
     - ``u_pacing_port.query_length[5]$_DFF_P_/QN`` to ``u_bank1/u_pacing_pipeline.p1_length[5]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank2``
     - 554.7 (SS)
     - 191.4, 250
     - ``u_pacing_port.query_length[9]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[9]$_DFF_P_/D``
     - 53.6 (FF)
     - 52.3, 35
     - ``u_pacing_port.query_length[0]$_DFF_P_/QN`` to ``u_bank2/u_pacing_pipeline.p1_length[0]$_DFF_P_/D``
   * - ``pq_len``
     - ``u_bank3``
     - 513.1 (SS)
     - 221.8, 250
     - ``u_pacing_port.query_length[6]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[6]$_DFF_P_/D``
     - 71.3 (FF)
     - 68.1, 35
     - ``u_pacing_port.query_length[9]$_DFF_P_/QN`` to ``u_bank3/u_pacing_pipeline.p1_length[9]$_DFF_P_/D``
   * - ``pq_valid``
     - ``u_bank0``
     - 536.1 (SS)
     - 166.5, 205
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 57.1 (FF)
     - 47.8, 25
     - ``u_pacing_port.query_valid[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank1``
     - 548.0 (SS)
     - 155.9, 205
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 65.4 (FF)
     - 49.9, 25
     - ``u_pacing_port.query_valid[1]$_SDFF_PP0_/QN`` to ``u_bank1/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank2``
     - 553.0 (SS)
     - 163.7, 205
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 59.8 (FF)
     - 49.1, 25
     - ``u_pacing_port.query_valid[2]$_SDFF_PP0_/QN`` to ``u_bank2/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``pq_valid``
     - ``u_bank3``
     - 528.8 (SS)
     - 171.0, 205
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
     - 75.4 (FF)
     - 56.9, 25
     - ``u_pacing_port.query_valid[3]$_SDFF_PP0_/QN`` to ``u_bank3/u_pacing_pipeline.p1_valid$_SDFF_PP0_/D``
   * - ``scan_en``
     - ``u_bank0``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank1``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank2``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_en``
     - ``u_bank3``
     - none
     - none
     - no timed path
     - none
     - none
     - no timed path
   * - ``scan_in``
     - ``u_bank0``
     - 360.5 (SS)
     - 208.4, 245
     - ``scan_in[3]`` to ``u_bank0/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 20.5 (FF)
     - -12.7, -20
     - ``scan_in[1]`` to ``u_bank0/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 348.9 (SS)
     - 222.3, 245
     - ``scan_in[7]`` to ``u_bank1/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 41.4 (FF)
     - 3.9, -20
     - ``scan_in[5]`` to ``u_bank1/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 356.4 (SS)
     - 213.3, 245
     - ``scan_in[11]`` to ``u_bank2/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 34.4 (FF)
     - -2.9, -20
     - ``scan_in[9]`` to ``u_bank2/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 357.6 (SS)
     - 212.0, 245
     - ``scan_in[15]`` to ``u_bank3/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 33.2 (FF)
     - -6.0, -20
     - ``scan_in[13]`` to ``u_bank3/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 255.2 (SS)
     - 214.3, 235
     - ``u_bank0/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[3]``
     - 73.1 (FF)
     - 22.3, -10
     - ``u_bank0/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[1]``
   * - ``scan_out``
     - ``u_bank1``
     - 255.3 (SS)
     - 215.0, 235
     - ``u_bank1/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[7]``
     - 58.4 (FF)
     - 5.8, -10
     - ``u_bank1/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[5]``
   * - ``scan_out``
     - ``u_bank2``
     - 256.7 (SS)
     - 213.4, 235
     - ``u_bank2/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[11]``
     - 67.8 (FF)
     - 15.7, -10
     - ``u_bank2/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[9]``
   * - ``scan_out``
     - ``u_bank3``
     - 260.1 (SS)
     - 210.3, 235
     - ``u_bank3/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[15]``
     - 70.3 (FF)
     - 18.3, -10
     - ``u_bank3/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[13]``
   * - ``scrub_hold``
     - ``u_bank0``
     - 456.0 (SS)
     - 181.6, 225
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 107.7 (FF)
     - 69.3, 20
     - ``u_bank0/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank1``
     - 449.1 (SS)
     - 187.0, 225
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 96.2 (FF)
     - 55.4, 20
     - ``u_bank1/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank2``
     - 454.1 (SS)
     - 184.1, 225
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 104.0 (FF)
     - 64.6, 20
     - ``u_bank2/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
   * - ``scrub_hold``
     - ``u_bank3``
     - 464.5 (SS)
     - 171.5, 225
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``
     - 112.6 (FF)
     - 72.4, 20
     - ``u_bank3/u_pacing_pipeline.u_scrubber.hold$_DFFE_PP_/QN`` to ``u_pacing_port.pq_ready$_DFF_P_/D``

.. list-table:: Shift mode, ports whose delays differ from the functional mode, derivative's signed-off levels on the single rebudget, make flat-timing CHECK_STAGE=final GRADE=_f2048 at commit 2ffcb5a (generated by scripts/budget_record.py)
   :header-rows: 1

   * - port
     - instance
     - setup (ps)
     - max delay, budget (ps)
     - setup path
     - hold (ps)
     - min delay, budget (ps)
     - hold path
   * - ``scan_in``
     - ``u_bank0``
     - 7688.5 (SS)
     - 2040.4, 2170
     - ``scan_in[3]`` to ``u_bank0/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 20.5 (FF)
     - -12.7, -20
     - ``scan_in[1]`` to ``u_bank0/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank1``
     - 7676.9 (SS)
     - 2054.3, 2170
     - ``scan_in[7]`` to ``u_bank1/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 41.4 (FF)
     - 3.9, -20
     - ``scan_in[5]`` to ``u_bank1/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank2``
     - 7684.4 (SS)
     - 2045.3, 2170
     - ``scan_in[11]`` to ``u_bank2/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 34.4 (FF)
     - -2.9, -20
     - ``scan_in[9]`` to ``u_bank2/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_in``
     - ``u_bank3``
     - 7685.6 (SS)
     - 2044.0, 2170
     - ``scan_in[15]`` to ``u_bank3/u_pacing_pipeline.p4_high_product[12]$_DFF_P_/SI``
     - 33.2 (FF)
     - -6.0, -20
     - ``scan_in[13]`` to ``u_bank3/u_event_buffer.entries[2][52]$_DFFE_PP_/SI``
   * - ``scan_out``
     - ``u_bank0``
     - 7583.2 (SS)
     - 2046.3, 2160
     - ``u_bank0/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[3]``
     - 73.1 (FF)
     - 22.3, -10
     - ``u_bank0/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[1]``
   * - ``scan_out``
     - ``u_bank1``
     - 7583.3 (SS)
     - 2047.0, 2160
     - ``u_bank1/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[7]``
     - 58.4 (FF)
     - 5.8, -10
     - ``u_bank1/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[5]``
   * - ``scan_out``
     - ``u_bank2``
     - 7584.7 (SS)
     - 2045.4, 2160
     - ``u_bank2/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[11]``
     - 67.8 (FF)
     - 15.7, -10
     - ``u_bank2/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[9]``
   * - ``scan_out``
     - ``u_bank3``
     - 7588.1 (SS)
     - 2042.3, 2160
     - ``u_bank3/u_pacing_pipeline.answer_rate[15]$_DFF_P_/QN`` to ``scan_out[15]``
     - 70.3 (FF)
     - 18.3, -10
     - ``u_bank3/u_event_pipeline.pending[13][42]$_DFF_P_/QN`` to ``scan_out[13]``

.. end of generated table

Bank ports with ECO 3
---------------------

ECO 3 (releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2) changes no budget set. Flat
timing of each ECO 3 top with its product's bank puts every delay inside its
budget at every instance (run eco3-2). Against the same flat run on the top
before the change, every bank port's setup, hold and delays stay within
0.1 ps, except those of ``scan_in`` and ``scan_out``. Their paths reach the
top's scan ports, whose outside delays count from a clock reference register
that the constraints' helper picks on the layout, and it picks another on
the ECO 3 tops. Their figures move by up to 16.2, 7.2, 0.4 and 8.9 ps in
releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2.

.. list-table::
   :header-rows: 1

   * - release
     - least setup slack at a bank port
     - least hold slack at a bank port
   * - 1.1.1
     - 141.8 ps (``bank_ready`` at ``u_bank2``)
     - 19.0 ps (``scan_in`` at ``u_bank3``)
   * - 1.2.2
     - 174.6 ps (``bank_ready`` at ``u_bank2``)
     - 44.1 ps (``cfg_burst_cap`` at ``u_bank0``)
   * - 1.3.1
     - 110.6 ps (``bank_ready`` at ``u_bank0``)
     - 20.5 ps (``scan_in`` at ``u_bank0``)
   * - 1.4.2
     - 185.4 ps (``bank_ready`` at ``u_bank3``)
     - 23.6 ps (``scan_in`` at ``u_bank3``)
