First full sign-off of the top
==============================

The routed top of the record First top clock tree and routing was given to
the whole sign-off run, with the abstract and timing views of the routed bank
that the layout was built on (``-D bank_views=...``) and the bank's GDS merged
as its four instances. Three runs were made. Each took about 22 minutes on six
jobs, most of it in the design rule deck.

Power mesh
----------

The first partial runs on the routed top failed the static drop with the mesh
of the placed top, M8 and M9 straps of 1.6 um at a 21.6 um pitch, with M8 over
the west column and the two edge strips only::

    fail drop/VDD: 8.0024 % (at most 2.5), 56 mV at u_class_table.u_array (8.36, 117.984)
    fail drop/VSS: 4.4874 % (at most 2.5), 31.4 mV at u_bank_queue0.u_queue.g_macro.u_array (61.052, 16.08)

The mesh is fed at four bumps of each rail, 90 um and more apart, and M8 and M9
have 0.4 ohm a square in sign-off. With the banks' own power (42.1 mW each at
the bank's sign-off) the same mesh drops 15% on VDD and 17% on VSS by an own
estimate in the router's drop analysis, which read 9.1% where sign-off read
8.0%. M8 and M9 now run at their widest strap (2.0 um) at a 6.0 um pitch,
and M7 straps of 0.544 um at a 5.4 um pitch join M6 to M8 over the whole die,
banks included, in place of stacks from M6 to M9. The drop fell to 2.08% of
the supply on the worst rail. This figure has the banks' power only as their
Liberty views state it, because the bank's run that the top reads is OPEN.
The own estimate with 42.1 mW a bank added is 2.6% on VDD and 2.8% on VSS,
against the top's share of 2.5%, so the drop may fail once the bank's run
passes.

Runs
----

The first whole run failed four checks::

    fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": fb_data[10], fb_data[11], fb_data[23], ...
    fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[16], ...
    fail gds/cells: 4 cells differ between the GDS and the database: u_bank2 (rce_bank) is not at its place in the GDS, ...
    error run: runs/signoff.csv has no row for rce_top: run once with --record, and commit it

The 22 inputs are the event's flow bits above ``FLOW_BITS``, its reserved bit
and the timestamp bits outside the coarse time, which the specification
ignores, and they are now listed with that reason. The scan outputs of chains
16 to 19 kept the buffers that synthesis put behind their ties, because the
stitch removed only a tie that drove the port itself. It now removes the whole
chain of drivers back from the port. The mirrored banks and the 52 front-end
rules that failed where they overlapped their neighbours are explained in the
routing record.

The second run failed the well check of the layout and one rule::

    fail wells: 820 n-wells reach no tap (fill every row): 167.184,71.01 um, 235.848,71.01 um, ...
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (27.26, 61.16) in rce_top

The 820 wells are the banks' own, 205 in each. The check counts only the taps
whose master the top places too, and the top had its taps in RVT while the
bank's are LVT. The top now places the bank's tap master. The marker lies in
``_15172_`` (OR2x2_ASAP7_75t_SL, mirrored) beside ``_15165_`` (INVx1 in SLVT,
mirrored), in the west column, and was not diagnosed. The cell layouts in the
merged GDS equal the kit's.

The third run, with the bank's taps, passed the well check and every other
check but two. The same marker stands, and ``record`` needs a run with
``--record``. Both are listed as pending::

    FAIL  drc          3 of 4 items passed, 1174 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (27.26, 61.16) in rce_top
    SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: drc, record; open: levels

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed
     - setup slack at SS (ps)
     - hold slack at FF (ps)
     - static drop
   * - 1
     - FAIL
     - structure, drc, lvs, record
     - 28.4
     - 7.4
     - passed
   * - 2
     - FAIL
     - drc, lvs, record
     - 18.8
     - 7.5
     - 2.08%
   * - 3
     - FAIL
     - drc, record
     - 18.8
     - 7.5
     - 2.08%

In every run the check ``levels`` stayed open, because the bank's run under
``build/signoff/rce_bank`` says OPEN for the GDS that the top merges.

Not checked
-----------

The design rule deck runs on 96 of the die's 476 windows, so a rule broken
elsewhere is not seen. The drop with the banks' own power was only estimated.
Flat timing across both levels was not run on the routed top.
