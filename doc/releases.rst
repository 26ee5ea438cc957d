Releases
========

Every release is built from the RTL frozen at commit e96226c, with the
patches that it names, and is signed off from a clean checkout of its commit
by ``make signoff SIGNOFF_ARGS=--release``. That rebuilds every level to GDS
and runs the sign-off command with the release bars and the project's own
checks.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - contents
     - run
   * - 1.0
     - 13a92c7
     - both levels at 1.19 GHz (0.840 ns)
     - release-1
   * - 1.1
     - eb15190
     - release 1.0 with ECO 1, the scrubber's read cadence
     - release-2
   * - 1.2
     - c4a7f10
     - release 1.1 and the 1,250 MHz grade (0.800 ns)
     - release-3
   * - 1.3
     - 4623768
     - release 1.2 and the derivative of 2,048 flows (0.840 ns)
     - release-4

Release 1.3
-----------

Release 1.3 is commit 4623768. It adds the derivative of 2,048 flows, built
from the sources of release 1.1 with a patch of its own (specification,
Derivative of 2,048 flows), with configurations ``rce_bank_f2048`` and
``rce_top_f2048``. From a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt releases 1.0 to 1.2 with final layouts equal
to those of run release-3, built the derivative with final layouts equal to
those of its signed-off runs f2048-bank-4 and f2048-top-5, and gave ``SIGNOFF
PASS`` with the release bars on all eight configurations. Every own check
passed (60 steps, 0 failed) and the hand-off views of the three products were
written, with nothing pending (run release-4, 63 minutes, record Release
1.3). ``runs/release-4.layouts.sha256`` holds the hashes of all eight final
DEFs.

The derivative's bank signed off with setup 25.3 ps and hold 7.8 ps, and its
top with 11.5 ps and 8.0 ps, at 0.840 ns. Flat timing of the two levels met
setup and hold at SS and FF in both modes, with 5.9 ps of setup at SS, and
every bank port within the budgets of its single rebudget. The engine takes
225.6 mW at the workload, 49.6 mW a bank, and has no power goal.

Release 1.2
-----------

Release 1.2 is commit c4a7f10. From a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt releases 1.0 and 1.1 with final layouts
equal to those of run release-2, built the 1,250 MHz grade, and gave
``SIGNOFF PASS`` with the release bars on all six configurations
(``rce_bank``, ``rce_top``, ``rce_bank_eco``, ``rce_top_eco``,
``rce_bank_1250``, ``rce_top_1250``). Every own check passed (40 steps, 0
failed) and the hand-off views of both grades were written, with nothing
pending (run release-3, 51 minutes). Later commits add records and documents
only.

