Derivative function checks
==========================

The derivative's sources in ``build/f2048/source`` are release 1.1's RTL and
benches with the patches in ``f2048/`` applied by ``make f2048-source``. Its
RTL patch sets ``FLOWS_PER_BANK`` to 512, and the released benches were
written for 256 flows a bank. This run adds the bench patch
(``f2048/bench.patch``) and the scrubber test patch
(``f2048/scrubber_test.patch``), and runs the function checks of sign-off on
both levels (findings F1, F2 and F4 of the design review).

Cause
-----

With the released top bench every top run stopped at cycle 161 with
``pq_ready still low 160 cycles after core reset``, since a bank now
initializes for 256 cycles. The bench also kept its flow models in arrays of
1,024 and drew random flows below 1,024. An event's flow field now has 11
bits, and the bench's random bit 10 would have indexed past those arrays. Its
directed cases used flows below 1,024, so they never reached the upper macro
of a state array pair. Every identifier read expected 0x00524345.

The bank bench takes its initialization window, flow arrays and random flows
from ``FLOWS_PER_BANK`` and passed all 11 runs unchanged, so it has no patch.
The reset and scan tests assume no flow count. The reset test runs 400 cycles
after the release, which covers the 256 cycles of initialization, and its RTL
runs in the simulator ended with ``bank_ready`` and ``pq_ready`` high and
every control output known. The model takes its widths from ``rce_pkg`` and
needed no change.

The scrubber test at ``TIME_BITS`` 13 ran on the derivative with the cadence
and stopped in its hold phase, 180 cycles and four ``scrub_hold`` episodes
after the phase began at cycle 46,098 (the review had estimated about ten
episodes):

.. code-block:: text

    array 0: 2871 scrubber reads after 2875 cadence steps

Fix
---

The top bench takes ``FLOWS`` = ``BANKS`` x ``FLOWS_PER_BANK`` for its flow
arrays, sweeps and random flows, and expects ``pq_ready`` from
``FLOWS_PER_BANK`` / 2 to ``FLOWS_PER_BANK`` / 2 + 32 cycles after the core
reset, where the interface description gives the 262nd or 263rd edge. A
random event keeps noise only in the flow field's bits above ``FLOW_BITS``.
The directed cases from the queue normalization on (saturation, overflow at
the top stage, visibility after 28 cycles, the partner flow, the class word
rewrite over 160 flows, low-rate pacing, the lowest rate and the odd burst
cap) take flows of 1,024 and above, which every state array keeps in the
second macro of its pair. The cases before them keep their low flows. Every
identifier read expects 0x0B524345.

The scrubber test runs at ``TIME_BITS`` 15, with ``SATURATION_BITS`` 6 and
``SCRUB_LIMIT_BITS`` 5, and its watchdog follows the three wraps of its idle
phases. ``make f2048-scrubber`` runs it on the derivative's sources, and
``make f2048-scrubber-fails`` runs it on a copy with the release 1.0
scrubber, which reads in every free slot and must fail the cadence check.

.. code-block:: text

    both arrays queried: 504 of 512 flows full after 98324 cycles idle
    debit then scrub: 8842 aimed debits, 8835 checked
    scrub_hold rose 2678 times, after 33 to 33 cycles without a slot
    one array queried: 512 of 512 flows full after 98324 cycles idle
    cadence: 3404 steps, scrubber reads 3404 and 3404
    BENCH PASS

    (release 1.0 scrubber)
    array 0: 1 scrubber reads after 0 cadence steps

.. list-table:: Before and after
   :header-rows: 1

   * - check on the derivative's RTL
     - released benches
     - derivative's benches
   * - top bench runs
     - 0 of 10 pass (each stops at cycle 161)
     - 10 of 10 pass
   * - bank bench runs
     - 11 of 11 pass
     - 11 of 11 pass (no change)
   * - scrubber test
     - fails at ``TIME_BITS`` 13 (cadence check)
     - passes at ``TIME_BITS`` 15
   * - identifier read
     - expects 0x00524345
     - expects 0x0B524345

The top bench on the derivative's RTL with the release's ``rce_config``
failed the workload run with ``ring read of 000 gave 00524345, expected
0b524345``. With the read select of every pair held at half 0, the directed
run failed at flow 1,828 of the low-rate pacing case.

Sign-off
--------

``signoff run signoff/rce_bank_f2048.toml --only
lock,design,bench,coverage,mutants -j 4 --out
build/signoff/rce_bank_f2048.function`` and the same for ``rce_top_f2048``
with ``--out build/signoff/rce_top_f2048.function``.

