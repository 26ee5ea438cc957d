Spare base on release 1.1's pins
================================

Release 1.4's spare base built again with every signal pin of both levels
from release 1.1's final layouts (``make spare``, ``GRADE=_spare
BUILD=build/spare``). Both floorplans read ``flow/pins/LEVEL.txt``
(``flow/fixed_pins.tcl``) in place of the pin placer; everything else is
release 1.4's plan: sources, constraints, outlines, macro places, regions,
grid, bump sources, spare groups, the release's port budgets and ECO 1's
power goals. Layouts of the working tree at commit e80398d, 8 threads.

Pin tables
----------

``make pin-tables`` writes each level's table with ``flow/pin_table.tcl``
from release 1.1's final database, one line a pin box: name, layer, box in
database units and placement status, supply pins left to the power grid.
``make pin-tables-check`` writes them again from the layouts that make builds
and compares them with the committed tables:

.. code-block:: text

    pass flow/pins/rce_bank.txt: 163 pin boxes as in the layout
    pass flow/pins/rce_top.txt: 497 pin boxes as in the layout

With ``bank_ready`` moved by one M5 pitch in the bank's table
(``make pin-tables-check-fails``) it fails:

.. code-block:: text

    fail build/pins/bad/rce_bank.txt: 1 boxes not in the layout, 1 of the layout missing
      bank_ready M5 16800 0 16824 84 PLACED
      bank_ready M5 16608 0 16632 84 PLACED

The floorplan stops with an error on a table name that is no port, an
unknown layer, a table without units or a port that the table leaves out.
``make pins-placed`` compares the placed bank's pins with its table, as CI
does:

.. code-block:: text

    fixed pins: 163 ports, 163 boxes from flow/pins/rce_bank.txt
    fixed pins: 497 ports, 497 boxes from flow/pins/rce_top.txt
    pass flow/pins/rce_bank.txt: 163 pin boxes as in the layout

Builds
------

The bank and the top each reached sign-off on their first build, so no
class of fault was burnt down. Flow summaries:

.. code-block:: text

    bank route:  setup_wns_ps 23.2  hold_wns_slow_ps 23.9  hold_wns_fast_ps 5.9
    top cts:     fast hold_wns_ps -1.1 tns_ps -4.4
    top route:   fast hold_wns_ps -4.3 tns_ps -33.8
    top final:   slow setup_wns_ps 22.8 hold_wns_ps 29.0, fast hold_wns_ps 8.0

The top's summaries after the tree and routing show small hold misses at
the fast corner; the final stage's extracted timing and sign-off show none
(+8.0 and +7.6 ps).

Sign-off
--------

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS rce_bank_spare: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... die_area_um2=6595.8 cell_area_um2=2149.3 power_mw=38.612 setup_slack_ns=0.026695 hold_slack_ns=0.00547
    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS rce_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... die_area_um2=46946 cell_area_um2=2565.4 power_mw=182.11 setup_slack_ns=0.023846 hold_slack_ns=0.007579

