Release 1.3
===========

A clean clone of commit 4623768, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release``. It rebuilt both levels of release 1.0 from
their sources, applied ECO 1, built the 1,250 MHz grade, held the final
layouts of all six to those of run release-3, built the 2,048-flow derivative
from release 1.1's sources and its own patches, signed off all eight
configurations with the release bars, ran the own checks on the layouts of
release 1.1, of the grade and of the derivative, and wrote the hand-off views
of the three products. It took 63 minutes on 15 cores. Every report gives
``"release": true``, and signoff/pending is empty.

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    build/rce_bank/final.def: OK
    build/rce_top/final.def: OK
    build/eco1/rce_bank/final.def: OK
    build/eco1/rce_top/final.def: OK
    build/grade1250/rce_bank/final.def: OK
    build/grade1250/rce_top/final.def: OK
    -- layouts of releases 1.0 to 1.2 equal to those of run release-3: passed in 1 s
    SIGNOFF PASS rce_bank_f2048: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_f2048: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func SS: setup 5.9 ps, hold 28.2 ps, clocks propagated
    func FF: setup 136.2 ps, hold 8.1 ps, clocks propagated
    flat timing: 0 negative slacks or delays outside a budget
    SS query_inputs 14.1 53.6
    FF query_inputs 131.9 21.1
    pass: VDD drops 0.29% rce_bank + 1.95% rce_top = 2.25% (at most 3%)
    pass: VSS drops 0.27% rce_bank + 2.00% rce_top = 2.27% (at most 3%)
    build/handoff/release-1.1/manifest.txt: 32 files, commit 4623768cceb6, tree clean
    build/handoff/grade-1250/manifest.txt: 32 files, commit 4623768cceb6, tree clean
    build/handoff/f2048/manifest.txt: 32 files, commit 4623768cceb6, tree clean
    60 passed, 0 failed

The derivative's main sign-off lines:

.. code-block:: text

    rce_bank_f2048
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 40 s
    PASS  drc          3 of 3 items passed, 173 s
    PASS  record       15 of 15 items passed, 0 s
    rce_top_f2048
    PASS  slack        36 of 36 items passed, 78 s
    PASS  drc          3 of 3 items passed, 604 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The derivative's final DEFs equal those of its signed-off runs f2048-bank-4
and f2048-top-5, built in another folder, so the rebuild from a clean
checkout is the same layout. ``runs/release-4.layouts.sha256`` holds the
hashes of all eight final DEFs of this run. Its first six lines equal
``runs/release-3.layouts.sha256``.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS, hold at FF
     - power at the workload
     - static drop, worst rail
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
   * - ``rce_bank_f2048``
     - 25.3 ps, 7.8 ps
     - 49.6 mW
     - 0.29%
   * - ``rce_top_f2048``
     - 11.5 ps, 8.0 ps
     - 225.6 mW
     - 2.00%

Later commits add records, documents and one step of ``make signoff``, the
proofs that the top's survivors 7 and 102 change no output (``make
mutants-proof``, run record Survivors 7 and 102 of the top). That step was
run on its own at commit 07655a7 and passed, and it was not part of this run.

Not run: DRC of the windows outside each sign-off's draw.
