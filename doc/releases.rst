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
   * - 1.4
     - 1d18c36
     - release 1.1 laid out again with spare cells, and ECO 2 in metal
       layers on its top
     - release-5
   * - 1.4.1
     - df99cc7
     - release 1.4 on release 1.1's pins at both levels, replacing it
     - release-6
   * - 1.2.1
     - 05bbe9a
     - the 1,250 MHz grade on release 1.1's pins at both levels, replacing
       release 1.2's grade
     - release-7
   * - 1.1.1, 1.2.2, 1.3.1, 1.4.2
     - 14b387a
     - releases 1.1, 1.2.1, 1.3 and 1.4.1 with ECO 3, the class staging
       register cleared by the core reset, on their tops, replacing them
     - release-9

Releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2
--------------------------------------

Releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2 are commit 14b387a. Each is the
release before it (1.1, 1.2.1, 1.3 and 1.4.1) with ECO 3 made on its top, so
that the core reset clears the class staging register as the specification
states (Registers). In the releases before, the register has no reset, and a
``class_high[e]`` write after power-up or a core reset without a
``class_low[e]`` write of its own puts a stale or unknown low half into the
class word. The banks and their views, every pin of both levels, the
constraints, the port budget sets, outlines, grids and bump positions are
those of the releases before.

The RTL change is ``eco/staging_reset.patch`` on a copy of each product's
sources, with ``eco/staging_test.patch``, whose bench run ``staging`` writes
``class_high`` after power-up, after a core reset of minimum length and after
every bit has been staged, and reads the low half back. The run fails on the
RTL of every release before (``make eco3-fails``) and passes with every other
run on the four patched copies (``make eco3-bench``, 45 runs).
``eco/staging.tcl`` brings the change into each routed top (``make eco3``):

* releases 1.1.1, 1.2.2 and 1.3.1 get an AND2 of each staging flop's next
  state and ``reset_n`` in front of the flop and four reset drivers, 36 new
  cells on free sites with every other cell locked, and 70 nets routed again,
* release 1.4.2 is changed in the metal layers alone, on spare cells of the
  spare base. The register's shared load enable passes a spare NAND and
  inverter with ``reset_n``, and the enable's inverter into the hold term
  gives way to a spare NOR with the inverted reset, four spares and nine
  nets. Against the spare base no cell is added, removed, moved or resized,
  so its base layers are those of release 1.4.1.

Each reset input takes a leaf net of the reset tree, so no other reset path
is slowed. Sign-off's ``frozen`` check holds each top to its start layout:
ports, pins, pin order, outline, the clock tree and the mesh layers (M8, M9,
V7 and V8), with the place of every start cell in releases 1.1.1, 1.2.2 and
1.3.1 and the spare base's base layers in release 1.4.2. ``make
pins-compare`` holds the tops of releases 1.1.1, 1.2.2 and 1.4.2 to release
1.1's pins.

``make signoff`` signs off the four ECO 3 tops in place of the tops of the
releases before. It builds those as the start layouts and checks them
against the hashes of run release-7, in which they were signed off, and
their configurations stay in ``signoff/``. The own checks, power records and
hand-off views are those of the ECO 3 layouts. Releases 1.1, 1.2.1, 1.3 and
1.4.1 stay buildable from commit 8cddc03.

The figures are those of the sign-off runs of commit d9b8ace with
``--record`` (runs eco3-2, layouts equal to those of commit 14b387a), of
their flat timing and own checks, and of the banks' sign-off runs, whose
layouts are those of the releases before.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - 1.1.1
     - 1.2.2
     - 1.3.1
     - 1.4.2
   * - staging register after a core reset
     - cleared
     - cleared
     - cleared
     - cleared
     - cleared
   * - cells of the change
     - 
     - 36 new
     - 36 new
     - 36 new
     - 4 spares, none added
   * - top setup and hold slack, sign-off
     - at least 0
     - +16.9, +6.9 ps
     - +5.7, +7.7 ps
     - +11.5, +8.0 ps
     - +25.6, +7.6 ps
   * - staging flops' setup slack at SS, before and after
     - at least 0
     - 316.7, 282.9 ps
     - 214.6, 179.1 ps
     - 312.1, 278.4 ps
     - 215.9, 118.0 ps
   * - flat setup at SS and hold at FF
     - at least 0
     - +19.2, +6.8 ps
     - +9.7, +5.5 ps
     - +5.9, +8.1 ps
     - +16.4, +5.9 ps
   * - bank ports outside their budgets
     - none, the product's set unchanged
     - 0 of 68
     - 0 of 68
     - 0 of 68
     - 0 of 68
   * - static drop, both levels added
     - at most 3%
     - 0.42 + 2.21%
     - 0.43 + 2.30%
     - 0.29 + 2.00%
     - 0.42 + 2.21%
   * - engine power at the workload
     - at most 184 mW in 1.1.1 and 1.4.2
     - 181.6 mW
     - 190.2 mW
     - 225.6 mW
     - 182.1 mW
   * - top cells placed
     - 30,000 at most
     - 16,946
     - 17,751
     - 17,366
     - 17,736, with 1,053 spares, 12 of them used
   * - nets whose wires changed, by sign-off
     - 
     - 71
     - 70
     - 71
     - 43, with ECO 2's

Run release-9, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of commit a03a4bf, which holds the sources of 14b387a with later documents
and run records, passed 101 steps with none failed in 247 minutes. It gave
``SIGNOFF PASS`` with the release bars on all eleven configurations, the
four ECO 3 tops among them, with final DEFs equal to those of runs release-7
and eco3-2 and the same sign-off figures as eco3-2. ``make pins-compare``
held the pins of the ECO 3 tops of releases 1.1.1, 1.2.2 and 1.4.2 to release
1.1's, and the run wrote the hand-off of the four products (record Release
run of releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2, complete).
``runs/release-9.layouts.sha256`` holds the hashes of the fifteen final
layouts, and ``make signoff`` checks against it. An earlier run, release-8
from commit 14b387a, was stopped after 71 steps (record Release run of
releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2).

