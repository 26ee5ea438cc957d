Bank signed off
===============

The two answers of the first sign-off record went into the flow and the bench:
M5 straps at 2.7 um in place of 5.4 um, a gap of ten M4 tracks between the
arrays of each macro column, and the bank bench no longer judging
``scan_out``, which the stitched chains drive in a netlist while the RTL ties
it low. The bank was rebuilt from the commit af38a72 with ``make gds
LEVEL=rce_bank`` and given to the whole run three times: the first with the
pending rows still listed (every check passed, so each row failed), the second
with ``--record``, the third clean at d6dc9e6.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS rce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - signed off
   * - setup slack, SS
     - 25.7 ps
     - 23.3 ps
   * - hold slack, FF
     - 6.9 ps
     - 6.8 ps
   * - static drop, worst rail
     - 0.675%
     - 0.421% (limit 0.5%)
   * - power at the workload
     - 42.1 mW
     - 42.1 mW (31.5 mW of it the register files)
   * - clock skew, latency, slew at TT
     -
     - 7.7 ps, 134 ps, 32.5 ps
   * - port register skew
     -
     - 3.6 ps
   * - placed cells, utilization
     -
     - 14,023, 60.4%
   * - router markers, DRC beyond stock
     - 2, 0
     - 0, 0

Not judged: antenna (the kit has no antenna rules), hand-off views against
this layout (no ``[[rebuilt]]`` entry yet), flat timing with the top. Paths
through the register files and the power of the arrays rest on typical-only
views and the stated macro power, so they are estimates. The DRC deck ran on
36 of the die's 72 windows.