Both runs were made with ``--record``. Each configuration's ``[frozen]``
table keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` against
release 1.1's final layout of its level. The bank's views are committed in
``views/rce_bank_spare`` and held by ``[[rebuilt]]``; its abstract's pins
equal those of ``views/rce_bank_eco``. The top's mutants keep release 1.1's
survivors 7, 91, 92 and 102, and the bank's draw leaves the scrubber's
mutants 1, 9, 13 and 99, which only the reduced-width scrubber test sees.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.4
     - release 1.4.1
   * - bank setup and hold slack, sign-off
     - +24.2 and +6.7 ps
     - +27.0 and +6.4 ps
     - +26.7 and +5.5 ps
   * - top setup and hold slack, sign-off
     - +16.9 and +6.9 ps
     - +25.6 and +5.4 ps
     - +23.8 and +7.6 ps
   * - bank power, limit 39.0 mW
     - 38.6 mW
     - 38.68 mW
     - 38.61 mW
   * - engine power, limit 184 mW
     - 181.6 mW
     - 182.29 mW
     - 182.11 mW
   * - static drop, bank and top, VDD
     - 0.42% + 2.21%
     - 0.42% + 2.23%
     - 0.42% + 2.21%
   * - bank cells, logic and spares
     - 13,530
     - 14,034 and 360
     - 13,611 and 360
   * - top's own cells, logic and spares
     - 16,910
     - 17,491 and 1,023
     - 16,683 and 1,053
   * - SLVT share, bank and top
     - 10.6% and 7.2%
     - 6.9% and 8.1%
     - 10.2% and 12.5%
   * - port registers from the mean, bank and top
     -
     - 3.4 and 6.8 ps
     - 3.3 and 9.0 ps

The release 1.1 column is that of the Releases document (run release-2), the
release 1.4 column that of run spare-base-1. Logic cells leave out taps,
fill and spares.

Spares
------

``make check-spares CHECK_STAGE=final`` on both levels:

.. code-block:: text

    pass: 360 spares in 24 groups, each group of the planned kinds and counts
    figure: largest shift of a group's placed centre from the plan 1.18 um (g08)
    figure: worst distance from a cell to a group centre 10.25 um (_16777_, group g09)
    pass: 1053 spares in 69 groups, each group of the planned kinds and counts
    figure: largest shift of a group's placed centre from the plan 12.41 um (g57)
    figure: worst distance from a cell to a group centre 13.81 um (input5787, group pacing3)
    pass: 0 of 16683 standard cells farther than 14.5 um from every group centre
    pass: spares of 12 region groups inside their regions (corner, pacing) and members of their groups

The top has three groups for reach, where release 1.4 had one: ``g55``,
``g56`` and ``g57``, planned at cells that global placement left out of
reach. ``g56`` and ``g57`` were planned in the 4.3 um gap between the queue
macros and ``u_bank0``, which holds no site, and the legalizer put them west
of the queue column, about 11 and 12.4 um from their points. The reach figure
counts placed centres, so every cell still lies within 14.5 um of a group.
The failing cases (a group pushed out of its region, a spare flop on a chain)
fail as named.

Flat timing and own checks
--------------------------

.. code-block:: text

    func SS: setup 16.4 ps, hold 28.1 ps, clocks propagated
    func FF: setup 146.4 ps, hold 5.9 ps, clocks propagated
    func: least setup slack at a bank port 185.4 ps, bank_ready at u_bank3, SS
    func: least hold slack at a bank port 23.5 ps, scan_in at u_bank3, FF
    shift: least hold slack at a bank port 23.5 ps, scan_in at u_bank3, FF
    flat timing: 0 negative slacks or delays outside a budget

Every bank port lies within the release's single-rebudget set at every
instance, in both modes. The bank means lie within -7.9 to +1.6 ps of the
top's at SS and +1.7 to +8.5 ps at FF (limit 15). The floorplan and scan
targets pass on the bank (four chains of 734 flops, 24 spare flops on none),
the scan shift passes at both levels, the reset simulation from X passes on
the RTL and the final netlists, and the final bank netlist is equivalent to
release 1.1's RTL (the checker's verdict EQUIVALENT). The failing case of
flat timing (a missing instance, a missing check, a short budget) fails as
named.

Power by instance group (``make spare-power-record``):

.. code-block:: text

    group                            release-1.1      spare-base
    clock tree and gates                   1.876           1.877     (bank)
    total (mW)                            28.161          28.212     (bank)
    clock tree and gates                   2.175           2.505     (top)
    total (mW)                            20.091          20.365     (top)
    figure: spare-base spare cells 0.0001 mW (0.000% of 28.21 mW), leakage 0.0001 mW
    figure: spare-base spare cells 0.0003 mW (0.001% of 20.36 mW), leakage 0.0003 mW
    pass: VDD drops 0.42% rce_bank + 2.21% rce_top = 2.63% (at most 3%)
    pass: VSS drops 0.42% rce_bank + 2.10% rce_top = 2.51% (at most 3%)

The spares add leakage only. The top's clock tree draws 0.33 mW more than
release 1.1's, and its other groups together 0.06 mW less.

Not run
-------

The interface timing of the top (``make interface-timing``) was not run, as
in release 1.4. The DRC deck ran on sign-off's draw of windows only.