.. image:: images/rce_top_eco3_corner.png
   :width: 60%

The south-west corner of release 1.1.1's top (0 to 60 um each way) with the
36 new cells highlighted beside the staging register, drawn by ``make
eco3-images``.

.. image:: images/rce_top_metal_eco3_corner.png
   :width: 60%

The same corner of release 1.4.2's top with the four spares that ECO 3
connected.

Release 1.2.1
-------------

Release 1.2.1 is commit 05bbe9a, and replaces the layouts of release 1.2's
1,250 MHz grade. Both
levels of the grade are laid out again with every signal pin taken from
release 1.1's final layouts in place of the pin placer, as release 1.4.1's
are, so releases 1.1, 1.2.1 and 1.4.1 share their pins and the grade drops
into release 1.1's floorplan. Sign-off's ``frozen`` check of
``rce_bank_1250`` and ``rce_top_1250`` against release 1.1's final layouts
keeps ``ports``, ``pins``, ``pin_order`` and ``outline``. The RTL, the
grade's constraints, its port budgets, outlines, macro places, drop shares
and SLVT cap are those of release 1.2. The top places the event links'
bank-side registers in a band under each bank, because on release 1.1's pins
the placer left one by the west column and ``ev_valid`` at ``u_bank3`` fell
outside its budget (run record Grade on release 1.1's pins). Release 1.2
stays buildable from its commit, with its own abstracts.

From a clean checkout of it, ``make signoff SIGNOFF_ARGS=--release`` rebuilt
releases 1.0, 1.1, 1.3 and 1.4.1 with final layouts equal to those of run
release-6, built the grade with final layouts equal to those of runs
grade-pins-1 and grade-pins-2, and gave ``SIGNOFF PASS`` with the release
bars on all eleven configurations. ``make pins-compare`` passed for the spare
base, ECO 2 and the grade. Every own check passed (94 steps, 0 failed) and
the hand-off views of the four products were written, the grade's in
``build/handoff/release-1.2.1``, with nothing pending (run release-7, 111
minutes, record Release 1.2.1). ``runs/release-7.layouts.sha256`` holds the
hashes of all eleven final DEFs. Two more DRC draws passed at both levels
(run grade-drc-seeds-2).

The figures come from the signed-off grade (run record Grade on release
1.1's pins), layouts of commit 4143904 recorded by ``--record`` in
``runs/signoff.csv``, and from their flat timing and own checks. The bank is
run grade-pins-1 and the top run grade-pins-2.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.2.1
     - run
   * - core clock
     - 1.25 GHz
     - 0.800 ns
     -
   * - pins, pin order, ports and outline
     - release 1.1's, at both levels
     - sign-off's ``frozen`` check passes at both levels
     - grade-pins-1, grade-pins-2
   * - event and query rates, answer latency, rate loop
     - 1.0, 1.0, at most 9 and 18 cycles
     - 1.0000, 1.0000, 7 and 16
     - grade-pins-1, grade-pins-2
   * - bank setup and hold slack, extracted
     - at least 0
     - +24.6 ps at SS, +6.5 ps at FF
     - grade-pins-1
   * - top setup and hold slack, extracted
     - at least 0
     - +5.7 ps at SS, +7.7 ps at FF
     - grade-pins-2
   * - query inputs at the top, setup at SS and hold at FF
     - at least 0
     - +3.6 ps and +9.8 ps
     - grade-pins-2 (``make interface-timing``)
   * - flat timing across both levels, both modes
     - setup and hold met at SS and FF
     - setup +9.8 ps at SS and +130.4 ps at FF, hold +5.5 ps at FF and +27.3
       ps at SS
     - grade-pins-2
   * - bank port budgets
     - the grade's set, unchanged, held at all four instances
     - 0 of 68 delays outside it, at least 18.3 ps from each budget
     - grade-pins-2
   * - static drop
     - 3% in all (0.5% bank, 2.5% top)
     - bank 0.43%, top 2.30% (2.73% added)
     - grade-pins-1, grade-pins-2
   * - power at the workload
     - none
     - bank 40.4 mW, engine 190.2 mW
     - grade-pins-1, grade-pins-2
   * - bank clock means against the top's
     - within 15 ps
     - -12.4 to -6.0 ps at SS, -7.5 to -1.9 ps at FF
     - own checks on grade-pins-2
   * - port registers against their level's mean
     - within 40 ps
     - bank 3.7 ps, top 9.4 ps
     - grade-pins-1, grade-pins-2
   * - SLVT share
     - at most 35%
     - bank 8.0%, top 9.8%
     - own checks on grade-pins-2
   * - outlines
     - those of release 1.1
     - bank 57.888 x 113.940 um, top 335.664 x 139.860 um, channels 10.776
       to 10.800 um
     - grade-pins-2
   * - bank cells
     - 28,000 at most
     - 13,111 synthesized, 14,947 placed
     - grade-pins-1
   * - top cells of its own
     - 30,000 at most
     - 12,764 synthesized, 17,715 placed
     - grade-pins-2
   * - mutants caught
     - 85% and 70%
     - bank 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20
     - grade-pins-1, grade-pins-2

.. image:: images/rce_top_1250_final.png
   :width: 100%

The grade's routed top on release 1.1's pins, drawn by ``make image
LEVEL=rce_top GRADE=_1250 BUILD=build/grade1250 IMAGE_STAGE=final``.

Release 1.4.1
-------------

Release 1.4.1 is commit df99cc7, and replaces release 1.4. It is release 1.1
laid out again with
spare cells at both levels (the spare base), with ECO 2 made on the spare
base's top in the metal layers alone, as release 1.4 was, and with every
signal pin of both levels taken from release 1.1's final layouts in place of
the pin placer (specification, Spare cells and ECO 2). Sign-off's ``frozen``
check of ``rce_bank_spare`` and ``rce_top_spare`` against release 1.1's
final layouts keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, and
``rce_top_metal`` keeps them against the spare base's top.

From a clean checkout of it, ``make signoff SIGNOFF_ARGS=--release`` rebuilt
releases 1.0 to 1.3 with final layouts equal to those of run release-5,
wrote release 1.1's pin tables again from its layouts and found them equal
to the committed ones, built the spare base and ECO 2 with final layouts
equal to those of runs spare-base-2 and eco2-metal-2, and gave ``SIGNOFF
PASS`` with the release bars on all eleven configurations. Every own check
passed (94 steps, 0 failed) and the hand-off views of the four products were
written, with nothing pending (run release-6, 111 minutes, record Release
1.4.1). ``runs/release-6.layouts.sha256`` holds the hashes of all eleven
final DEFs.

The figures come from the signed-off spare base (run record Spare base on
release 1.1's pins) and ECO 2 (run record ECO 2 again), layouts of the working
tree at commit e80398d recorded by ``--record`` in ``runs/signoff.csv``, and
from their flat timing and own checks.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.4.1
     - run
   * - core clock
     - 1.19 GHz
     - 0.840 ns
     -
   * - pins, pin order, ports and outline
     - release 1.1's, at both levels
     - sign-off's ``frozen`` check passes at both levels and on ECO 2
     - spare-base-2, eco2-metal-2
   * - event and query rates, answer latency, rate loop
     - 1.0, 1.0, at most 9 and 18 cycles
     - 1.0000, 1.0000, 7 and 16
     - spare-base-2, eco2-metal-2
   * - bank setup and hold slack, extracted
     - at least 0
     - +26.7 ps at SS, +5.5 ps at FF
     - spare-base-2
   * - top setup and hold slack, extracted
     - at least 0
     - spare base +23.8 and +7.6 ps, with ECO 2 +25.6 and +7.6 ps
     - spare-base-2, eco2-metal-2
   * - flat timing across both levels, both modes
     - setup and hold met at SS and FF
     - setup +16.4 ps at SS, hold +5.9 ps at FF, with ECO 2 alike
     - spare-base-2, eco2-metal-2
   * - bank port budgets
     - the release's set, held at all four instances
     - none outside it, least hold slack at a port 23.5 ps
     - spare-base-2, eco2-metal-2
   * - static drop
     - 3% in all (0.5% bank, 2.5% top)
     - bank 0.42%, top 2.21% (2.63% added)
     - spare-base-2
   * - power at the workload
     - bank at most 39.0 mW, engine at most 184 mW
     - bank 38.61 mW, engine 182.11 mW, spares 0.1 and 0.3 uW
     - spare-base-2, eco2-metal-2
   * - bank clock means against the top's
     - within 15 ps
     - -7.9 to +1.6 ps at SS, +1.7 to +8.5 ps at FF
     - spare-base-2
   * - port registers against their level's mean
     - within 42 ps
     - bank 3.3 ps, top 9.0 ps
     - spare-base-2
   * - SLVT share
     - at most 35%
     - bank 10.2%, top 12.5%
     - spare-base-2
   * - outlines
     - those of release 1.1
     - bank 57.888 x 113.940 um, top 335.664 x 139.860 um, channels 10.776
       to 10.800 um
     - spare-base-2
   * - cells, logic and spares
     - bank at most 28,000, top at most 30,000
     - bank 13,611 and 360, top's own 16,683 and 1,053
     - spare-base-2
   * - spare reach
     - bank 11 um, top 14.5 um
     - 10.25 and 13.81 um
     - spare-base-2
   * - ECO 2 in metal layers
     - no cell added, removed, moved or resized
     - 0, 0, 0 and 0, 8 spares used, 31 nets rerouted by the stage (34
       with changed wires by sign-off's count)
     - eco2-metal-2

The spare base keeps the top's mutant survivors 7, 91, 92 and 102 of release
1.1 (runs mutants-2, mutants-3), and its bank's draw leaves four scrubber
mutants (1, 9, 13 and 99), which only the reduced-width scrubber test sees
(Open items). ECO 2's bench, coverage and mutants are those of run record
ECO 2 function checks, with the same sources.

.. image:: images/rce_top_spare_final.png
   :width: 100%

The spare base's top, drawn by ``make spare-images`` with wires and fill
hidden: the spare groups in the highlight colour over the cell outlines.

Release 1.4
-----------

Release 1.4 is commit 1d18c36, replaced by release 1.4.1. It is release 1.1
laid out again with spare cells at both levels (the spare base), with ECO 2
made on the spare base's top in the metal layers alone (specification, Spare
cells and ECO 2). Its pin placer placed the pins of both levels anew, so
they are not release 1.1's (Integration notes, Pins of release 1.4). It stays
buildable from its commit. From a
clean checkout of it, ``make signoff SIGNOFF_ARGS=--release`` rebuilt
releases 1.0 to 1.3 with final layouts equal to those of run release-4,
built the spare base and ECO 2 with final layouts equal to those of runs
spare-base-1 and eco2-metal-1, and gave ``SIGNOFF PASS`` with the release
bars on all eleven configurations. Every own check passed (91 steps, 0
failed) and the hand-off views of the four products were written, with
nothing pending (run release-5, 95 minutes, record Release 1.4).
``runs/release-5.layouts.sha256`` holds the hashes of all eleven final DEFs. Its configurations are
``rce_bank_spare``, ``rce_top_spare`` and ``rce_top_metal``. The bank of
release 1.4 is the spare base's, and its top is the spare base's top with
ECO 2.

The figures come from the signed-off spare base (run record Spare base) and
ECO 2 (run record ECO 2 in metal layers), layouts of the working tree
recorded by ``--record`` in ``runs/signoff.csv``, and from their flat timing
and own checks.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.4
     - run
   * - core clock
     - 1.19 GHz
     - 0.840 ns
     -
   * - event and query rates, answer latency, rate loop
     - 1.0, 1.0, at most 9 and 18 cycles
     - 1.0000, 1.0000, 7 and 16
     - spare-base-1, eco2-metal-1
   * - bank setup and hold slack, extracted
     - at least 0
     - +27.0 ps at SS, +6.4 ps at FF
     - spare-base-1
   * - top setup and hold slack, extracted
     - at least 0
     - spare base +25.6 and +5.4 ps, with ECO 2 +23.8 and +5.4 ps
     - spare-base-1, eco2-metal-1
   * - flat timing across both levels, both modes
     - setup and hold met at SS and FF
     - setup +21.5 ps at SS, hold +5.8 ps at FF, with ECO 2 alike
     - spare-base-1, eco2-metal-1
   * - bank port budgets
     - the release's set, held at all four instances
     - 0 of 68 delays outside it, least hold slack at a port 24.4 ps
     - spare-base-1, eco2-metal-1
   * - static drop
     - 3% in all (0.5% bank, 2.5% top)
     - bank 0.42%, top 2.23% (2.65% added)
     - spare-base-1
   * - power at the workload
     - bank at most 39.0 mW, engine at most 184 mW
     - bank 38.68 mW, engine 182.29 mW, spares 0.1 and 0.3 uW
     - spare-base-1, eco2-metal-1
   * - bank clock means against the top's
     - within 15 ps
     - -3.9 to -1.7 ps at SS, -1.3 to +1.0 ps at FF
     - spare-base-1
   * - port registers against their level's mean
     - within 42 ps
     - bank 3.4 ps, top 6.8 ps
     - spare-base-1
   * - SLVT share
     - at most 35%
     - bank 6.9%, top 8.1%
     - spare-base-1
   * - outlines
     - those of release 1.1
     - bank 57.888 x 113.940 um, top 335.664 x 139.860 um, channels 10.776
       to 10.800 um
     - spare-base-1
   * - cells, logic and spares
     - bank at most 28,000, top at most 30,000
     - bank 14,034 and 360, top's own 17,491 and 1,023
     - spare-base-1
   * - spare reach
     - bank 11 um, top 14.5 um
     - 10.48 and 13.94 um
     - spare-base-1
   * - ECO 2 in metal layers
     - no cell added, removed, moved or resized
     - 0, 0, 0 and 0, 8 spares used, 31 nets rerouted
     - eco2-metal-1

The spare base keeps the top's mutant survivors 7, 91, 92 and 102 of release
1.1 (runs mutants-2 and mutants-3), and ECO 2's bench, coverage and mutants
are those of run record ECO 2 function checks.

The pictures of the spare base in these documents are release 1.4.1's;
``make spare-images`` at commit 1d18c36 draws release 1.4's.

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

Later commits add records, documents and one step of ``make signoff``, which
proves that the top's survivors 7 and 102 change no output (``make
mutants-proof``). That step passed when run on its own at commit 07655a7.

The derivative's figures come from its signed-off bank and top (runs
f2048-bank-4 and f2048-top-5, layouts of commit 2ffcb5a) and from their flat
timing (run f2048-flat-2). It has die limits of its own and no power goal.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - derivative of 2,048 flows
     - run
   * - core clock
     - 1.19 GHz
     - 0.840 ns
     -
   * - event rate
     - 1.0 a cycle
     - 1.0000
     - f2048-top-5
   * - query rate
     - 1.0 a cycle
     - 1.0000
     - f2048-top-5
   * - pacing answer latency
     - at most 9 cycles
     - 7
     - f2048-top-5
   * - rate loop
     - at most 18 cycles
     - 16
     - f2048-bank-4
   * - bank setup slack, SS, extracted
     - at least 0
     - +25.3 ps
     - f2048-bank-4
   * - bank hold slack, FF, extracted
     - at least 0
     - +7.8 ps
     - f2048-bank-4
   * - top setup slack, SS, extracted
     - at least 0
     - +11.5 ps
     - f2048-top-5
   * - top hold slack, FF, extracted
     - at least 0
     - +8.0 ps
     - f2048-top-5
   * - query inputs at the top, setup at SS and hold at FF
     - at least 0
     - +14.1 ps and +21.1 ps
     - f2048-top-5 (``make interface-timing``)
   * - flat timing across both levels, both modes
     - setup and hold met at SS and FF
     - setup +5.9 ps at SS and +136.2 ps at FF, hold +8.1 ps at FF and +28.2
       ps at SS
     - f2048-flat-2
   * - bank port budgets
     - one set, one rebudget, held at all four instances
     - first set and one rebudget (from run f2048-flat-1), 0 of 68 delays
       outside the rebudget, least margin 7.3 ps
     - f2048-flat-2
   * - static drop
     - 3% in all (0.5% bank, 2.5% top)
     - bank 0.29%, top 2.00% (2.29% added)
     - f2048-bank-4, f2048-top-5
   * - power at the workload
     - none
     - bank 49.6 mW, engine 225.6 mW
     - f2048-bank-4, f2048-top-5
   * - bank clock means against the top's
     - within 15 ps
     - -12.8 to +2.4 ps at SS, -14.0 to +6.7 ps at FF
     - own checks on f2048-top-5
   * - port registers against their level's mean
     - within 42 ps
     - bank 1.7 ps, top 6.0 ps
     - f2048-bank-4, f2048-top-5
   * - SLVT share
     - at most 35%
     - bank 5.9%, top 7.6%
     - own checks on f2048-top-5
   * - bank outline
     - 1:2, 54% at RTL freeze, die at most 9,300 um2
     - 68.472 x 135.000 um die (9,243.7 um2), 54.2% at floorplan, 58.2%
       routed
     - f2048-bank-4
   * - top outline
     - about 2.4:1, channels at most 12 um, die at most 63,000 um2
     - 386.208 x 160.920 um (62,149 um2), channels 10.776 to 10.824 um,
       66.4%
     - f2048-top-5
   * - bank cells
     - 21,000 estimated, 28,000 at most
     - 13,537 synthesized, 15,126 placed
     - f2048-bank-4
   * - top cells of its own
     - 15,000 estimated, 30,000 at most
     - 12,761 synthesized, 17,330 placed
     - f2048-top-5
   * - coverage, lines and branches
     - 90%
     - bank 99.3% and 99.2%, top 99.2% and 98.8%
     - f2048-bank-4, f2048-top-5
   * - mutants caught
     - 85% and 70%
     - bank 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20
     - f2048-bank-4, f2048-top-5
   * - hold cells at the top
     -
     - not counted
     -

Release 1.2
-----------

Release 1.2 is commit c4a7f10, and its grade is replaced by release 1.2.1.
The grade's pin placer placed its pins anew, so they are not release 1.1's
(Integration notes, Speed grade 1,250 MHz). It stays buildable from its
commit. From a clean checkout of it, ``make signoff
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

The grade's figures come from its signed-off bank and top (runs grade-bank-2
and grade-top-5) and from their flat timing (run grade-flat-2). Where its
limits differ from those of release 1.1, the grade's own are given.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - 1,250 MHz grade
     - run
   * - core clock
     - 1.25 GHz
     - 0.800 ns
     -
   * - event rate
     - 1.0 a cycle
     - 1.0000
     - grade-top-5
   * - query rate
     - 1.0 a cycle
     - 1.0000
     - grade-top-5
   * - pacing answer latency
     - at most 9 cycles
     - 7
     - grade-top-5
   * - rate loop
     - at most 18 cycles
     - 16
     - grade-bank-2
   * - bank setup slack, SS, extracted
     - at least 0
     - +28.0 ps
     - grade-bank-2
   * - bank hold slack, FF, extracted
     - at least 0
     - +6.4 ps
     - grade-bank-2
   * - top setup slack, SS, extracted
     - at least 0
     - +12.5 ps
     - grade-top-5
   * - top hold slack, FF, extracted
     - at least 0
     - +7.7 ps
     - grade-top-5
   * - query inputs at the top, setup at SS and hold at FF
     - at least 0
     - +11.6 ps and +17.0 ps
     - grade-top-5 (``make interface-timing``)
   * - flat timing across both levels, both modes
     - setup and hold met at SS and FF
     - setup +3.4 ps at SS and +125.5 ps at FF, hold +6.9 ps at FF and +28.3
       ps at SS
     - grade-flat-2
   * - bank port budgets
     - one set, one rebudget, held at all four instances
     - first set of the grade, not changed, 0 of 68 delays outside it
     - grade-flat-2
   * - static drop
     - 3% in all (0.5% bank, 2.5% top)
     - bank 0.43%, top 2.32% (2.75% added)
     - grade-bank-2, grade-top-5
   * - power at the workload
     - none
     - bank 40.5 mW, engine 191.0 mW
     - grade-bank-2, grade-top-5
   * - bank clock means against the top's
     - within 15 ps
     - +3.5 to +10.6 ps at SS, +7.3 to +11.7 ps at FF
     - own checks on grade-top-5
   * - port registers against their level's mean
     - within 40 ps
     - bank 3.4 ps, top 11.1 ps
     - grade-bank-2, grade-top-5
   * - SLVT share
     - at most 35%
     - bank 8.6%, top 9.1%
     - own checks on grade-top-5
   * - bank outline
     - 1:2, 54% at RTL freeze
     - outline of release 1.1, 62.3% routed
     - grade-bank-2
   * - top outline
     - about 2.4:1, channels at most 12 um
     - outline and channels of release 1.1, 65.5%
     - grade-top-5
   * - bank cells
     - 21,000 estimated, 28,000 at most
     - 13,111 synthesized, 15,026 placed
     - grade-bank-2
   * - top cells of its own
     - 15,000 estimated, 30,000 at most
     - 13,837 synthesized, 18,382 placed
     - grade-top-5
   * - coverage, lines and branches
     - 90%
     - bank 99.3% and 99.2%, top 99.2% and 98.7%
     - grade-bank-2, grade-top-5
   * - mutants caught
     - 85% and 70%
     - bank 27 of 30 and 19 of 20, top 29 of 30 and 17 of 20
     - grade-bank-2, grade-top-5
   * - hold cells at the top
     -
     - 1,032 in all
     - grade-top-5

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
``[frozen]`` table and met its power goal, as did the unchanged top on it.
The ECO bank's netlist is proved equal to the patched RTL, every run of the
release's benches passes on the patched RTL, and flat timing of the ECO
levels meets setup and hold at SS and FF in both modes on the unchanged
budgets.

