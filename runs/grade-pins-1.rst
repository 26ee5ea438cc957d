Grade on release 1.1's pins
===========================

The 1,250 MHz grade built again with every signal pin of both levels from
release 1.1's final layouts (``make grade``, ``GRADE=_1250
BUILD=build/grade1250``, 4 threads). Both floorplans read
``flow/pins/LEVEL.txt`` (``flow/fixed_pins.tcl``) in place of the pin placer.
Everything else is release 1.2's plan: the same RTL, the grade's constraints
at 0.800 ns, its port budgets, outlines and macro places, the drop shares
and the SLVT cap. The layouts are those of commit 4143904, built again from
nothing in a second folder with the same final DEFs.

Placement
---------

Before routing, each interface of both levels was timed on the placed
database at SS with ideal clocks (``make port-timing``), beside release 1.2's
placed databases. Hold is before hold repair.

.. list-table:: Bank, worst setup and hold (ps)
   :header-rows: 1

   * - interface
     - release 1.2
     - release 1.2.1
   * - event inputs
     - 326.9, 18.0
     - 315.5, 18.3
   * - ``ev_credit``
     - 471.2, 70.5
     - 471.4, 70.3
   * - ``bank_ready``
     - 126.4, 224.4
     - 38.7, 293.6
   * - configuration inputs
     - 150.4, 51.8
     - 152.3, 50.9
   * - query inputs
     - 380.4, -14.4
     - 381.1, -14.6
   * - answer outputs
     - 247.8, 49.0
     - 283.7, 49.7
   * - scan inputs, scan outputs (setup)
     - 397.0, 274.3
     - 394.6, 270.4

.. list-table:: Top, worst setup and hold (ps)
   :header-rows: 1

   * - interface
     - release 1.2
     - release 1.2.1, first
     - release 1.2.1, event band
   * - feedback inputs
     - 69.8, 15.9
     - 102.2, 16.2
     - 103.1, 16.2
   * - ``fb_ready``
     - 137.9, 227.7
     - 185.2, 183.9
     - 159.5, 205.1
   * - query inputs
     - 98.4, 15.8
     - 102.0, 16.1
     - 104.3, 17.5
   * - pacing outputs
     - 25.1, 104.3
     - 48.7, 100.3
     - 67.0, 102.2
   * - ring inputs
     - 2081.1, 61.1
     - 2130.5, 57.2
     - 1914.0, 57.8
   * - ring outputs
     - 2739.2, 127.7
     - 2747.8, 134.4
     - 2742.1, 129.9
   * - scan inputs, scan outputs (setup)
     - 310.7, 152.5
     - 311.2, 153.1
     - 311.5, 148.4

Against release 1.2, the bank's event inputs lost 11.4 ps and its
``bank_ready`` 87.7 ps, which keeps 38.7 ps against an output budget of 355 ps
and ends at 174.8 ps flat. With the event band, the top's ring inputs lost
167 ps of their 2 ns. Every other interface lost under 5 ps or gained. The worst placed setup of the whole bank was 28.7 ps
(13.0 ps in release 1.2), and of the top 33.5 ps (33.2 ps). The bank's
pins are those of release 1.1's bank, and the top's abstract of the bank
carries them, so the top's synthesis changed with the bank's views (12,764
cells against 13,837).

Builds
------

The bank passed sign-off on its first build. Its flow gave +18.5 ps of setup
at SS and +7.0 ps of hold at FF.

The first top met timing on its bank's views (+8.1 ps by the flow, and
sign-off's ``slack`` and ``frozen`` checks passed before that run was stopped
for the rebuild), but flat timing found one bank port outside the grade's
set:

.. code-block:: text

    func SS: setup 5.8 ps, hold 27.3 ps, clocks propagated
    func FF: setup 126.7 ps, hold 6.7 ps, clocks propagated
    func: ev_valid at u_bank3: max delay 193.8 ps lies outside its budget of 180 ps
    flat timing: 2 negative slacks or delays outside a budget

The routed repair had already failed on the same arc with the budgets
applied (-17.2 ps before, -17.0 ps after). The path ran from
``u_event_link3.ev_valid`` through an inverter and four buffers:

