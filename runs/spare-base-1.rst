Spare base
==========

Release 1.1's sources laid out again at both levels with spare groups
(``make spare``, ``GRADE=_spare BUILD=build/spare``), on the release's
constraints, outlines, regions, grid, bump sources and port budgets. The
spare stage is ``flow/spares.tcl`` (Floorplan, Spare cells). Commit 9930a86
and later, layouts signed off from the working tree before the figures'
commit.

First builds
------------

Each class of fault below was found on a build, fixed at its cause, and the
level built again.

.. list-table::
   :header-rows: 1

   * - build
     - seen
     - cause
     - fix
   * - bank 1
     - core 55.944 x 112.320 um
     - the floorplan sizes the core from synthesis, and the patched RTL is
       larger than release 1.0's
     - the release's core, 55.728 x 111.780 um, fixed in
       ``flow/settings_spare.mk`` as the grade does
   * - bank 1
     - 34 groups, four columns over a 35 um band
     - grid columns over the whole core, those in a macro column moved
       beside it
     - each grid row cut into free spans, points at most a pitch apart in
       each: 24 groups
   * - bank 2
     - sign-off: 24 undriven pins and 24 register clock pins with no clock,
       all ``spare_*_flop_0/CLK``
     - the stage tied pins of signal type only, and a clock pin is of clock
       type
     - clock pins tied low too; ``structure`` and ``constrained`` pass
   * - top 1
     - 98 groups, 27 of them for reach
     - global placement leaves cells over the banks, which legalization
       moves out, and the stage counted them
     - cells over a macro or bank are not counted
   * - top 2
     - spare check: 8 cells beyond 14.5 um, worst 41.4 um
     - repair and clock buffers in the channels between the banks, placed
       after the stage
     - each channel gets a group a row (15 in all)
   * - top 3
     - group ``g15`` placed 15.9 um from its point
     - a 4.3 um span between a queue macro and ``u_bank0`` holds no site
     - spans under 8 um get no group
   * - bank, placed (clean-clone landing checks)
     - flow check: 720 supply pins not connected, and 24 unclocked register
       pins, all spare flops' clocks
     - the stage made cells after the supplies were joined, and a tied-low
       clock is no clock to the timer's setup check
     - the stage joins its cells to the supplies (``global_connect``), and
       the flow check leaves out unclocked pins when every one is a spare
       flop's clock; with one real flop's clock cut it still fails. The final
       DEFs of both levels and of ECO 2 stayed the same (same hashes)

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS rce_bank_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... die_area_um2=6595.8 cell_area_um2=2188.2 power_mw=38.676 setup_slack_ns=0.027025 hold_slack_ns=0.006417
    SIGNOFF PASS rce_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=46946 cell_area_um2=2612.5 power_mw=182.29 setup_slack_ns=0.025579 hold_slack_ns=0.005428

Both runs were made with ``--record``. The top's mutants keep release 1.1's
survivors 7, 91, 92 and 102 (runs mutants-2, mutants-3). The bank's views
are committed in ``views/rce_bank_spare`` and held by ``[[rebuilt]]``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - spare base
   * - bank setup and hold slack, sign-off
     - +24.2 and +6.7 ps
     - +27.0 and +6.4 ps
   * - top setup and hold slack, sign-off
     - +16.9 and +6.9 ps
     - +25.6 and +5.4 ps
   * - bank power, limit 39.0 mW
     - 38.6 mW
     - 38.68 mW
   * - engine power, limit 184 mW
     - 181.6 mW
     - 182.29 mW
   * - static drop, bank and top, VDD
     - 0.42% + 2.21%
     - 0.42% + 2.23%
   * - bank cells, logic and spares
     - 13,530
     - 14,034 and 360
   * - top's own cells, logic and spares
     - 16,910
     - 17,491 and 1,023
   * - SLVT share, bank and top
     - 10.6% and 7.2%
     - 6.9% and 8.1%

The release 1.1 column is that of the Releases document (run release-2).

Spares
------

``make check-spares CHECK_STAGE=final`` on both levels:

.. code-block:: text

    pass: 360 spares in 24 groups, each group of the planned kinds and counts
    figure: worst distance from a cell to a group centre 10.48 um (_16777_, group g09)
    pass: 1023 spares in 67 groups, each group of the planned kinds and counts
    figure: largest shift of a group's placed centre from the plan 2.63 um (g55)
    figure: worst distance from a cell to a group centre 13.94 um (output5946, group g01)
    pass: spares of 12 region groups inside their regions (corner, pacing) and members of their groups

Flat timing and own checks
--------------------------

.. code-block:: text

    func SS: setup 21.5 ps, hold 26.8 ps, clocks propagated
    func FF: setup 146.2 ps, hold 5.8 ps, clocks propagated
    func: least hold slack at a bank port 24.6 ps, scan_in at u_bank3, FF
    flat timing: 0 negative slacks or delays outside a budget

Every bank port lies within the release's single-rebudget set at every
instance, in both modes. The bank means lie within 3.9 ps of the top's at
SS and 1.3 ps at FF. The scan shift passes at both levels with 24 spare
flops a bank and 67 in the top left out, the reset simulation from X passes
on the RTL and the final netlists, and the final bank netlist is equivalent
to release 1.1's RTL.

Power by instance group (``make spare-power-record``, sign-off's
``power/instances.tsv``, which holds the cells and the register files'
Liberty energy but not the stated macro power or the banks):

.. code-block:: text

    group                            release-1.1      spare-base
    clock tree and gates                   1.876           1.936     (bank)
    total (mW)                            28.161          28.276     (bank)
    clock tree and gates                   2.175           2.370     (top)
    total (mW)                            20.091          20.284     (top)
    figure: spare-base spare cells 0.0001 mW (bank), 0.0003 mW (top), leakage only

The spares add leakage only, 0.1 uW in a bank and 0.3 uW in the top at the
power corner. The rest of the difference is the new layout's clock tree.
``scripts/power_share.py`` stops with a ``fail:`` line and exit 1 on a report
that is missing, lacks a column or holds an unreadable value; the missing
case was seen by hand.

Not run
-------

The interface timing of the top (``make interface-timing``) was not run on
the spare base, because its pacing inputs are timed by sign-off and by flat
timing.
