Release 1.2.1
=============

A clean clone of commit 05bbe9a, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release``. It rebuilt releases 1.0, 1.1, 1.3 and
1.4.1 and held their nine final layouts to those of run release-6, built the
grade of release 1.2.1 on release 1.1's pins in place of release 1.2's, signed
off all eleven configurations with the release bars, ran the own checks on
every signed layout, compared the pins of the spare base, ECO 2 and the grade
with release 1.1's, and wrote the hand-off views of the four products. It
took 111 minutes on 15 cores, beside a run of the landing checks and two DRC
draws for the first 25 of them. Every report gives ``"release": true``, and
signoff/pending is empty.

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_1250: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_f2048: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_f2048: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    -- layouts of releases 1.0, 1.1, 1.3 and 1.4.1 equal to those of run release-6: passed in 0 s
    build/handoff/release-1.2.1/manifest.txt: 32 files, commit 05bbe9a62cf7, tree clean
    94 passed, 0 failed

The grade's final DEFs equal those of runs grade-pins-1 and grade-pins-2,
and ``runs/release-7.layouts.sha256`` holds the hashes of all eleven. Its
pins and timing in the same run:

.. code-block:: text

    grade-bank: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    grade-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    -- pins of the spare base, ECO 2 and the grade kept from release 1.1: passed in 284 s
    SS query_inputs 3.6 52.8
    FF query_inputs 127.0 9.8
    -- grade flat timing: passed in 12 s

Two more draws of DRC windows (``--seed 2`` and ``--seed 3``, ``--only
drc``) passed on the grade's bank (36 of 72 windows each) and top (96 of 476
each), on the same layouts (run grade-drc-seeds-2).

The landing checks on a clean clone of commit 05bbe9a (``CI=true``, an empty
home folder, the lock folder read-only) passed 44 steps with none failed in
775 seconds.

Not run: the windows that no draw took.