.. code-block:: text

    u_event_link3.ev_valid$_DFF_P_/CLK (SDFHx1)   298.5
    u_event_link3.ev_valid$_DFF_P_/QN             365.3
    _13598_ (INVx1), rebuffer7851 .. rebuffer6740 468.9
    u_bank3/ev_valid                              472.1
                                                  -17.0   slack (VIOLATED)

The register stood at x = 131.2 um, by the west column, and the bank's pin
at x = 314.5 um, 183 um away (162 um in release 1.2, where the same port took
158.5 ps). The link's second stage is meant to sit beside its bank, and the
placer leaves it anywhere on the line between its two nets. ``ev_credit``
into ``u_event_link3.credit_return`` was 10.8 ps inside its 130 ps budget
for the same reason.

The fix keeps the pins and the budgets. Where the settings give a band
height (``EVENT_BAND``, 3.24 um in ``flow/settings_1250.mk``), the top's
placement puts each link's ``ev_*`` and ``credit_return`` registers, 66 a
bank, in a region of that height under their bank. The long wire then lies
between the link's two stages, inside the top, with a whole period. The
release's products give no band height and rebuild to the final DEFs of run
release-6 (``rce_top``, ``rce_top_spare`` and ``rce_top_f2048`` built again
with the changed script, all three equal).

.. list-table:: Top
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1, first
     - release 1.2.1, event band
   * - ``u_event_link3.ev_valid`` to its pin
     - 162 um
     - 183 um
     - 21 um
   * - flow setup at SS, routed with budgets, final
     - -0.7, +11.8 ps
     - -17.2, +8.1 ps
     - +23.0, +6.4 ps
   * - query inputs alone, setup at SS and hold at FF
     - +11.6, +17.0 ps
     - +8.1, +7.4 ps
     - +3.6, +9.8 ps
   * - flat setup at SS, hold at FF
     - +3.4, +6.9 ps
     - +5.8, +6.7 ps
     - +9.8, +5.5 ps
   * - ``ev_valid`` and ``ev_credit`` at ``u_bank3``, flat
     - 158.5 ps of 180, 117.3 ps of 130
     - 193.8 ps of 180, 119.2 ps of 130
     - 127.6 ps of 180, 86.6 ps of 130
   * - delays outside their budget
     - 0 of 68
     - 1 of 68
     - 0 of 68

The query inputs are the top's thinnest paths, as in release 1.2. The routed
repair mended 71 pins over their slew and capacitance limits and added 32
hold cells, and one of them, a ``BUFx2`` of 31.8 ps at SS in front of
``u_pacing_port.query_valid[2]``, set the top's final setup. The window
between setup at SS and hold at FF on these inputs is 13.4 ps, against
28.6 ps in release 1.2. Flat, the banks' registers come 6.0 to 12.4 ps before
the top's at SS, so the mean that the input delays count from moves earlier,
and the inputs keep 9.8 ps. No lever on the query registers was used.

Flat timing and budgets
-----------------------

.. code-block:: text

    func SS: setup 9.8 ps, hold 27.3 ps, clocks propagated, bank means u_bank0 258.5 u_bank1 258.3 u_bank2 263.7 u_bank3 264.6
    func FF: setup 130.4 ps, hold 5.5 ps, clocks propagated, bank means u_bank0 158.0 u_bank1 157.8 u_bank2 162.6 u_bank3 163.5
    func: least setup slack at a bank port 174.8 ps, bank_ready at u_bank2, SS
    func: least hold slack at a bank port 44.1 ps, cfg_burst_cap at u_bank0, FF
    shift: least setup slack at a bank port 7625.7 ps, scan_out at u_bank0, SS
    shift: least hold slack at a bank port 44.1 ps, cfg_burst_cap at u_bank0, FF
    flat timing: 0 negative slacks or delays outside a budget

Every bank port of every instance lies within the grade's set, which was not
changed. The budget record (Port budgets, Budget record of the 1,250 MHz
grade) gives each port and instance beside release 1.2.

Sign-off
--------

