Release run of releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2, complete
===============================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
a03a4bf, with an empty build folder and the lock folder beside it, 15
cores. Commit a03a4bf is release commit 14b387a with documents and run
records only. The run took 247 minutes, beside a run of the landing checks
for its first 30. It rebuilt every product, signed off all eleven
configurations with the release bars, ran the own checks on every signed
layout, compared the pins, checked the hashes of the released layouts and
wrote the hand-off of the four products. Every report gives
``"release": true``, and signoff/pending is empty.

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_1250: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_1250_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_f2048: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_f2048_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_top_metal_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    eco3-release-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    eco3-grade-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    eco3-spare-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    -- pins of the spare base, ECO 2, the grade and ECO 3 kept from release 1.1: passed in 840 s
    -- layouts of releases 1.0 to 1.4.1 equal to those of run release-7: passed in 3 s
    build/handoff/release-1.1.1/manifest.txt: 32 files, commit a03a4bf889c4, tree clean
    build/handoff/release-1.2.2/manifest.txt: 32 files, commit a03a4bf889c4, tree clean
    build/handoff/release-1.3.1/manifest.txt: 32 files, commit a03a4bf889c4, tree clean
    build/handoff/release-1.4.2/manifest.txt: 32 files, commit a03a4bf889c4, tree clean
    101 passed, 0 failed

The final DEFs of the four ECO 3 tops equal those of run eco3-2, and the
sign-off figures of every ECO 3 top equal those of eco3-2 (setup at SS, hold
at FF, power and drop). ``runs/release-9.layouts.sha256`` holds the hashes
of release-7's eleven layouts and the four ECO 3 tops; ``make signoff``
checks against it from this record on.

A first start of this run, on a clone without the lock folder beside it, gave
``not applicable`` for the lock check of the first three configurations and
was stopped after 65 minutes; none of its results are used.

The landing checks on a clean clone of commit a03a4bf (``CI=true``, an empty
home folder, the lock folder read-only) passed 50 steps with none failed in
about 36 minutes.

Not run: DRC windows outside each sign-off's draw on the ECO 3 tops.
