Mutants of the ECO 1 bank
=========================

The survivors come from the sign-off run of the ECO 1 bank, ``signoff run
signoff/rce_bank_eco.toml``, on the patched RTL in ``build/eco1/source``. Its
mutant check caught 27 of 30 mutants over all modules and 19 of 20 in control
logic, with one more in each draw proved equivalent. Both bars were met (90 %
against 85 %, 95 % against 70 %). Four mutants survived all 11 bench runs of
the bank:

- 1, ``owed[0]`` stuck at 0 (``rce_scrubber.sv:64``): the scrubber never
  reads array 0, and array 0's walk pointer stays at 0.
- 9, ``scrub_array`` stuck at 1 where P4 loads it from P3: every scrub write
  goes to array 1, whichever array the word was read from.
- 13, bit 2 of the address constant 5 inverted in ``stage_flow[2 + distance]``
  for distance 3 (``rce_pacing_pipeline.sv:275``): the scrub cancel compare
  against the query three stages ahead reads index 1, outside ``stage_flow
  [2:7]``.
- 99, the scrub term of array 0's pacing read enable inverted
  (``rce_pacing_pipeline.sv:89``): array 0 is read at the scrub address in
  almost every cycle, and the scrubber's own reads of array 0 are dropped, so
  it judges the word read before them.

No port shows the scrubber's reads, and a scrub changes an answer only
through its write, which needs a saturated word: a flow idle for 2^29 - 1
cycles. A missed scrub shows only when an idle count wraps, after 2^32. The
longest bench run, ``scrub_hold``, ends near edge 460,000, so no bench run at
full counter widths can see these four.

Each mutant was applied by hand to its own copy of ``build/eco1/source``
(``rtl/`` and ``tests/`` copied, ``tb``, ``model`` and ``macros`` linked as in
the source tree), as one edited line:

- 1: ``assign owed[0] = 1'b0;``
- 9: in the loop over stages 3 to 6, ``scrub_array[stage] <= (stage == 4) ?
  1'b1 : scrub_array[stage-1];``
- 13: ``ahead_flow[distance] = stage_flow[(2 + distance) ^ ((distance == 3) ?
  4 : 0)];``. Verilator reads the index outside the array as 0.
- 99: ``assign pacing_read_enable[array] = query_read || ((scrub_read_enable &&
  scrub_read_array == 1'(array)) ^ (array == 0));``

The stage of mutant 9, the distance of mutant 13 and the array of mutant 99
are those of the mutated netlist (``mutants/mutated.v``). Then the scrubber
test at reduced widths (``TIME_BITS`` 13, ``SATURATION_BITS`` 6,
``SCRUB_LIMIT_BITS`` 5) ran on each copy, with ``BUILD=<copy>/build bash
<copy>/tests/scrubber/run.sh`` and no seed argument. The unmutated copy
passed, with ``cadence: 2184 steps, scrubber reads 2184 and 2184``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reduced-width test
   * - 1
     - ``owed[0]`` stuck at 0
     - caught: ``array 0: 0 scrubber reads after 4 cadence steps``
       (cadence check)
   * - 9
     - ``scrub_array[4]`` loads 1
     - caught: ``cycle 24761: pa_grant expected 0x1, seen 0x0``
   * - 13
     - ``ahead_flow[3]`` reads ``stage_flow[1]``
     - caught: ``cycle 28580: pa_grant expected 0x0, seen 0x1``
   * - 99
     - scrub term of ``pacing_read_enable[0]`` inverted
     - caught: ``cycle 24769: pa_grant expected 0x1, seen 0x0``

Mutant 99 leaves ``scrub_read_enable`` as it was, so the cadence check passes
it, and the answers catch it. Since every mutant failed at the first run, no
other seed was tried.

The top's sign-off on the ECO bank (``signoff/rce_top_eco.toml``, run
eco-top-1) drew from the patched RTL of both levels and caught 29 of 30 over
all modules and 17 of 20 in control logic. Its survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reduced-width test
   * - 7
     - the test enable of ``u_rate_state0``'s read clock gate stuck at 1
     - not run; the array's read clock then runs in every cycle, while its
       read enable still decides the read
   * - 91
     - ``owed[0]`` inverted
     - caught: ``array 0: 1 scrubber reads after 0 cadence steps``
       (cadence check)
   * - 92
     - the walk pointer advances in every slot, ``owed[read_array]`` stuck
       at 1
     - caught: ``array 1: 1 scrubber reads after 0 cadence steps``
       (cadence check)
   * - 102
     - the event pipeline's utilization register of ``u_bank2`` loads in
       every cycle, its ``issue`` condition stuck at 1
     - not run; outside the scrubber, and not examined further

Mutants 91 and 92 were edited by hand as ``assign owed[0] = !(walk[0] !=
due);`` and ``if (1'b1) begin`` in place of ``if (owed[read_array]) begin``,
and run in the same way.

Not run: the full-width bench on the edited copies, a new sign-off run, and
``make eco-scrubber`` itself. The reduced-width test is still outside
sign-off, so these remain survivors there. Mutants 7 and 102 of the top were
not run by hand. The sources are those of commit 635d8a9, whose ``rtl/``,
``eco/`` patches and ``tests/scrubber/`` match the working tree; Verilator
5.046.
