Release 1.2
===========

A clean clone of commit c4a7f10, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release``. It rebuilt both levels of release 1.0 from
their sources, applied ECO 1, held the final layouts of both to those of run
release-2, built the 1,250 MHz grade from the RTL of release 1.1, signed off
all six configurations with the release bars, ran the own checks on the
layouts of release 1.1 and of the grade, and wrote the hand-off views of both
grades. It took 51 minutes on 15 cores. Every report gives ``"release":
true``, and signoff/pending is empty.

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    build/rce_bank/final.def: OK
    build/rce_top/final.def: OK
    build/eco1/rce_bank/final.def: OK
    build/eco1/rce_top/final.def: OK
    -- release layouts equal to those of run release-2: passed in 0 s
    SIGNOFF PASS rce_bank_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    -- grade rce_bank netlist equivalent to the RTL: passed in 9 s
    func SS: setup 3.4 ps, hold 28.3 ps, clocks propagated
    func FF: setup 125.5 ps, hold 6.9 ps, clocks propagated
    flat timing: 0 negative slacks or delays outside a budget
    SS query_inputs 11.6 66.8
    FF query_inputs 135.4 17.0
    pass: VDD drops 0.43% rce_bank + 2.32% rce_top = 2.75% (at most 3%)
    build/handoff/release-1.1/manifest.txt: 32 files, commit c4a7f10c04a9, tree clean
    build/handoff/grade-1250/manifest.txt: 32 files, commit c4a7f10c04a9, tree clean
    40 passed, 0 failed

The grade's main sign-off lines:

.. code-block:: text

    rce_bank_1250
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 41 s
    PASS  drc          3 of 3 items passed, 196 s
    PASS  record       15 of 15 items passed, 0 s
    rce_top_1250
    PASS  slack        36 of 36 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 183 s
    PASS  drc          3 of 3 items passed, 647 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS, hold at FF
     - power at the workload
     - static drop, worst rail
   * - ``rce_bank``
     - 25.3 ps, 6.7 ps
     - 41.8 mW
     - 0.42%
   * - ``rce_top``
     - 16.9 ps, 6.9 ps
     - 194.7 mW
     - 2.37%
   * - ``rce_bank_eco``
     - 24.2 ps, 6.7 ps
     - 38.6 mW
     - 0.42%
   * - ``rce_top_eco``
     - 16.9 ps, 6.9 ps
     - 181.6 mW
     - 2.21%
   * - ``rce_bank_1250``
     - 28.0 ps, 6.4 ps
     - 40.5 mW
     - 0.43%
   * - ``rce_top_1250``
     - 12.5 ps, 7.7 ps
     - 191.0 mW
     - 2.32%

The grade's final DEFs in this run equal those of the grade's own runs
(grade-bank-2 and grade-top-5), and ``runs/release-3.layouts.sha256`` holds
the hashes of all six final layouts of this run. Later commits add records
and documents only.

The layout check fails on a changed layout. With a copy of the release top's
final DEF that differs by one space at the end of its fifth line, and the
other three from this run, it gave:

.. code-block:: text

    build/rce_top/final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

The DRC deck again took a draw of windows: 36 of the bank's 72 and 96 of the
top's 476 at each level. Two more draws on the grade's layouts, ``signoff run
signoff/rce_bank_1250.toml --only drc --seed 2`` and ``--seed 3`` and the
same at the top, passed at both levels (run grade-drc-seeds-1). The windows
that no draw took were not run.
