Derivative flat timing and rebudget
===================================

``make flat-timing CHECK_STAGE=final GRADE=_f2048 BUILD=build/f2048`` links
the final netlists of the derivative's top and bank, gives each bank instance
the bank's extracted parasitics, and times the derivative's top constraints
in both modes at SS and FF with the clocks propagated through both trees.
Every bank port is read against the derivative's own budgets
(``constraints/rce_bank_f2048.*.sdc``).

First budgets
-------------

The first run, on the levels of runs f2048-bank-1 and f2048-top-1 built on
the first budgets (commit 19decb0), met setup and hold, but two top-side
delays of the east bank lay outside their budgets:

.. code-block:: text

    func SS: setup 9.8 ps, hold 25.7 ps, clocks propagated
    func FF: setup 135.1 ps, hold 6.4 ps, clocks propagated
    func: ev_credit at u_bank3: max delay 155.0 ps lies outside its budget of 130 ps
    func: ev_valid at u_bank3: max delay 203.6 ps lies outside its budget of 180 ps
    shift: ev_credit at u_bank3: max delay 155.0 ps lies outside its budget of 130 ps
    shift: ev_valid at u_bank3: max delay 203.6 ps lies outside its budget of 180 ps
    flat timing: 4 negative slacks or delays outside a budget

The first set counted the event link's registers beside each bank (Port
budgets, Bank ports of the derivative of 2,048 flows). The top placed those of
``u_bank3`` toward the middle of the south strip, about 200 um from the bank's
pins, as the release's top did before its rebudget. Every other delay lay
inside its budget, most of them well inside: the configuration inputs
arrived within 313.8 ps against 490 ps, and the query inputs changed no
earlier than 48.9 ps after the mean against a minimum of -20 ps.

Rebudget
--------

The derivative's single rebudget (commit 6992208) took every port from its
binding instance by the method of the release's rebudget: the delay plus a
guard of 10 ps and 5% of the delay, rounded outwards to 5 ps (Port budgets,
Budget record of the derivative, which lists every change and the slack of
each port and instance).

.. list-table::
   :header-rows: 1

   * - port
     - first max, min (ps)
     - binding delay (ps)
     - new max, min (ps)
   * - ``ev_valid``
     - 180, -35
     - 203.6 at ``u_bank3``, 36.7 at ``u_bank0``
     - 225, 20
   * - ``ev_credit``
     - 130, -60
     - 155.0 at ``u_bank3``, -5.8 at ``u_bank0``
     - 175, -20
   * - ``cfg_line_rate``
     - 490, 30
     - 313.8 at ``u_bank3``, 54.6 at ``u_bank1``
     - 340, 40
   * - ``pq_flow``
     - 250, -20
     - 226.0 at ``u_bank0``, 48.9 at ``u_bank2``
     - 250, 35
   * - ``scan_in`` (shift)
     - 2105, -55
     - 2054.1 at ``u_bank0``, -6.0 at ``u_bank3``
     - 2170, -20

Signed-off levels
-----------------

The first levels built on the new budgets timed flat at -8.3 ps, inside
``u_bank0`` on the refill product's full adders, and with ``core_rst_n`` of
``u_bank3`` at 146.9 ps against its new 135 ps. The bank was built again
without the full adder, and the top was repaired on its extracted wires
against the budgets before fill (run records Derivative bank sign-off and
Derivative top sign-off). Flat timing of the signed-off levels (run
f2048-flat-2, at commit 2ffcb5a) met every check:

.. code-block:: text

    func SS: setup 5.9 ps, hold 28.2 ps, clocks propagated
    func FF: setup 136.2 ps, hold 8.1 ps, clocks propagated
    func: least setup slack at a bank port 110.6 ps, bank_ready at u_bank0, SS
    func: least hold slack at a bank port 20.5 ps, scan_in at u_bank0, FF
    shift: least setup slack at a bank port 7583.2 ps, scan_out at u_bank0, SS
    shift: least hold slack at a bank port 20.5 ps, scan_in at u_bank0, FF
    flat timing: 0 negative slacks or delays outside a budget

.. list-table::
   :header-rows: 1

   * - figure
     - first budgets
     - rebudget, first build
     - signed-off levels
   * - setup at SS, hold at FF
     - 9.8 ps, 6.4 ps
     - -8.3 ps, 7.6 ps
     - 5.9 ps, 8.1 ps
   * - delays outside a budget (of 68 a mode)
     - 2
     - 1
     - 0

The worst flat setup path of the signed-off levels is the top's hop lane
(``t3_recip`` to ``partial``), the same path that sign-off reads at 11.5 ps
on the top alone. The 5.6 ps between the two readings were not traced path
by path. The flat session times the inputs of a gate that carry one signal as
switching together, which sign-off's timing does not, and on the bank's path
above that alone made up most of the difference.