Most figures of release 1.1 come from run release-2 (commit eb15190), which
signed off the ECO levels. The others come from the runs of release 1.0
that the table names, and where ECO 1 moved a figure, that of release 1.0 is
given in parentheses.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 1.1
     - run, commit
   * - core clock
     - 1.19 GHz
     - 0.840 ns
     -
   * - event rate
     - 1.0 a cycle
     - 1.0000
     - top-signoff-4, 81f1d4a
   * - query rate
     - 1.0 a cycle
     - 1.0000
     - top-signoff-4, 81f1d4a
   * - pacing answer latency
     - at most 9 cycles
     - 7
     - top-signoff-4, 81f1d4a
   * - rate loop
     - at most 18 cycles
     - 16
     - bank-signoff-4, 43bfc92
   * - bank setup slack, SS, extracted
     - at least 0
     - +24.2 ps (release 1.0: +25.3 ps)
     - release-2, eb15190
   * - bank hold slack, FF, extracted
     - at least 0
     - +6.7 ps
     - release-2, eb15190
   * - top setup slack, SS, extracted
     - at least 0
     - +16.9 ps
     - release-2, eb15190 (release 1.0: top-signoff-4)
   * - top hold slack, FF, extracted
     - at least 0
     - +6.9 ps
     - release-2, eb15190 (release 1.0: top-signoff-4)
   * - flat timing across both levels, both modes
     - setup and hold met at SS and FF
     - setup +19.2 ps at SS and +151.3 ps at FF, hold +6.8 ps at FF and
       +26.4 ps at SS
     - release-2, eb15190 (release 1.0: rebudget-1, 237ac9c)
   * - bank port budgets
     - one set, one rebudget, held at all four instances
     - 0 of 68 delays outside their budget, least margin 6.2 ps
     - rebudget-1, 237ac9c
   * - static drop
     - 3% in all (0.5% bank, 2.5% top)
     - bank 0.42%, top 2.21% (2.63% added)
     - release-2, eb15190
   * - power at the workload
     - bank at most 39.0 mW, engine at most 184 mW (goals of ECO 1)
     - bank 38.6 mW, engine 181.6 mW (release 1.0: 41.8 and 194.7 mW)
     - release-2, eb15190
   * - bank clock means against the top's
     - within 15 ps
     - -10.4 to -8.1 ps at SS, -13.3 to -6.7 ps at FF
     - own checks (``make own-checks``), c9792a7
   * - port registers against their level's mean
     - within 42 ps
     - bank 3.4 ps, top 14.2 ps
     - bank-signoff-4, top-signoff-4
   * - SLVT share
     - at most 35%
     - bank 10.6%, top 7.2%
     - own checks (``make own-checks``), c9792a7
   * - bank outline
     - 1:2, 54% at RTL freeze
     - 57.888 x 113.940 um die (6,595.8 um2), 54.3% at floorplan, 59.6%
       routed
     - bank-signoff-4
   * - top outline
     - about 2.4:1, channels at most 12 um
     - 335.664 x 139.860 um (46,946 um2), channels 10.8 um, 65.2%
     - top-signoff-4
   * - bank cells
     - 21,000 estimated, 28,000 at most
     - 12,136 synthesized, 13,530 placed (release 1.0: 12,116 and 13,472)
     - release-2, eb15190 (release 1.0: bank-signoff-4)
   * - top cells of its own
     - 15,000 estimated, 30,000 at most
     - 11,705 synthesized, 16,910 placed
     - release-2, eb15190 (the layout of top-signoff-4)
   * - coverage, lines and branches
     - 90%
     - bank 99.3% and 99.2%, top 99.2% and 98.7%
     - bank-signoff-4, top-signoff-4
   * - mutants caught
     - 85% and 70%
     - ECO bank 27 of 30 and 19 of 20, top on it 29 of 30 and 17 of 20
       (release 1.0: bank 28 and 19, top 29 and 19)
     - mutants-2, mutants-1
   * - hold cells at the top
     -
     - 382 behind the inputs (was 802), of 1,097 in all
     - top-hold-1, 81f1d4a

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

