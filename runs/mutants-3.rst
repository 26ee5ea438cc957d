Survivors 7 and 102 of the top
==============================

The top's sign-off on the ECO 1 bank (``signoff/rce_top_eco.toml``) and the
1,250 MHz grade's (``signoff/rce_top_1250.toml``) both draw their mutants
from ``build/eco1/source``. In the outputs of the Release 1.2 run (commit
c4a7f10) their mutated netlists, ``mutants/mutated.v``, are the same file, so
a number names the same mutant in both draws. Mutants 7 and 102 survived all
ten runs of the top bench in both, and the check's own proof gave no answer:

.. code-block:: text

    7,all,survived,,build/eco1/source/rtl/rce_clock_gate.sv:8: u_bank0.u_pacing0.u_read_gate.test_enable stuck at 1 at pin SE of u_bank0.u_rate_state0.u_read_gate.u_cell
    102,control,survived,,"build/eco1/source/rtl/rce_event_pipeline.sv:82: u_bank2.u_event_buffer.issue stuck at 1 as the condition of 'if (issue) begin', in the logic of u_bank2.u_event_pipeline.e2_utilization"

    proofs/proof7.log     (empty)
    proofs/proof102.log   No output failed in 7 frames.  Reached limit on the number of timeframes (8).

Both are shown here to change no output of the top, by a proof at the module
that holds each and by the top bench's outputs logged in every run. Neither
can be caught by a test.

Which mutant each number is
---------------------------

Each mutant is switched in ``mutated.v`` by one bit of ``signoff_select``.
The net names in the descriptions are those that the flattened netlist kept
for a net with several names, so the mutated pin is read from the netlist.

.. list-table::
   :header-rows: 1

   * - mutant
     - line in ``mutated.v``
     - what it changes
   * - 7
     - ``assign _2845_ = scan_en | _3005_[7];``, used only at pin SE of
       ``u_bank0.u_rate_state0.u_read_gate.u_cell``
     - the test enable of the read clock gate of bank 0's rate state array 0
       (128 words) held at 1, while every other gate keeps ``scan_en``
   * - 102
     - ``assign _2951_ = _3691_ | _3005_[102];``, used only as the select of
       ``_1948_``, the next value of ``e2_utilization`` in bank 2
     - ``e2_utilization`` of bank 2 loads in every cycle, while
       ``stage_valid``, the event buffer and the other E2 registers still
       follow the real ``issue``

The description of mutant 7 names ``u_pacing0`` because all test enables are
one net with ``scan_en``. That of mutant 102 names the event buffer because
its ``issue`` port is the same net as the pipeline's. Release 1.0's top draw
lists the same two descriptions as mutants 7 and 100 (Mutants at both levels),
where the second was taken as the load of every E2 register. Mutant 102 is
the one that Mutants of the ECO 1 bank describes as the utilization register
loading in every cycle.

The sign-off's own runs
-----------------------

The bench of each sign-off's mutant folder ran all ten runs with
``+signoff_mutant=7``, ``102`` and ``150`` (no mutant), with the arguments of
``mutants/runs/NUMBER.log.cmd`` and the run's own, at 0.84 ns for the ECO top
and 0.80 ns for the grade. All 60 runs ended in ``BENCH PASS``, and every
printed line of a mutant's run, timing lines aside, equals that of the run
without a mutant. The scrub run of mutant 7 repeats ``runs/7.log``, timing
lines aside:

.. code-block:: text

    events 0 (dropped 0), queries 330780, answers 330780 (granted 321039, ambiguous rate 0), ring answers 0, frames passed 0, class table lows 0, scrub holds 5
    BENCH PASS

Mutant 7, read clock gate held open
-----------------------------------

With its test enable at 1 the gate's latch is open in every low phase, so the
array's read clock follows ``core_clk``. The array model loads its read
register on a rising read clock only with ``ren_in`` high, and ``ren_in`` is
the net that drives the gate's enable, so reads happen on the same edges as
before and the read data never differ. The write gate and the array contents
are untouched. In scan shift ``scan_en`` is 1, which holds the pin at 1 in
the released design too, so the mutant differs only in functional mode, and
there only at the array's clock pin. Every bench run holds ``scan_en`` at 0.

The sign-off help sets aside a mutant that shows only when a clock gate's
test pin rises, where ``[[inserted]]`` holds that input at 0 (here
``scan_en``). Mutant 7 raises the pin itself while ``scan_en`` is held at 0,
so that rule does not settle it. What settles it is that no output can
change, which the proof below shows.

The cost is power alone. In the workload run, in the simulator, bank 0 read
this array in 1,662 of 18,830 cycles. Held open, its read clock pin takes the
other 17,168 edges too. At the 1.345 pJ an edge given under Clocking in the
specification, that adds about 1.46 mW at 840 ps.

Mutant 102, E2 utilization loaded in every cycle
------------------------------------------------

``e2_utilization`` then takes the head word's utilization field in cycles
without an event as well. Every stage register from E2 to E18, the divider's
steps included, carries the event of its stage beside the stage's valid bit,
so the changed value travels only in slots without an event. The bank reads
the pipeline's results in three places, each behind a valid bit:

