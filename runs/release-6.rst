Release 1.4.1
=============

A clean clone of commit df99cc7, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release``. It rebuilt releases 1.0 to 1.3 and held
their eight final layouts to those of run release-5, wrote release 1.1's pin
tables again from its rebuilt layouts and found them equal to the committed
ones, built the spare base at both levels on those pins and ECO 2 on its top,
signed off all eleven configurations with the release bars, ran the own
checks on every signed layout, compared every product's pins with release
1.1's, and wrote the hand-off views of the four products. It took 111
minutes on 15 cores, beside a run of the landing checks and two DRC draws for
the first 75 of them. Every report gives ``"release": true``, and
signoff/pending is empty.

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_f2048: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_f2048: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    -- layouts of releases 1.0 to 1.3 equal to those of run release-5: passed in 0 s
    build/handoff/release-1.4.1/manifest.txt: 32 files, commit df99cc7e530e, tree clean
    94 passed, 0 failed

Release 1.4.1's pins and own checks:

.. code-block:: text

    pass flow/pins/rce_bank.txt: 163 pin boxes as in the layout
    pass flow/pins/rce_top.txt: 497 pin boxes as in the layout
    -- pin table check fails on a moved pin: passed in 2 s
    spare-bank: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    spare-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    metal-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    grade-bank: frozen fail; ports pass (0 changes), pins fail (147 changes), pin_order fail (128 changes), outline pass (0 changes); largest move 9.600 um (ev_data[58]), 0 on another layer, 0 in one layout only
    grade-top: frozen fail; ports pass (0 changes), pins fail (467 changes), pin_order fail (410 changes), outline pass (0 changes); largest move 90.528 um (fb_data[45]), 0 on another layer, 0 in one layout only
    figure: worst distance from a cell to a group centre 10.25 um (_16777_, group g09)
    figure: worst distance from a cell to a group centre 13.81 um (input5787, group pacing3)
    check spares: 0 failed
    flat timing: 0 negative slacks or delays outside a budget
    pass: VDD drops 0.42% rce_bank + 2.21% rce_top = 2.63% (at most 3%)

The grade's lines are the comparison that its documents state, not a check:
the grade keeps its own pin places. The main sign-off lines of the new
configurations:

.. code-block:: text

    rce_bank_spare
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 44 s
    PASS  frozen       4 of 4 items passed, 46 s
    PASS  goals        3 of 3 items passed, 0 s
    rce_top_spare
    PASS  slack        36 of 36 items passed, 80 s
    PASS  frozen       4 of 4 items passed, 105 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    rce_top_metal
    PASS  frozen       5 of 5 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  goals        9 of 9 items passed, 0 s

The final DEFs of the spare base and of ECO 2 equal those of runs
spare-base-2 and eco2-metal-2, built in another folder, so the rebuild from a
clean checkout is the same layout, and the figures of those runs hold for it.
``runs/release-6.layouts.sha256`` holds the hashes of all eleven final DEFs.

Two more draws of DRC windows (``--seed 2`` and ``--seed 3``, ``--only
drc``) passed on the spare base's bank (36 of 72 windows each) and on the
ECO 2 top (96 of 476 each), on the same layouts (run drc-seeds-3).

Not run: the windows that no draw took.