Figures
-------

Placed cells leave out the tap cells in every table. Paths through the
memories and the memories' power rest on typical-only views and stated
figures, so those figures are estimates. The flow extracts every corner with
the one set of RC rules that the kit gives. Each top is signed off against
its bank's Liberty views, which a ``[[rebuilt]]`` entry holds to that bank's
layout. Flat timing is the project's own check, not part of the sign-off
command.

``runs/signoff.csv`` holds the recorded figures of the signed-off
configurations. ``runs/runs.csv`` gives every run the stage that it reached,
its slack, hold, overflow, DRC count and area, and the record of each run
that decided something has excerpts of the sign-off reports.

Building
--------

Each product is built in a folder of its own under ``build/``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make``
     - every product to GDS and its hand-off views: release 1.1.1 in
       ``build/handoff/release-1.1.1``, the grade of release 1.2.2 in
       ``build/handoff/release-1.2.2``, the derivative of release 1.3.1 in
       ``build/handoff/release-1.3.1`` and release 1.4.2 in
       ``build/handoff/release-1.4.2`` (GDS, bank LEF and Liberty, netlists,
       SPEF, stand-alone SDC, flat timing reports, budget record and a
       manifest)
   * - ``make signoff``
     - every level of every product from a clean checkout to GDS with ECO 3
       on every top, the sign-off command on all eleven configurations
       (release 1.0's levels, each product's bank, the spare base's top and
       the four ECO 3 tops), the check of the final layouts of releases 1.0
       to 1.4.1 against run release-7, and the own checks of each product on
       its ECO 3 layouts
   * - ``make gds LEVEL=rce_bank``
     - synthesis, floorplan, power grid, scan, placement, clock tree,
       routing, fill and GDS of the bank
   * - ``make bank-abstract``
     - the bank's abstract LEF and SS, TT and FF timing views
   * - ``make bank-views``
     - copies those views into ``views/rce_bank``, where they are committed
   * - ``make eco``
     - ECO 1 in ``build/eco1``: the patched sources in
       ``build/eco1/source``, their synthesis, the patch in the routed bank,
       its views and the top on it
   * - ``make eco-equivalence``, ``eco-scrubber``, ``eco-image``
     - the ECO bank's netlist proved equal to the patched RTL, the patched
       scrubber test at reduced widths, the ECO bank's picture
   * - ``make grade``
     - the grade in ``build/grade1250`` (``grade-bank``, ``grade-views`` and
       ``grade-top``), the bank and top to GDS on the grade's constraints
       and settings
   * - ``make gds LEVEL=... GRADE=_1250 BUILD=build/grade1250``
     - one level of the grade, and any own check takes ``GRADE=_1250
       BUILD=build/grade1250`` in the same way
   * - ``make f2048``
     - the derivative in ``build/f2048``: ``f2048-source`` (release 1.1's
       sources with the patches of ``f2048/`` in ``build/f2048/source``),
       ``f2048-bank``, ``f2048-views`` and ``f2048-top``
   * - ``make gds LEVEL=... GRADE=_f2048 BUILD=build/f2048``
     - one level of the derivative
   * - ``make f2048-scrubber``, ``f2048-scrubber-fails``,
       ``f2048-check-floorplan``, ``f2048-equivalence``
     - the derivative's scrubber test at ``TIME_BITS`` 15 and its failing
       case on the release 1.0 scrubber, the floorplan check of its bank,
       and its bank netlist proved equal to the RTL
   * - ``make interface-timing LEVEL=rce_top``
     - setup and hold of the top's feedback, query and answer interfaces at
       SS, TT and FF on the final layout
   * - ``make port-timing LEVEL=...``
     - worst setup and hold of each interface of a placed level at SS with
       ideal clocks
   * - ``make spare``, ``make metal``
     - the spare base in ``build/spare`` and ECO 2 on its top in
       ``build/eco2``
   * - ``make eco3``
     - ECO 3 in ``build/eco3``: the patched copies of the sources in
       ``build/eco3/source-*``, and for each product (``eco3-release``,
       ``eco3-grade``, ``eco3-f2048``, ``eco3-spare``) the synthesis of its
       patched RTL and its top with the change in ``build/eco3/PRODUCT``,
       beside a link to its bank
   * - ``make eco3-bench``, ``eco3-fails``, ``eco3-images``
     - every top bench run of the four patched copies, the staging run's
       failure on each released RTL, and the pictures of the changed corner
   * - ``make pin-tables``, ``pin-tables-check``, ``pins-compare``
     - release 1.1's pin tables in ``flow/pins/``, the same tables written
       again from the rebuilt layouts and compared, and sign-off's
       ``frozen`` check of the spare base, ECO 2, the grade and the ECO 3
       tops of releases 1.1.1, 1.2.2 and 1.4.2 against release 1.1's final
       layouts, which fails on a moved pin
   * - ``make compare-sdc LEVEL=...``
     - worst slack of the final layout with the committed and with the
       hand-off constraints
   * - ``make scan-sim``, ``reset-sim``, ``flat-timing``
     - scan shift through every chain, reset from an unknown state, and flat
       timing across both levels with every bank port against its budget
   * - ``make check-floorplan LEVEL=...``
     - floorplan, pin, macro, scan and layer targets of a placed level
   * - ``make slvt LEVEL=...``
     - SLVT share of the netlist and the placement
   * - ``make equivalence LEVEL=rce_bank``, ``equivalence-final``
     - the placed or the final netlist proved equal to the RTL
   * - ``make size``
     - the bank synthesized at 128, 256 and 512 flows
   * - ``make image LEVEL=... IMAGE_STAGE=final``
     - a layout picture in ``doc/images/``
   * - ``tests/scrubber/run.sh``
     - the scrubber test of release 1.0 at reduced counter widths

