Grade top sign-off
==================

The grade's top was built at 0.800 ns six times. Each run took the whole
flow, synthesis to GDS, in under four minutes on eight threads. The first
three were built on the views of the first bank (run record Grade bank
sign-off), the others on those of the signed-off bank. The fifth was built
in a trial folder and again in ``build/grade1250``, and again at four threads
in another folder, with the same final DEF each time. The table gives the
flow's own timing of each run, and sign-off's figures follow below.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS, tree and global route (budgets)
     - setup at SS, final (bank view)
     - query inputs, setup SS and hold FF
   * - grade-top-1
     - first build, release settings
     - -78.8 ps, -72.8 ps
     - -31.0 ps
     - not read
   * - grade-top-2
     - scan port budgets against the top's ports, the longer synthesis search
     - -52.5 ps, -45.7 ps
     - -27.4 ps
     - +13.4 ps, +24.5 ps
   * - grade-top-3
     - full adder barred
     - -18.9 ps, +1.1 ps
     - +20.8 ps
     - +23.3 ps, -2.2 ps
   * - grade-top-4a
     - hold repair keeps 10 ps of setup, new bank views
     - -33.4 ps, -12.4 ps
     - -12.1 ps
     - +11.6 ps, +7.6 ps
   * - grade-top-4
     - routed repair stage
     - -33.4 ps, -12.4 ps
     - +6.7 ps
     - +6.6 ps, +8.6 ps
   * - grade-top-5
     - tree held to 10 ps of skew
     - -33.3 ps, -0.7 ps
     - +11.8 ps
     - +11.6 ps, +17.0 ps

The first build missed at the tree by 78.8 ps on paths from the banks'
``scan_out`` pins to the top's ``scan_out`` ports. The bank chains run straight
to the top's scan ports, and the first budget of 130 ps took a top register
at the far end. With the top's port delay of 160 ps, the path had no time
left at all. The scan port budgets were derived again by the same method with
the port at the far end (250 ps and -55 ps, Port budgets, Bank ports of the
1,250 MHz grade), before any flat run, so this is no rebudget.

The top's own worst path was a hop lane product:

.. code-block:: text

    u_ingress.t3_recip[0]$_DFF_P_/CLK   274.3   launch branch
    _19785_/CON (FAx1_ASAP7_75t_L)       24.9   slew 47.1
    _19789_ .. _19896_ (MAJx2)          14 x 24 to 33 ps, carry ripple
    u_ingress.lanes[2].u_hop_lane.partial[62]$_DFF_P_/D   1046.6
    capture branch                      235.2 after the period
                                        -31.0   slack (VIOLATED)

The longer synthesis search took 3.6 ps off it. Barring the full adder, whose
carry output drove at 75 to 82 ps of slew in the ripple, took the final
setup to +20.8 ps.

That run then missed hold at FF on the query inputs by 2.2 ps with 23.3 ps
of setup at SS, because hold repair kept 20 ps of setup and could add no
delay. With 10 ps kept, the next build, on the signed-off bank's views, met
both, but its routed top missed setup by 12.1 ps at SS (run grade-top-4a),
and the same misses showed on its extracted wires with the budget arcs, so
a stage was added that
repairs the routed database on extracted wires in rounds, each routed and
extracted again, before fill (``flow/top/eco.tcl``). On grade-top-4 it took
that setup from -12.4 ps (TNS -83.3 ps) to -12.2 ps (TNS -28.0 ps), and on
grade-top-5 from -0.7 ps to +2.7 ps. The setup left on grade-top-4 was the
event bus into ``u_bank3`` against its budget arc, which flat timing then
found within the budget (run record Grade flat timing).

Flat timing of grade-top-4 with the banks then gave -1.1 ps of setup at SS on
``pq_flow[1]`` to ``u_pacing_port.query_valid[0]``. Flat, the mean clock
arrival counts the banks' registers too, 5 to 11 ps after the top's, so every
input delay starts later. On grade-top-4 the query registers sat 13 ps
before the mean at SS and 16 ps after it at FF, behind a long wire in their
branch of the tree,
which narrowed the window between setup at SS and hold at FF to 15 ps. With
the tree held to 10 ps of skew they sit at the mean at SS and 9 to 11 ps
after it at FF, and the window grew to 28.6 ps (grade-top-5). The banks'
mean clock arrivals lie 3.5 to 10.6 ps after the top's at SS and 7.3 to
11.7 ps after it at FF (``make own-checks``, limit 15 ps).

Clocking the query registers early was not needed and was not applied. The
top carries 1,032 hold cells (release 1.1: 1,097). The routed top is drawn
in ``doc/images/rce_top_1250_final.png`` (``make image LEVEL=rce_top
GRADE=_1250 BUILD=build/grade1250 IMAGE_STAGE=final``).

Sign-off
--------

``signoff run signoff/rce_top_1250.toml --record`` on grade-top-5, with the
grade's bank views and the bank's run of grade-bank-2:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 72 s
    PASS  clocks       16 of 16 items passed, 221 s
    PASS  power        4 of 4 items passed, 227 s
            191 mW on the run test=workload, mode func, corner TT
            the workload test=workload runs core_clk at 0.8 ns, and the mode func signs it off at 0.8 ns
    PASS  ir           2 of 2 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  drc          3 of 3 items passed, 831 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_pacing_latency_cycles=7 synth_cells=13837 power_mw=191.02 period_ns=0.8 setup_slack_ns=0.012502 hold_slack_ns=0.007713
    SIGNOFF PASS rce_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top on the ECO bank)
     - 1,250 MHz grade
   * - setup at SS, hold at FF
     - 16.9 ps, 6.9 ps
     - 12.5 ps, 7.7 ps
   * - query inputs, setup at SS and hold at FF
     - not read
     - 11.6 ps, 17.0 ps
   * - port registers from the top's mean, worst corner
     - 14.2 ps (of 42)
     - 11.1 ps (of 40)
   * - static drop, worst rail, top share
     - 2.21%
     - 2.32% (2.75% with the bank's 0.43%)
   * - power at the workload: each bank, top's own, engine
     - 38.6, 27.4, 181.6 mW
     - 40.5, 29.2, 191.0 mW
   * - synthesized and placed cells of the top
     - 11,705, 16,910
     - 13,837, 18,382
   * - mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - SLVT share of the top's cells
     - 7.2%
     - 9.1%
   * - cells and macros over the core
     - 65.2%
     - 65.5%
   * - banks' mean clock arrival against the top's, SS and FF
     - -10.4 to -8.1 ps, -13.3 to -6.7 ps
     - +3.5 to +10.6 ps, +7.3 to +11.7 ps

The engine's power is that of the top's workload at 0.800 ns with each bank
at its own run's power, and the memories' figures of the specification, so
it is an estimate. The top's own share is the engine less four banks. The
survivors are those of the ECO top's draw: a clock gate's test enable stuck
at 1, two of the scrubber's owed flags, which the reduced-width scrubber test
catches, and the event buffer's ``issue`` stuck at 1 in ``u_bank2``, which
was not run by hand. The DRC deck ran on 96 of the die's 476 windows.
