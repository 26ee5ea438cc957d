Grade flat timing
=================

``make flat-timing CHECK_STAGE=final GRADE=_1250 BUILD=build/grade1250``
links the final netlists of the grade's top and bank, gives each bank
instance the bank's extracted parasitics, and times the grade's top
constraints in both modes at SS and FF with the clocks propagated through
both trees. Every bank port is read against the grade's own budgets
(``constraints/rce_bank_1250.*.sdc``).

The first flat run, on the top of grade-top-4, failed by 1.1 ps:

.. code-block:: text

    func SS: setup -1.1 ps, hold 27.5 ps, clocks propagated
    func FF: setup 126.5 ps, hold 6.9 ps, clocks propagated
    Startpoint: pq_flow[1] (input port clocked by core_clk)
    Endpoint: u_pacing_port.query_valid[0]$_SDFF_PP0_     -1.1   slack (VIOLATED)
    flat timing: 1 negative slacks or delays outside a budget

Flat, the mean clock arrival that the port delays count from takes in the
banks' registers, whose means lay 5 to 11 ps after the top's, so the query
inputs lost that much of the 6.6 ps that the top alone gave them. The top
was rebuilt with its tree held to 10 ps of skew (run record Grade top
sign-off), and the second run, on the signed-off levels, passed:

.. code-block:: text

    func SS: setup 3.4 ps, hold 28.3 ps, clocks propagated
    func FF: setup 125.5 ps, hold 6.9 ps, clocks propagated
    func: least setup slack at a bank port 167.7 ps, bank_ready at u_bank2, SS
    func: least hold slack at a bank port 46.3 ps, cfg_burst_cap at u_bank2, FF
    shift: least setup slack at a bank port 7621.3 ps, scan_out at u_bank2, SS
    shift: least hold slack at a bank port 46.3 ps, cfg_burst_cap at u_bank2, FF
    flat timing: 0 negative slacks or delays outside a budget

Every top-side delay lay within the grade's first budgets at every instance
in both runs, so no budget was changed (Port budgets, Budget record of the
1,250 MHz grade, which lists the slack and delay of each port and instance).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-2)
     - grade, first run
     - grade, signed-off levels
   * - setup at SS, hold at FF
     - 19.2 ps, 6.8 ps
     - -1.1 ps, 6.9 ps
     - 3.4 ps, 6.9 ps
   * - setup at FF, hold at SS
     - 151.3 ps, 26.4 ps
     - 126.5 ps, 27.5 ps
     - 125.5 ps, 28.3 ps
   * - delays outside their budget
     - 0 of 68
     - 0 of 68
     - 0 of 68

Paths through the register files rest on their typical-only views with the
10% derate, so those slacks are estimates.