``make ci`` runs the bench, coverage, mutants and design checks of both
levels through the sign-off command, the bank's flow to placement with its
checks, the negative case of the floorplan check, equivalence of the placed
bank, and the sign-off command's early run at both levels. For ECO 1 it adds
the design and bench checks of the two ECO configurations, the patched
scrubber test with its failing case on the release 1.0 scrubber, and the
generation of the ECO patch, which needs ``z3`` (installed by ``.ci/run``).
For the grade it adds the design and bench checks of its two configurations,
and its bank through placement with the equivalence of the placed netlist
and the early run. For the derivative it adds the lock, design and bench
checks of both configurations, the scrubber test with its failing case, and
the bank through placement with the floorplan check and its failing case,
equivalence of the placed netlist and the early run. For ECO 3 it adds the
patched sources, the lock, design and bench checks of the four ECO 3
configurations, and the staging run's failure on each released RTL. It ends
with the count of passed and failed steps.

Open items
----------

These items stay open in release 1.1 and the grade, and so in releases 1.2
and 1.3. None of them is a failed check.

* Four mutants of the ECO bank in the scrubber and its read enables, and two
  of the cadence in the top's draw, which no full-width bench run can see.
  Only the reduced-width scrubber test catches them, and sign-off does not
  run it. Two more in the top's draw (a clock gate's test enable, and a
  register of the event pipeline loaded in every cycle) were not run by hand
  (run record Mutants of the ECO 1 bank).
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
  1.3. Neither changes an output, as the proofs at their modules and the
  top's outputs in every bench run show, but both stay survivors in the
  sign-off command's own count (run record Survivors 7 and 102 of the top).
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
* In release 1.2 the grade's flat setup at SS is 3.4 ps, on the query
  inputs. Flat, the mean that their input delays count from takes in the
  banks' registers, whose means lie 3.5 to 10.6 ps after the top's at SS,
  and the top alone gives these inputs 11.6 ps. Release 1.2.1 replaces it.
