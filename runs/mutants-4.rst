Top mutant 17 of the derivative
===============================

In the derivative, each 256-word state array is ``rce_rf_1r1w`` at
``DEPTH`` 256: two ``fakeregfile_128x64`` with a read and a write clock gate
for each half (Rate control engine specification, Derivative of 2,048 flows,
Arrays of 256 words). Mutant 17 of the top's sign-off draw in
``build/signoff/rce_top_f2048.function`` survived all ten runs of the top
bench:

.. code-block:: text

    17,all,survived,,../../var/cache/rce-f2048/f2048/source/rtl/rce_rf_1r1w.sv:85: u_bank2.u_pacing0.g_macro.g_half[1].half_read stuck at 1

With ``half_read`` at 1 the upper macro of bank 2's pacing array 0 has its
read gate enabled and ``ren_in`` high in every cycle, so it is read on every
edge. The select register loads only with a read, and the pacing pipeline
takes the read data in the cycle after its own read, so no output of the
top changes. The cost is power alone, at most about 1.6 mW at 840 ps, with
the 1.345 pJ of an edge given under Clocking in the specification.

Test
----

``tests/read_gates/rce_rf_gates_tb.sv`` is a testbench of ``rce_rf_1r1w``
at ``DEPTH`` 256, built from the derivative's sources in
``build/f2048/source`` with the macro model and the clock gate cell model.
It writes all 256 words and then runs 20,000 random cycles, each with a read
and a write at 60% apiece, over both halves, with random masks and one write
in eight aimed at the word being read. ``scan_en`` is held at 0, and inputs
are driven unknown while their enable is low. At each falling edge it
checks the following.

.. list-table::
   :header-rows: 1

   * - check
     - message on a failure
   * - each read word against a reference array, the old word on a
       write to the same word
     - ``word N read as ..., expected ...``
   * - rising edges at ``rclk`` of each macro, one exactly where a read
       addresses that half, else none
     - ``read clock of half H rose N times for M reads addressing it``
   * - rising edges at ``wclk`` of each macro, likewise for writes
     - ``write clock of half H rose N times for M writes addressing it``
   * - reads and writes of both halves, a read and write of one word, and
       an idle cycle occurred
     - ``some access kind never occurred``

``make f2048-read-gates`` runs it in the simulator on the derivative's
wrapper and must end with ``BENCH PASS``. ``make f2048-read-gates-fails``
applies ``tests/read_gates/upper_read_held.patch``, which holds the upper
half's ``half_read`` at 1 as mutant 17 does, to a copy of the wrapper and
clock gate, and must fail with ``read clock of half 1 rose``. Both run in
``scripts/ci.sh`` and ``scripts/signoff.sh`` after the derivative's
scrubber test. Neither changes the RTL, the flow or the layouts.

Results
-------

.. code-block:: text

    (derivative's wrapper)
    reads 5898 and 6027, writes 6100 and 6211 (lower and upper half), same word 916, idle 3194
    BENCH PASS

    (upper half_read held at 1)
    ERROR: tests/read_gates/rce_rf_gates_tb.sv:64: cycle 0: read clock of half 1 rose 1 times for 0 reads addressing it
    FATAL: tests/read_gates/rce_rf_gates_tb.sv:156: 14231 failed checks in 20257 cycles

Cycle 0 is the edge before the first access. The mutant fails every cycle
without a read of the upper half and none other, and its read words all
match, as expected of a change that only clocks the macro.

.. list-table::
   :header-rows: 1

   * - wrapper
     - sign-off's top bench
     - ``f2048-read-gates``
   * - derivative's, unchanged
     - 10 of 10 runs pass
     - pass, seeds 1 to 5
   * - mutant 17
     - survived, 10 of 10 runs pass
     - caught, seeds 1 to 3

Each check was also seen to fail by hand, on one-line copies of the
wrapper at seed 1:

.. list-table::
   :header-rows: 1

   * - copy
     - first failing line
   * - upper ``half_write`` held at 1
     - ``cycle 0: write clock of half 1 rose 1 times for 0 writes addressing it``
   * - select inverted (``half_data[!read_half]``)
     - ``cycle 258: word 251 read as xxxxxxxxxxxxxxxx, expected 865bf20fdd70ca25``
   * - release 1.1 wrapper, one gate for both halves
     - ``cycle 1: write clock of half 1 rose 1 times for 0 writes addressing it``

The release 1.1 wrapper failed 24,236 checks, on both clocks of both halves.

Sign-off's count
----------------

Sign-off still lists 17 as a survivor of ``rce_top_f2048``, and its bars are
met with it (29 of 30 and 17 of 20). Its bench set holds benches of the
design's top that neither override parameters nor reach inside the design,
and an extra bench does not count at a release. A testbench of one wrapper
that reads the macros' clock pins is none of these, so it runs as an own
test beside sign-off, as the scrubber test does (run record Derivative
function checks, What failed or went unchecked).

Unchecked
---------

- ``scan_en`` at 1, where every gate is open in both releases.
- The wrapper at ``DEPTH`` 64 and 128, which has one gate per clock and is
  not part of the change.
- Gate-level netlists. The test ran on RTL alone, at 0.84 ns.
- No sign-off run was made. The mutant's own top runs were not repeated.

The runs are from commit bc7896b.
