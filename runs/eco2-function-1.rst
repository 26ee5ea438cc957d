ECO 2 function checks
=====================

Release 1.1 stores a write of 0 to ``line_rate``. Every query then paces at
rate 0, so a flow whose credit is spent is never granted a query of one byte
or more again, and the scrubber's full refill no longer matches what a query
would compute. ECO 2 makes the register store 1 for a write whose bits 19:0
are all 0 (specification, Registers). The change is two patches in ``eco/``,
applied by ``make eco2-source`` to a copy of release 1.1's RTL in
``build/eco2/source`` together with copies of the released bench and model:

* ``eco/line_rate.patch``: in ``rce_config``, the write of address 0x002
  loads ``{data[19:1], data[0] | ~|data[19:1]}``.
* ``eco/line_rate_test.patch``: the model's ``model_line_rate_write`` gives
  the stored value, the bench's ring master takes it for every completed
  write of 0x002, and the top bench gets the run ``+test=line_rate``.

The OR sits inside the branch of the write decode, below the reset. The held
request data ``data`` has no reset and is loaded by reads too, so an OR on the
flop's next value in every cycle would reach the reset value and cycles
without a write (design review, finding K4).

The line rate run
-----------------

The run reads the reset value, writes 0 and 0xFFF00000 and reads back 1
each time, and then paces one flow in each bank at a line rate of 1. A query
of 16,383 bytes leaves one byte of credit, so two bytes are refused at once
and about 7,950 cycles later, and granted about 450 cycles after that. The
run expects exactly 8 grants and ``pa_rate`` 1 in every answer. It goes on
with 300 cycles of events and queries at a line rate of 1 and a query of
every flow, then writes each of the 20 bits alone, 0xFFFFF and 0xFFFFE, each
read back after a read of another register or of the class table. It ends with
a core reset after a read and one straight after a write of 0, each followed
by a read of the reset value, 688,128. The run simulates 16 us.

Results
-------

``make eco2-bench`` runs all 11 runs of ``designs/rce_top_metal.json`` on the
patched copy in the four-state simulator, in 8 s:

.. code-block:: text

    pass: +test=workload
    ...
    pass: +test=handshake
    pass: +test=line_rate

``make eco2-fails`` runs the line rate run with the patched bench against
release 1.1's RTL (``build/eco1/source/rtl``), which must fail:

.. code-block:: text

    366.060 ns: ring read of 002 gave 00000000, expected 00000001
    823.200 ns: flow 40 query 973: pa_rate 0, expected 1 (1 candidates)
    7874.160 ns: flow 40 query 9367 length 2 rate 1 elapsed 445 credit 00003f0d: pa_grant 0, expected 1
    BENCH FAIL

On release 1.1 the run gave 1,362 errors: three reads of 0 where 1 was
written, ``pa_rate`` 0 in all 1,339 answers, and the four grants of two
bytes refused.

.. list-table:: The line rate run
   :header-rows: 1

   * - RTL
     - read after a write of 0
     - answers with ``pa_rate`` 1
     - grants of the pacing case
     - verdict
   * - release 1.1
     - 0
     - 0 of 1,339
     - 4 of 8
     - BENCH FAIL
   * - ECO 2
     - 1
     - 1,339 of 1,339
     - 8 of 8
     - BENCH PASS

A copy of release 1.1's ``rce_config`` with the OR on ``line_rate[0]``'s
next value in every cycle, as finding K4 describes, failed the run in the
four-state simulator at its first read, and at every even value read back
after a read of another register:

.. code-block:: text

    ring read of 002 gave 000a800X, expected 000a8000
    ring read of 002 gave 00000003, expected 00000002

Seven changes of the new bit 0 were made by hand in copies of the patched
RTL, and the line rate run failed on each. The first draft of the run wrote
no odd value with bits 19:1 set and passed the last one, so the writes of
0xFFFFF and 0xFFFFE were added.

.. list-table::
   :header-rows: 1

   * - bit 0 loads
     - first error of the line rate run
   * - ``data[0] | |data[19:1]``
     - ``ring read of 002 gave 00000000, expected 00000001``
   * - ``data[0]``
     - ``ring read of 002 gave 00000000, expected 00000001``
   * - 1
     - ``ring read of 002 gave 00000003, expected 00000002``
   * - ``data[0] | ~|data[18:1]``
     - ``ring read of 002 gave 00080001, expected 00080000``
   * - ``data[0] | ~|data[19:2]``
     - ``ring read of 002 gave 00000003, expected 00000002``
   * - ``data[0] & ~|data[19:1]``
     - ``ring read of 002 gave 00000000, expected 00000001``
   * - ``~|data[19:1]``
     - ``ring read of 002 gave 000ffffe, expected 000fffff``

Sign-off
--------

``signoff run signoff/rce_top_metal.toml --only
lock,design,bench,coverage,mutants --out build/signoff/rce_top_metal.function
-j 4``:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        15 of 15 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 184 s
    figures: bench_event_rate=1 bench_query_rate=1 bench_pacing_latency_cycles=7
    SIGNOFF PARTIAL rce_top_metal (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.1 (``rce_top_eco``)
     - ECO 2
   * - bench runs
     -
     - 10
     - 11
   * - lines covered
     - 90%
     - 99.15% (585 of 590)
     - 99.15% (585 of 590)
   * - branches covered
     - 90%
     - 98.74% (235 of 238)
     - 98.74% (235 of 238)
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20
     - 17 of 20

The bench runs took 2.2 s together. The survivors are mutants 7, 91, 92 and
102, the same as in release 1.1's draw, and none is in ``rce_config``. Mutants
91 and 92 change only the scrubber and are caught by the scrubber test at
reduced widths (run record Mutants of the ECO 1 bank), and 7 and 102 change
no output (run record Survivors 7 and 102 of the top). No mutant of the draw
falls on the new logic, which the hand-made changes above cover.

What failed or went unchecked
-----------------------------

* Not run here: gate-level simulation, equivalence of the ECO'd top with the
  patched RTL, and the layout checks, which the ``--only`` list leaves out.
* The reset and scan checks on netlists were not run. The four-state
  simulation covered RTL alone.