* The scrubber's protection against a wrapped count at full width (2^32
  cycles) rests on the specification's derivation and the scrubber test at
  reduced widths, and no run reaches it.

These items are open in the derivative of release 1.3.

* Bank mutants 1, 9, 13 and 99 and top mutants 92 and 93 change only the
  scrubber. The full-width benches cannot show them. The scrubber test at
  ``TIME_BITS`` 15 catches every one, but sign-off cannot run that test (run
  record Derivative function checks).
* Top mutants 17 (the upper half's read enable held high) and 103 (the event
  pipeline's utilization register loaded in every cycle) change no output in
  any bench run, and sign-off did not prove them equivalent (run record
  Derivative function checks). Mutant 103 is the release's mutant 102 in the
  same module, proved at the release's widths (run record Survivors 7 and
  102 of the top). Mutant 17 is caught by the test of the 256-word wrapper's
  clock gates (``make f2048-read-gates``), which sign-off's bench set cannot
  hold, so sign-off still counts it a survivor (run record Top mutant 17 of
  the derivative).
* Flat setup at SS is 5.9 ps, on the top's hop lane, where sign-off reads
  11.5 ps on the top alone. The difference was not traced path by path (run
  f2048-flat-2).
* The DRC deck checked 36 of the bank's 98 windows and 133 of the top's 663.
  The windows outside that draw were not run (runs f2048-bank-4 and
  f2048-top-5).

