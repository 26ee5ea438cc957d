Release 1.4
===========

A clean clone of commit 1d18c36, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release``. It rebuilt releases 1.0 to 1.3 and held
their eight final layouts to those of run release-4, built the spare base at
both levels from release 1.1's sources and ECO 2 on the spare base's top,
signed off all eleven configurations with the release bars, ran the own
checks on every signed layout, and wrote the hand-off views of the four
products. It took 95 minutes on 15 cores, beside a run of the landing
checks. Every report gives ``"release": true``, and signoff/pending is
empty.

.. code-block:: text

    SIGNOFF PASS rce_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_f2048: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_f2048: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_bank_spare: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rce_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rce_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    -- layouts of releases 1.0 to 1.3 equal to those of run release-4: passed in 1 s
    build/handoff/release-1.4/manifest.txt: 32 files, commit 1d18c361f813, tree clean
    91 passed, 0 failed

Release 1.4's own checks:

.. code-block:: text

    -- ECO 2 benches in the four-state simulator: passed in 8 s
    -- ECO 2 line rate test fails on release 1.1: passed in 1 s
    -- spare base rce_bank netlist equivalent to release 1.1's RTL: passed in 8 s
    check spares: 0 failed
    figure: worst distance from a cell to a group centre 10.48 um (_16777_, group g09)
    figure: worst distance from a cell to a group centre 13.94 um (output5946, group g01)
    -- spare check fails on a group out of its region and a flop on a chain: passed in 3 s
    pass: all 14897 scan flops on a chain
    note: 163 spare flops left out
    func SS: setup 21.5 ps, hold 26.8 ps, clocks propagated
    func FF: setup 146.0 ps, hold 5.8 ps, clocks propagated
    flat timing: 0 negative slacks or delays outside a budget
    pass: VDD drops 0.42% rce_bank + 2.23% rce_top = 2.65% (at most 3%)
    pass: VSS drops 0.42% rce_bank + 2.10% rce_top = 2.52% (at most 3%)
    figure: eco-2 spare cells 0.0003 mW (0.001% of 20.28 mW), leakage 0.0003 mW

The main sign-off lines of the new configurations:

.. code-block:: text

    rce_bank_spare
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 38 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    rce_top_spare
    PASS  slack        36 of 36 items passed, 61 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    rce_top_metal
    PASS  frozen       5 of 5 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The final DEFs of the spare base and of ECO 2 equal those of runs
spare-base-1 and eco2-metal-1, built in another folder, so the rebuild from
a clean checkout is the same layout, and the figures of those runs hold for
it. ``runs/release-5.layouts.sha256`` holds the hashes of all eleven final
DEFs.

Two more draws of DRC windows (``--seed 2`` and ``--seed 3``, ``--only
drc``) passed on the spare base's bank (36 of 72 windows each) and on the
ECO 2 top (96 of 476 each), on the same layouts (run drc-seeds-2).

Not run: the windows that no draw took.