.. code-block:: text

    PASS  bench        14 of 14 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 90 s
    figures: bench_rate_loop_cycles=16
    SIGNOFF PARTIAL rce_bank_f2048 (not signed off): 5 passed; ...

    PASS  bench        14 of 14 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 194 s
    figures: bench_event_rate=1 bench_query_rate=1 bench_pacing_latency_cycles=7
    SIGNOFF PARTIAL rce_top_f2048 (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - bank
     - top
   * - lines covered
     - 90%
     - 99.32% (292 of 294)
     - 99.16% (588 of 593)
   * - branches covered
     - 90%
     - 99.21% (126 of 127)
     - 98.75% (237 of 240)
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30 (1 more equivalent)
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20 (1 more equivalent)
     - 17 of 20
   * - bench figures
     -
     - ``rate_loop_cycles`` 16
     - ``event_rate`` 1.0000, ``query_rate`` 1.0000,
       ``pacing_latency_cycles`` 7

The points left are the stage 7 arm of the event pipeline, which no event
reaches because a flow at stage 7 always takes the multiplicative step, the
default state of the configuration block and one arm of the ring node. The
bench runs took 1.0 s (bank) and 3.5 s (top) together.

In the four-state simulator, ``make sim LEVEL=rce_bank GRADE=_f2048
BUILD=build/f2048`` passed all 11 runs with ``FIGURE rate_loop_cycles 16``.
``make sim LEVEL=rce_top`` failed its first run (see below). The same
simulator command for each of the 10 top runs, with the derivative's bench
folder as the include folder, passed them all with ``FIGURE event_rate
1.0000``, ``FIGURE query_rate 1.0000`` and ``FIGURE pacing_latency_cycles
7``.

Upper halves
------------

Line coverage counts the two halves of a pair as one, so the simulator wrote
the activity of the top's directed run. The toggle counts of the half enables
in the four banks (``u_bank0`` to ``u_bank3``) show that the upper macro of
every pair is read and written, and the select register (``read_half``)
toggles in each:

.. list-table::
   :header-rows: 1

   * - array
     - ``g_half[1].half_read``
     - ``g_half[1].half_write``
     - ``read_half``
   * - ``u_rate_state0``
     - 112, 112, 88, 74
     - 116, 116, 92, 78
     - 42, 52, 38, 32
   * - ``u_rate_state1``
     - 132, 74, 84, 132
     - 134, 78, 88, 136
     - 47, 34, 38, 68
   * - ``u_pacing0``
     - 408, 380, 340, 330
     - 412, 384, 344, 334
     - 19, 59, 33, 27
   * - ``u_pacing1``
     - 420, 322, 358, 378
     - 424, 326, 362, 382
     - 27, 23, 29, 45

In the bank's workload run the upper halves' enables toggled between 11,856
and 14,868 times in each of the four pairs.

Survivors
---------

Six of the eight survivors change only the scrubber. The scrubber changes an
answer only by a write of a saturated word, which needs a flow idle for
2^29 - 1 cycles, so no bench run at full width can show them. Each was
applied by hand as one edited line to a copy of ``build/f2048/source``, as in
run record Mutants of the ECO 1 bank, and the scrubber test at ``TIME_BITS``
15 caught every one:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - scrubber test at ``TIME_BITS`` 15
   * - bank 1
     - ``owed[0]`` stuck at 0
     - ``array 0: 0 scrubber reads after 4 cadence steps``
   * - bank 9
     - ``scrub_array[4]`` loads 1
     - ``cycle 98617: pa_grant expected 0x1, seen 0x0``
   * - bank 13
     - ``ahead_flow[3]`` reads ``stage_flow[1]``
     - ``cycle 102824: pa_grant expected 0x0, seen 0x1``
   * - bank 99
     - scrub term of ``pacing_read_enable[0]`` inverted
     - ``cycle 98625: pa_grant expected 0x1, seen 0x0``
   * - top 92
     - ``owed[0]`` inverted
     - ``array 0: 1 scrubber reads after 0 cadence steps``
   * - top 93
     - the walk pointer advances in every slot
     - ``array 1: 1 scrubber reads after 0 cadence steps``

The other two change no port. Top mutant 17 holds the read enable of the
upper half of ``u_bank2.u_pacing0`` high, so that macro is read and clocked
in every cycle. The select register loads only with a read, and the pipeline
takes the data in the cycle after its own read, so the extra reads reach no
output. Top mutant 103 loads the event pipeline's E2 utilization in every
cycle, not only at an issue, and the E2 fields of a cycle without an issue
are never used. Neither was proved equivalent in the top's run, whose proofs settled no
mutant, while the bank's run proved one in each draw. Both stay as survivors
within the bars.

What failed or went unchecked
-----------------------------

* ``make sim LEVEL=rce_top GRADE=_f2048 BUILD=build/f2048`` failed at its
  first run with ``ring read of 000 gave 0b524345, expected 00524345``. The
  simulator command names the released bench folder ``tb`` as its include
  folder, so the derivative's top bench was built with the released
  ``rce_ring_master.svh``, ``rce_event_path.svh`` and ``rce_top_tests.svh``.
  The bank is not affected, since its harness has no patch. The command needs
  the include folders of the design's bench entry.
* The scrubber test cannot stand in sign-off's bench set as an extra bench.
  It sets ``TIME_BITS``, ``SATURATION_BITS`` and ``SCRUB_LIMIT_BITS`` of the
  bank, and its cadence check reads the bank's internal count and scrubber
  read enable, while a sign-off bench may neither override parameters nor
  reach inside the design. At full width it would need over 2^29 cycles. The
  six scrubber survivors therefore stay survivors in sign-off.
* The debit case of the scrubber test aims its debits by the count of the
  array's slots, as if the scrubber still read in every slot. With the
  cadence the aim seldom meets a scrub read. In the run at ``TIME_BITS`` 15 a
  query ahead cancelled the scrub of a saturated word 4 times, against 8,842
  aimed debits (counted with a probe in a scratch copy). The case was left as
  ECO 1 wrote it.
* Not run here: gate-level simulation and the layout checks, which the
  ``--only`` list leaves out, and the reset and scan checks on netlists. The
  reset test ran on RTL alone.
* Not run: a bank wrapping its count at full width (2^32 cycles), which
  rests on the specification's derivation (Derivative of 2,048 flows,
  Scrubber of the derivative) and the reduced-width test.