These items are open in release 1.4.

* The spare base's top keeps release 1.1's survivors (mutants 7, 91, 92 and
  102), and ECO 2's draw the same four, as in the items above.
* The top's spares take 5.2% of its cell area (1,023 cells in 67 groups)
  against a first estimate of about 3%, because the channels between the
  banks, which that estimate left out, take 15 groups (Floorplan, Spare
  cells).
* ECO 2's final netlist is proved equal to the synthesis of the patched RTL,
  and to the patched RTL itself at every compare point but 252 of the hop
  lanes, which sign-off's comparison leaves to random cycles in the spare
  base alike. An own proof of the whole top was inconclusive and is not
  run (run record ECO 2 in metal layers).
* The DRC deck checks a draw of windows at each level. Two more draws passed
  on the spare base's bank and the ECO 2 top (run drc-seeds-2), and the
  windows that no draw took were not run.

* Its pins are not release 1.1's (Integration notes, Pins of release 1.4).
  Release 1.4.1 replaces it.

These items are open in release 1.2.1.

* The bank and top keep the survivors of release 1.2's grade, bank mutants
  1, 9, 13 and 99 and top mutants 7, 91, 92 and 102, as in the items above.
* The top's setup at SS on the query inputs is its thinnest figure: 5.7 ps
  by sign-off and 3.6 ps by ``make interface-timing``, where a hold cell
  added by the routed repair takes 31.8 ps. The window between setup at SS
  and hold at FF on these inputs is 13.4 ps, against 28.6 ps in release 1.2.
  Flat they keep 9.8 ps, because the banks' means now lie 6.0 to 12.4 ps
  before the top's at SS (run record Grade on release 1.1's pins).
