Release 1.1
===========

A clean clone of commit eb15190, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release``. It rebuilt both levels of release 1.0 from
the frozen sources, signed each off with the release bars, applied ECO 1
(patched sources, their synthesis, the patch in the routed bank, its views
and the top on it), signed off both ECO configurations with the release bars,
ran the own checks on the ECO layouts and wrote the hand-off views of release
1.1. It took 60 minutes on 15 cores. The layouts of release 1.0 came out
identical to those of release 1.0's own run (same final DEF at both levels),
and the ECO bank identical to that of run eco-bank-1. signoff/pending is
empty, and all four reports give ``"release": true``.

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    -- rce_bank sign-off: passed in 386 s
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    -- rce_top sign-off: passed in 1239 s
    -- ECO 1 bank: passed in 28 s
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    -- ECO 1 bank sign-off: passed in 402 s
    SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    -- ECO 1 top sign-off: passed in 1223 s
    -- ECO 1 netlist equivalent to the patched RTL: passed in 14 s
    -- ECO 1 scrubber at reduced widths: passed in 7 s
    -- ECO 1 cadence check fails on the release scrubber: passed in 7 s
    -- flat timing: passed in 14 s
    -- own targets: passed in 24 s
    -- hand-off views: passed in 66 s
    24 passed, 0 failed

The main lines of the two ECO configurations:

.. code-block:: text

    rce_bank_eco
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 49 s
    PASS  slack        36 of 36 items passed, 47 s
    PASS  drc          3 of 3 items passed, 381 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    rce_top_eco
    PASS  frozen       26 of 26 items passed, 120 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

    func SS: setup 19.2 ps, hold 26.4 ps, clocks propagated
    func FF: setup 151.3 ps, hold 6.8 ps, clocks propagated
    flat timing: 0 negative slacks or delays outside a budget
    pass: VDD drops 0.42% rce_bank + 2.21% rce_top = 2.63% (at most 3%)
    build/handoff/manifest.txt: 32 files, commit eb151908bba6, tree clean

.. list-table::
   :header-rows: 1

   * - figure
     - ``rce_bank_eco``
     - ``rce_top_eco``
   * - setup slack at SS, hold slack at FF
     - 24.2 ps, 6.7 ps
     - 16.9 ps, 6.9 ps
   * - power at the workload, goal
     - 38.6 mW, at most 39.0
     - 181.6 mW with the banks, at most 184
   * - static drop, worst rail
     - 0.42%
     - 2.21%
   * - ``[frozen]`` figures
     - 96 cells added, 38 removed, 0 resized, 0 moved, 208 nets rerouted
     - no change
   * - mutants caught
     - 27 of 30, 19 of 20
     - 29 of 30, 17 of 20

Later commits add records and documents only. The DRC deck again took a draw
of windows (36 of 72 at the bank, 96 of 476 at the top), and the windows
that it did not take were not run for release 1.1.