Both runs were made with ``--record``. The top's first run with
``--record`` was stopped after its ``ir`` check found no bank report, because
the bank's run had emptied its folder at the same time, and was run again
alone.

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS rce_bank_1250: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... cell_area_um2=2249.5 power_mw=40.364 period_ns=0.8 setup_slack_ns=0.024588 hold_slack_ns=0.006473
    PASS  frozen       4 of 4 items passed
    slack setup/func/SS | 0.005715 ns (at least 0), pq_flow[0] to u_pacing_port.query_valid[2]$_SDFF_PP0_/D
    slack hold/func/FF | 0.007683 ns (at least 0), u_pacing_port.flow_delay[5][7]$_DFF_P_/QN to u_pacing_port.flow_delay[3][4]$_DFF_P_/SI
    SIGNOFF PASS rce_top_1250: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=12764 cell_area_um2=2562.4 power_mw=190.24 period_ns=0.8 setup_slack_ns=0.005715 hold_slack_ns=0.007683

``make pins-compare`` now fails where sign-off's ``frozen`` check fails. On
the layouts of release 1.2.1 it passes for every product:

.. code-block:: text

    grade-bank: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    grade-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only

With the grade's layouts of release 1.2 in their place
(``PINS_GRADE=build/compare/release-1.2-grade``) it stops at the bank:

.. code-block:: text

    grade-bank: frozen fail; ports pass (0 changes), pins fail (147 changes), pin_order fail (128 changes), outline pass (0 changes); largest move 9.600 um (ev_data[58]), 0 on another layer, 0 in one layout only
    grade-bank: pins moved

The bank's views are committed again in ``views/rce_bank_1250`` and held by
``[[rebuilt]]``. The pictures ``doc/images/rce_bank_1250_final.png`` and
``rce_top_1250_final.png`` are drawn from these layouts.

Own checks
----------

Every own check of release 1.2 passed on these layouts: the bank's final
netlist equivalent to release 1.1's RTL, its floorplan and scan targets, scan
shift through every chain of both levels, reset from X, flat timing and its
failing case, the outline, layer, SLVT and clock targets, the top's
interfaces, and power and drop by rail.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - bank setup at SS, hold at FF (sign-off)
     - +28.0, +6.4 ps
     - +24.6, +6.5 ps
   * - top setup at SS, hold at FF (sign-off)
     - +12.5, +7.7 ps
     - +5.7, +7.7 ps
   * - bank cells, synthesized and placed
     - 13,111 and 15,026
     - 13,111 and 14,947
   * - top's own cells, synthesized and placed
     - 13,837 and 18,382
     - 12,764 and 17,715
   * - SLVT share, bank and top
     - 8.6% and 9.1%
     - 8.0% and 9.8%
   * - bank clock means against the top's
     - +3.5 to +10.6 ps at SS, +7.3 to +11.7 ps at FF
     - -12.4 to -6.0 ps at SS, -7.5 to -1.9 ps at FF
   * - port registers from their level's mean
     - bank 3.4 ps, top 11.1 ps
     - bank 3.7 ps, top 9.4 ps
   * - clock pin slew at TT
     - bank 29.8 ps, top 43.1 ps
     - bank 34.0 ps, top 49.2 ps
   * - static drop, bank and top
     - 0.43% and 2.32%
     - 0.43% and 2.30% (2.73% added)
   * - power at the workload, bank and engine
     - 40.5 and 191.0 mW
     - 40.4 and 190.2 mW
   * - mutants caught
     - bank 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20
     - the same, with the same survivors (bank 1, 9, 13 and 99, top 7, 91,
       92 and 102)

The bank clock means lie within the 15 ps limit. They now come before the
top's mean where release 1.2 had them after it: the bank delay buffers in
front of each clock pin are chosen on placed wires, and the top's mean grew
on extracted wires.

Power by instance group against release 1.2's sign-off (``make
grade-power-record GRADE_POWER_BESIDE=...``), in mW:

.. code-block:: text

    group                            release-1.2           grade
    clock tree and gates                   2.710           2.609
    memories                               8.734           8.748
    other                                  4.501           4.190
    u_ingress                              4.330           4.347
    total (mW)                            21.863          21.483

The top's own cells take 0.38 mW less, most of it in the clock tree and the
unnamed cells. The bank's groups total 29.96 mW against 30.06 mW.
