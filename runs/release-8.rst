Release run of releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2
=====================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
14b387a, with an empty build folder, 15 cores. It shared the machine with a
run of the landing checks for its first 40 minutes. It was stopped after
about three hours, during the spare base's bank sign-off, so that the session
could end. It is not a complete release run.

What it reached
---------------

71 steps passed and none failed, in order up to the spare base's bank
views. Eight of the eleven configurations gave ``SIGNOFF PASS`` with the
release bars:

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_1250: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_1250_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_f2048: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_f2048_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Each top's sign-off took about 25 minutes and each bank's about 8. The ECO 3
steps (patched sources, the 45 bench runs, the staging run's failure on each
released RTL, the stage on each of the three tops) and the own checks of
releases 1.1.1, 1.2.2 and 1.3.1 (scan shift, reset from X, flat timing with
its failing cases, own targets, interface timing, power records) passed.

The final DEFs built so far equal those of ``runs/release-7.layouts.sha256``
(release 1.0's levels, the ECO 1 bank and release 1.1's top, the grade's
and the derivative's levels, the spare base's bank), and the ECO 3 tops of
releases 1.1.1, 1.2.2 and 1.3.1 equal those of run eco3-2 (checked by hand
on the clone's build folder).

Not reached
-----------

The spare base's bank and top sign-off, ECO 2 and ECO 3 in metal on its top
with ``rce_top_metal_eco3`` under the release bars, their own checks, the
spare checks, ``make pins-compare``, the hash step and the hand-off of the
four products. ``rce_bank_spare`` and ``rce_top_metal_eco3`` passed sign-off
without the release bars on this machine's working tree (run eco3-2), and
``rce_top_spare`` in run release-7. ``rce_top_metal_eco3`` and
``rce_top_spare`` were started again there with the release bars beside this
run and had passed their simulation checks, not yet their DRC, when both were
stopped. The hand-off of release 1.4.2 was written once by hand from the
working tree. A complete release run is open.
