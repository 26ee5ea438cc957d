Grade bank sign-off
===================

The grade's bank was laid out from the RTL of release 1.1 at 0.800 ns in the
release's outline (57.888 x 113.940 um), with the release's stage scripts and
the grade's constraints, and signed off by ``signoff/rce_bank_1250.toml``.
The whole flow, synthesis to GDS, takes under a minute on eight threads.

The first build, with the release's synthesis settings and the first scan
port budgets, met everything but the record of its figures, which had no row
yet:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 71 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rce_bank_1250: run once with --record, and commit it
    figures: synth_cells=12221 power_mw=40.199 period_ns=0.8 setup_slack_ns=0.024833 hold_slack_ns=0.007147

The bank was then rebuilt with the grade's final settings: the longer synthesis
search with the full adder barred, and the scan port budgets against the
top's scan ports. A first sign-off of this bank was stopped after its
``[[rebuilt]]`` check failed on committed views of the first build (0 of 4
items), and the views were copied again. The next signed off with
``--record``:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 81 s
    PASS  clocks       10 of 10 items passed, 198 s
    PASS  ir           2 of 2 items passed, 246 s
    PASS  drc          3 of 3 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 341 s
    figures: synth_cells=13111 power_mw=40.464 period_ns=0.8 setup_slack_ns=0.028023 hold_slack_ns=0.006399
    SIGNOFF PASS rce_bank_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ECO bank)
     - first build
     - signed off
   * - setup slack at SS, hold at FF
     - 24.2 ps, 6.7 ps
     - 24.8 ps, 7.1 ps
     - 28.0 ps, 6.4 ps
   * - synthesized and placed cells
     - 12,136, 13,530
     - 12,221
     - 13,111, 15,026
   * - power at the workload
     - 38.6 mW
     - 40.2 mW
     - 40.5 mW
   * - static drop, worst rail
     - 0.42%
     -
     - 0.43%
   * - port registers from the mean
     - 3.4 ps (of 42)
     -
     - 3.4 ps (of 40)
   * - SLVT share
     - 10.6%
     -
     - 8.6%
   * - cells and macros over the core, routed
     - 59.6%
     -
     - 62.3%
   * - mutants caught
     - 27 of 30, 19 of 20
     -
     - 27 of 30, 19 of 20

The power is measured with the bank bench run at 0.800 ns, the period of the
grade's design file, and with the register files' figures of the
specification, so it is an estimate. Of the 40.5 mW, 29.1 mW is in the
register files. The bank's three survivors are the scrubber's, as in
release 1.1 (run record Mutants of the ECO 1 bank), and the reduced-width
scrubber test catches them. The DRC deck ran on 36 of the die's 72 windows.

The equivalence checker proved the placed and the final netlist of the
signed-off bank equal to the RTL of release 1.1, with ``scan_en`` held at 0
and the scan outputs taken off (``make equivalence`` and ``make
equivalence-final`` with ``GRADE=_1250 BUILD=build/grade1250``). The routed
bank is drawn in ``doc/images/rce_bank_1250_final.png``.