The 1,250 MHz grade is a new layout of both levels from the RTL of release
1.1, closed at 0.800 ns with constraints, settings and views of its own
(``constraints/*_1250.*.sdc``, ``flow/settings_1250.mk``,
``views/rce_bank_1250``, configurations ``rce_bank_1250`` and
``rce_top_1250``, build folder ``build/grade1250``). Its bank signed off in
run grade-bank-2 and its top on that bank's views in run grade-top-5. Flat
timing of the grade's levels meets setup and hold at SS and FF in both modes
with every bank port within the grade's first budgets, and the one rebudget
that the grade allows was not used (run grade-flat-2). The release run
rebuilt the grade's layouts with the same final DEFs
(``runs/release-3.layouts.sha256``).

Release 1.1
-----------

Release 1.1 is commit eb15190. From a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 1.0 at both levels, applied ECO 1,
and gave ``SIGNOFF PASS`` with the release bars on all four configurations.
Every own check passed (24 steps, 0 failed) and the hand-off views of
release 1.1 were written, with nothing pending (run release-2, 60 minutes).

Release 1.1 is release 1.0 with ECO 1, which has the bank's scrubber read
each pacing array once in 2^17 cycles in place of every free cycle (Scrubber
in the specification). Its patch and stage are in ``eco/``. The RTL of
release 1.0 is patched in a copy and synthesized, and the changed logic is
built into the routed bank of release 1.0, whose ports, pins, outline, clock
tree and other cells stay in place (runs eco-bank-1 and eco-top-1, run record
ECO 1: scrubber read cadence). The ECO bank gave ``SIGNOFF PASS`` with its
``[frozen]`` table and a power of 38.6 mW against its goal of 39.0 mW, and
the unchanged top on it gave 181.6 mW against 184 mW. The ECO bank's netlist
is proved equal to the patched RTL, every run of the release's benches
passes on the patched RTL, and flat timing of the ECO levels meets setup and
hold at SS and FF in both modes on the unchanged budgets.

.. image:: images/rce_bank_eco1.png
   :alt: bank of ECO 1

The bank of ECO 1, drawn by ``make eco-image`` with wires and fill hidden,
shows the patch's 96 cells in green between the two pacing arrays at the
north end.

Release 1.0
-----------

Release 1.0 is commit 13a92c7. From a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt both levels to GDS and gave ``SIGNOFF
PASS`` with the release bars at ``rce_bank`` and ``rce_top``, every own
check passed (16 steps, 0 failed) and the hand-off views were written, with
nothing pending (run release-1). Its RTL, memory models, constraints,
benches and model are unchanged since. Layout scripts have changed for the
grade, each change taking effect only under the grade's settings, and ``make
signoff`` checks that the final layouts of release 1.0 and of ECO 1 equal
those of run release-2 (``runs/release-2.layouts.sha256``), which they did
in a rebuild at commit c3052d8 (run release-check-1) and in run release-3. A
checkout of 13a92c7 builds release 1.0 alone.

Both levels of release 1.0 are routed to GDS from the frozen RTL (commit
e96226c) and signed off on the one set of bank port budgets, after its
single rebudget from the flat timing of the routed levels: the bank with
``SIGNOFF PASS`` in run bank-signoff-4 (commit 43bfc92), the top on that
bank's views with ``SIGNOFF PASS`` in run top-signoff-4 (commit 81f1d4a,
layouts rebuilt identical at c9792a7). Flat timing of both levels meets
setup and hold at SS and FF in both modes, with every bank port within its
budget at every instance (run rebudget-1).

Open items
----------

These items stay open in release 1.2. None of them is a failed check.

* Four mutants of the ECO bank in the scrubber and its read enables, and two
  of the cadence in the top's draw, which no full-width bench run can see
  and the reduced-width scrubber test catches. Two more in the top's draw (a
  clock gate's test enable, and a register of the event pipeline loaded in
  every cycle) were not run by hand (run record Mutants of the ECO 1 bank).
  Two top mutants of release 1.0 change no output (run record Mutants at
  both levels).
* The grade's bank has the same three scrubber survivors as the ECO bank
  (27 of 30 and 19 of 20 caught), which the reduced-width scrubber test
  catches and sign-off does not run.
* The grade's top has the survivors of the ECO top's draw, the same mutants
  on the same RTL (run record Mutants of the ECO 1 bank). The reduced-width
  scrubber test catches the scrubber's two, and the other two (a clock
  gate's test enable stuck at 1, and the event buffer's ``issue`` stuck at 1
  in ``u_bank2``) were not run by hand. Both were run by hand for release
  1.3, and both change no output (run record Survivors 7 and 102 of the top).
* The DRC deck checks a draw of windows: 36 of the bank's 72 and 96 of the
  top's 476 in each sign-off run. Two more draws (``--seed 2`` and ``--seed
  3``) passed at both levels of release 1.0 and of the grade (runs
  drc-seeds-1 and grade-drc-seeds-1), and the windows that no draw took
  were not run.
* Sign-off's comparison of the bank's RTL and netlist rests on random
  simulation for 71 of its 9,717 compare points (the pacing pipeline's high
  product), in release 1.0, in ECO 1 and in the grade, though its
  equivalence check and the project's own proofs of the placed bank, the
  ECO bank and the grade's placed and final bank pass.
* The grade's flat setup at SS is 3.4 ps, on the query inputs. Flat, the
  mean that their input delays count from takes in the banks' registers,
  whose means lie 3.5 to 10.6 ps after the top's at SS, and the top alone
  gives these inputs 11.6 ps.
* The scrubber's protection against a wrapped count at full width (2^32
  cycles) rests on the specification's derivation and the scrubber test at
  reduced widths, and no run reaches it.