- the rate state arrays' write data, ``event_write_word``, with the write
  enable ``event_write`` (``write_valid`` and the index's array bit)
- the rate copy arrays' write data, with the same enable
- ``copy_rate`` in the pacing pipeline's ``selected_rate``, with
  ``event_valid`` (``copy_valid``) and a flow match

The every-cycle comparison below shows that the mutant does change
``write_word`` in a cycle without a write, at step 16 (released
``0x820008200``, mutant ``0x100001``, ``write_valid`` low).

Proofs
------

``make mutants-proof`` applies each patch in ``tests/mutants`` to its own
copy of ``build/eco1/source`` (``rtl/`` and ``tests/`` copied, ``tb``,
``model`` and ``macros`` linked), renames the mutated module and runs sby on
a miter with the released and the mutated module side by side on the same
inputs. Registers start at zero.

- ``read_gate.sby``: ``rce_rf_1r1w`` at 128 words (the mutated instance) and
  at 64, every input free, ``scan_en`` included. It runs with ``multiclock
  on`` and the gate model of ``tb/cells``, so the latch and both gated clocks
  are modeled as drawn. The two arrays start with the same arbitrary words.
  The miter asserts equal read data and, word by word, equal array contents.
  Two covers show the mutant's read clock pulsing where the released one is
  gated, and a read returning a new word.
- ``utilization.sby``: ``rce_event_pipeline`` with the head word, the arrays'
  read data, the configuration and the reset free. It asserts ``issue``, the
  read enables and addresses, both valid bits and indexes equal in every
  cycle, ``write_word`` equal with ``write_valid`` and ``copy_rate`` equal
  with ``copy_valid``. Free inputs stand for the event buffer and the arrays,
  which see only outputs that the proof holds equal. Stage lemmas (each
  stage's registers equal while it holds an event) let the induction close
  within two steps. The task ``every_cycle`` compares ``write_word`` and
  ``copy_rate`` in every cycle and must fail.

Both run on smtbmc with z3. No 64-bit sum is in either cone.

.. list-table::
   :header-rows: 1

   * - task
     - result
     - time
   * - ``read_gate_depth128``
     - pass, k-induction of depth 3
     - 98 s
   * - ``read_gate_depth64``
     - pass, k-induction of depth 3
     - 22 s
   * - ``read_gate_cover``
     - both covers reached at step 1
     - 11 s
   * - ``utilization_prove``
     - pass, k-induction of depth 2
     - 44 s
   * - ``utilization_every_cycle``
     - fails as it must, ``write_word`` at step 16
     - 11 s

.. code-block:: text

    [read_gate_depth128] summary: successful proof by k-induction.
    [read_gate_depth64] summary: successful proof by k-induction.
    [read_gate_cover] summary:   reached cover statement read_gate_miter._witness_.cover_2059 at read_gate_miter.sv:71.5-71.71 step 1
    [utilization_prove] summary: successful proof by k-induction.
    [utilization_every_cycle] summary:   failed assertion utilization_miter._witness_.check_1369 at utilization_miter.sv:85.7-85.57 step 16

Outputs of the top
------------------

``make mutants-outputs`` runs every run of the top bench in the simulator on
three copies of the ECO source, one released and one with each patch, and
logs all top outputs at each edge of both clocks where they change
(``tests/mutants/rce_port_log.sv``, bound into ``rce_top``). The patches act
on every instance of their module, so the copies hold every array's read gate
open and load ``e2_utilization`` in all four banks, more than either mutant.
``tests/mutants/compare.sh`` compares each log with the released one.

.. list-table::
   :header-rows: 1

   * - period
     - runs
     - ``read_gate_open``
     - ``utilization_load``
   * - 0.84 ns
     - 10, all ``BENCH PASS``
     - same outputs in 10
     - same outputs in 10
   * - 0.80 ns (``GRADE=_1250``)
     - 10, all ``BENCH PASS``
     - same outputs in 10
     - same outputs in 10

At 0.84 ns the logs hold 870 (handshake) to 330,348 (scrub) changes a run.
As a check that the log sees a change, caught mutant 1 (bit 6 of the E5
product sum stuck at 1) was applied by hand to all four banks of a fourth
copy, and its workload run compared:

.. code-block:: text

    released           test=workload          BENCH PASS     16138 changes  reference
    control            test=workload          no pass        16138 changes  outputs differ at 200

Decision
--------

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off
     - decided here
   * - 7
     - survived, proof without an answer
     - changes no output, proved, and costs about 1.46 mW
   * - 102
     - survived, proof stopped at 8 frames
     - changes no output, proved

No test is added, since no output shows either mutant. Sign-off still counts
both as survivors, because its own proof gives no answer within its limits,
and its bars are met with them (29 of 30 and 17 of 20 on the ECO top).

What failed on the way
----------------------

- ``abc pdr`` on the array miter without the word assertions was stopped
  after 20 minutes in frame 3 with 25,085 clauses, and with them after 15
  minutes in frame 2. On the pipeline miter without the stage lemmas it was
  stopped after 18 minutes in frame 17, and a 20-step induction on z3 after
  10 minutes. None of these decided anything.
- The first array proof failed at step 0, since each array started with its
  own arbitrary words. An assumption at the first step now makes them equal.
- The first pipeline proof failed at step 0, since ``stage_index`` and
  ``pending`` are read as memories, which took no zero start. They are now
  mapped to registers first.

Unchecked
---------

- The bank's reads of ``write_word`` and ``copy_rate`` only behind their
  valid bits are taken from the RTL (``rce_bank.sv`` lines 161 to 190,
  ``rce_pacing_pipeline.sv`` line 149) and from the output logs, not proved
  at the bank.
- The output logs ran the patches on every instance, and the exact
  single-instance mutants ran only in the sign-off's own benches.
- The 256-word arrays of the 2,048-flow derivative were not in the array
  proof.
- No sign-off run was made, and the gate-level netlists were not run with
  either mutant.

The proofs and logs are from commit a999e3e, whose ``rtl/``, ``eco/``,
``tb/``, ``model/``, ``macros/`` and ``tests/scrubber/`` match those of
c4a7f10.
