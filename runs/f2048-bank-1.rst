Derivative bank sign-off
========================

The derivative's bank was laid out from release 1.1's sources with the
derivative's patch at 0.840 ns, in its own outline of four macro columns
(Floorplan, Bank of the derivative), with the release's stage scripts and the
derivative's constraints, and signed off by ``signoff/rce_bank_f2048.toml``.

The first route (run f2048-bank-place-1) left 213 violations at the inner
macro columns' pins, which the floorplan then stepped onto the M5 tracks
(run record Derivative trial at placement). The bank on the first budgets
passed every check but the committed views and the record of its figures,
which did not exist yet:

.. code-block:: text

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/rce_bank_f2048/rce_bank.lef
    PASS  slack        36 of 36 items passed, 43 s
    ERROR record       0 of 1 items passed, 0 s
    figures: synth_cells=12486 power_mw=49.603 period_ns=0.84 setup_slack_ns=0.024704 hold_slack_ns=0.006118

Flat timing of that bank under the first top then moved the budgets once
(run record Derivative flat timing and rebudget). The bank rebuilt on the
single rebudget signed off with ``--record`` (setup 25.0 ps, hold 7.1 ps,
49.5 mW), but flat timing under the next top found a path inside
``u_bank0`` 8.3 ps short, where the bank alone gave it 40.1 ps. The path is
the refill product of the pacing pipeline (``p3_elapsed`` to
``p4_high_product``), a ripple of five full adders whose carry outputs drive
at 64 to 86 ps of slew. The flat session times the inputs of a gate that
carry one signal as switching together, which sign-off's per-level timing
does not, and it added 5 to 17 ps to each full adder on that path:

.. code-block:: text

    u_bank0/_20775_ OA222x2 A1 -> Y    bank alone 42.3 ps, flat 50.1 ps
    Inputs that switch together: delay 10.65, slew 2.33
    u_bank0/_20805_ FAx1 -> SN         bank alone 77.8 ps, flat 94.8 ps

The bank was therefore built again with the full adder barred from synthesis
and repair, as the 1,250 MHz grade's is, so that sums are built of majority
and exclusive-or cells. It grew by 1,034 synthesized cells, and its outline,
which follows the synthesized area at 54%, grew from 67.608 x 133.380 um to
68.472 x 135.000 um (9,243.7 um2, against the ceiling of 9,300 um2). Its
sign-off with ``--record``:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_rate_loop_cycles=16 synth_cells=13537 die_area_um2=9243.7 power_mw=49.62 period_ns=0.84 setup_slack_ns=0.025312 hold_slack_ns=0.007751
    SIGNOFF PASS rce_bank_f2048: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ECO bank)
     - first budgets
     - rebudget
     - signed off, no full adder
   * - setup slack at SS, hold at FF
     - 24.2 ps, 6.7 ps
     - 24.7 ps, 6.1 ps
     - 25.0 ps, 7.1 ps
     - 25.3 ps, 7.8 ps
   * - synthesized cells
     - 12,136
     - 12,486
     - 12,503
     - 13,537
   * - die
     - 57.888 x 113.940 um
     - 67.608 x 133.380 um
     - 67.608 x 133.380 um
     - 68.472 x 135.000 um
   * - power at the workload
     - 38.6 mW
     - 49.6 mW
     - 49.5 mW
     - 49.6 mW
   * - static drop, worst rail
     - 0.42%
     - 0.27%
     -
     - 0.29%
   * - port registers from the mean, SS
     - 3.4 ps
     -
     -
     - 1.7 ps

Coverage was 99.32% of lines and 99.21% of branches, and the mutant check
caught 27 of 30 over all modules and 19 of 20 in control logic, with one more
in each draw proved equivalent (run record Derivative function checks, which
runs the scrubber survivors by hand).

Per-half clock gates
--------------------

Each half of a 256-word array has its own read and write clock gates, so a
macro is clocked only on its own accesses. The kit's register-file Liberty
charges its energy on the clock edges, so the internal power of a half in
the sign-off power report (``power/instances.tsv``) is that of its own
accesses:

.. list-table::
   :header-rows: 1

   * - array
     - half 0 (mW)
     - half 1 (mW)
   * - ``u_pacing0``
     - 1.592
     - 1.627
   * - ``u_pacing1``
     - 1.599
     - 1.614
   * - ``u_rate_state0``
     - 1.250
     - 1.256
   * - ``u_rate_state1``
     - 1.250
     - 1.255

With one gate for both halves, as in the released wrapper, each half would
also be clocked on every access of the other, which adds the pair's internal
power once more: 11.4 mW a bank at the workload (6.43 mW in the pacing arrays
and 5.01 mW in the rate state), or about 46 mW for the four banks. This is an
estimate from the report, since no layout with shared gates was built.

Not run: a layout with one gate for both halves, and DRC of the windows that
sign-off's draw did not take.
