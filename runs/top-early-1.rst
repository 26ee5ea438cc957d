Early sign-off of the placed top
================================

``signoff run --early`` on the placed top DEF, with the bank as a macro given
by its abstract LEF and its timing views.

Cause and fix
-------------

The first run stopped before reading the constraints, because the bank had
only a slow view:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

The abstract step now writes SS, TT and FF views of the bank, each in a session
of its own. The next run failed one exception:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 43 s
           fail reasons: 1 of 16 exceptions have no reason (a comment of three
           words or more right above or after it, or -comment):
           set_case_analysis at constraints/rce_top.shift.sdc:17

The comment above the case analysis of the shift mode had two words and was
written out. The third run passed:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 47 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
   PASS  exceptions   3 of 3 items passed, 47 s
   PASS  sdc          21 of 21 items passed, 48 s
   figures: timed_endpoints=14070 exceptions=16 excepted_endpoints=336 max_delays_ns=15.84
   SIGNOFF PARTIAL rce_top (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed
   * - slow bank view only
     - FAIL
     - sdc, constrained, exceptions (could not run)
   * - three bank views
     - FAIL
     - exceptions
   * - comment written out
     - PARTIAL
     -

Not checked
-----------

An early run judges no slack, no clock latency and no reference pin. The
configuration used was a draft with the bank's ``[[macro]]`` entry, and the
design file listed the top RTL without the bank's.
