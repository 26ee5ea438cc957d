Top sign-off on the signed-off bank
===================================

``make signoff`` was run on a clean clone at commit 0067b72. It rebuilt the
bank to GDS, which signed off again, wrote the bank's views from the routed
bank, built the top on them and ran the whole top sign-off, then the own
checks. The top was run once more with ``--record`` to write its row of
``runs/signoff.csv``.

.. code-block:: text

    SIGNOFF PASS rce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (42.63, 41.72) in rce_top
    SIGNOFF OPEN rce_top (not signed off): 28 passed; open: drc

.. list-table::
   :header-rows: 1

   * - figure
     - third run of top-signoff-1
     - clean rebuild
   * - setup slack, SS
     - 18.8 ps
     - 16.3 ps
   * - hold slack, FF
     - 7.5 ps
     - 5.8 ps
   * - power at the workload
     - 27.8 mW, banks by their views
     - 196.2 mW, each bank at its own run's 42.1 mW
   * - static drop, VDD and VSS
     - 2.08%
     - 2.39% and 2.28% (share 2.5%)
   * - levels
     - open, bank run on another GDS
     - passed
   * - DRC markers beyond stock
     - 1
     - 1

The drop now counts the banks' own power, and still meets the top's share.
With the bank's 0.42% the two levels add to 2.81%, within the 3% of the
specification. The last DRC marker lies inside a kit cell of the west column,
at another place than in the earlier layout. The top's detailed routing was
allowed pin access on M1, which the bank's is not; a run with M2 as the
lowest routing layer is being checked as the fix. The DRC deck ran on 96 of
the die's 476 windows, so other markers of the same rule may stand.

The own checks of the same rebuild passed except flat timing, whose session
read the constraints before marking the tree built (runs/top-flat-2.rst).
