Mutants at both levels
======================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every bench run on each. Both levels met
the bars at the first run. Every survivor was then answered with a better test
where an output can show it.

.. list-table::
   :header-rows: 1

   * - level
     - survivors, first run
     - survivors after the new tests
   * - ``rce_bank``
     - 9
     - 3
   * - ``rce_top``
     - 5
     - 2

The first bank survivors sat in the scrubber's starvation counters and its
turn between the arrays. The bank bench gained the run ``scrub_hold``, which
holds ``scrub_hold`` to the exact edge at which it rises and falls, with no
queries, with alternating arrays and with one array starved. The top's
survivor on ``burst_cap[0]`` of one bank fell to a directed check with an odd
burst cap written over the ring, and its survivor on the scrubber's turn to a
longer scrub run.

Survivors left, with the reason each stands:

- bank ``scrub_array`` stuck, the scrub cancel compare reading the wrong
  stage, and the scrub term of the pacing read enable inverted: they act only
  when a scrub writes, which needs a flow idle for 2^29 - 1 cycles, out of
  reach of a bench at full counter widths. Each was applied by hand to a
  scratch copy of the RTL and caught by the scrubber test at reduced widths
  (``tests/scrubber/run.sh``), which sign-off does not run.
- top clock gate test enable stuck at 1: the gate is held open, but the
  register file reads only with ``ren_in`` high, which is the same enable, so
  no output can change. It costs power only.
- top ``issue`` stuck at 1 as the load condition of the E2 registers: E2 then
  loads in cycles where it holds no event, and every write is gated by the
  stage's valid bit, so no output can change.

The figures are from runs with ``-j 4`` on commit 24cd89a.