* The DRC deck checks a draw of windows at each level. Two more draws passed
  at both levels (run grade-drc-seeds-2), and the windows that no draw took
  were not run.

These items are open in release 1.4.1.

* The spare base's top keeps release 1.1's survivors (mutants 7, 91, 92 and
  102), and ECO 2's draw the same four, as in the items above. The bank's
  draw leaves four scrubber mutants, which only the reduced-width scrubber
  test sees.
* The top's spares take 5.4% of its cell area (1,053 cells in 69 groups)
  against a first estimate of about 3%, for the reason given for release
  1.4. Two of its three reach groups were legalized about 11 and 12.4 um
  from their points (Floorplan, Spare cells).
* ECO 2's final netlist is proved equal to the synthesis of the patched RTL
  (sign-off's ``equiv``), and to the patched RTL itself at every compare
  point but 173 of the hop lanes, which sign-off's comparison leaves to
  random cycles, 168 in the spare base (run record ECO 2 again).
* The DRC deck checks a draw of windows at each level. Two more draws passed
  on the spare base's bank and the ECO 2 top (run drc-seeds-3), and the
  windows that no draw took were not run.

These items are open in releases 1.1.1, 1.2.2, 1.3.1 and 1.4.2.

* The items of the release before stay open in each. The tops' mutant draws
  leave the same survivors as before (7, 91, 92 and 102 in releases 1.1.1,
  1.2.2 and 1.4.2, and 17, 92, 93 and 103 in release 1.3.1).
* Sign-off's ``equiv`` proves each final netlist equal to the synthesis of
  its patched RTL with no point open. Its ``rtl`` comparison with the patched
  RTL left 428, 435, 335 and 435 points of the hop lanes to random cycles in
  runs eco3-2, where release 1.4.1's ECO 2 top left 173. Those runs shared
  the machine four at a time.
* The staging run fails on the released RTL in the four-state simulator by
  ``make eco3-fails``. Its failure in the two-state simulation that sign-off
  runs was shown once by hand, on release 1.1's RTL, where the power-up case
  fails only with the random start that the design files give it. No make
  step repeats it.
* The grade's ECO 3 top keeps release 1.1's pins by ``make pins-compare``,
  and its sign-off's ``frozen`` table holds it to release 1.2.1's top.
* On the grade's ECO 3 top ``make interface-timing`` gives the query inputs
  4.6 ps of setup at SS and 9.9 ps of hold at FF (release 1.2.1: 3.6 and
  9.8 ps). The outside delays count from a clock reference register that
  the constraints' helper picks on the layout, and on the ECO 3 top it picks
  ``u_event_link3.ev_data[52]`` in place of ``u_event_link0.west_data[19]``.
  Sign-off's 5.7 ps on the top is unchanged.
* The DRC deck checks a draw of windows on each ECO 3 top, and no other draw
  was run on them.
