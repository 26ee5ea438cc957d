Top signed off
==============

The last DRC marker of the top (rule V0.M1.AUX.3, top-signoff-2) came from the
top's detailed routing, which was allowed pin access on M1 while the bank's
starts at M2. An M1 wire over a cell's M1 beside its V0 widens the metal past
the via, which the deck forbids. With M2 as the lowest routing layer the top
was routed again (commit 8c47512) on the signed-off bank and given to the
whole run.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-2
     - signed off
   * - setup slack, SS
     - 16.3 ps
     - 15.0 ps
   * - hold slack, FF
     - 5.8 ps
     - 5.8 ps
   * - DRC markers beyond stock
     - 1
     - 0
   * - static drop, worst rail
     - 2.39%
     - 2.39%
   * - power with the banks
     - 196.2 mW
     - 196.3 mW
   * - clock skew, port register skew, clock slew at TT
     -
     - 30.0 ps, 17.9 ps, 51.2 ps
   * - placed cells, utilization
     -
     - 16,969, 65.3%

Flat timing of the same layouts gives 18.0 ps of setup at SS and 6.2 ps of
hold at FF in both modes, with every bank port group met at every instance,
20.2 ps the least hold margin at a bank port and 120.4 ps for the query to the
nearest bank. The DRC deck ran on 96 of the die's 476 windows. Paths through
the memories rest on typical-only views and are estimates.
