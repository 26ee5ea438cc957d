ECO 1: scrubber read cadence
============================

The sign-off power report of release 1.0 put 31.5 mW of the bank's 41.8 mW
in its six register files, and the two pacing arrays took 4.94 mW each. The
scrubber read the pacing array that no query used in every free slot, so
both pacing arrays were read in nearly every cycle. ECO 1 makes the scrubber
read each array once in 2^17 cycles of the count (Scrubber in the
specification), as a patch in ``eco/`` on the RTL of release 1.0 and a
scripted stage on the routed bank of release 1.0.

The patched RTL was synthesized with the release's script. The patch
generator compared it with the release's synthesis at every register, clock
gate, macro and port endpoint in the fan-out of the scrubber: equal
structure counts as unchanged, different values over 16,384 random vectors
as changed, and the solver decided the other 84. Of 227 endpoints compared,
19 changed: the 14 walk pointer bits, the scrubber's P2 valid, and the read
clock gate enable and read enable of both pacing arrays. Their cones in the
patched synthesis, 96 cells back to 28 register outputs, were built into the
routed bank, the endpoints moved onto them, and the 38 cells of the old
cones that then drove nothing were removed. The new cells were placed at the
mean of the pins they join and legalized with every other cell locked, the
touched nets lost their wires and were routed again, and the release's
finishing stage filled, checked and extracted the bank.

.. code-block:: text

    eco: 96 new cells, 19 endpoints moved
    eco: 38 cells removed
    eco: 156 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9903] check_drc: 0 violations.

The new cells sit in one cluster between the two pacing arrays
(``doc/images/rce_bank_eco1.png``, drawn by ``make eco-image``). The netlist
of the ECO bank was proved equal to the patched RTL (``make
eco-equivalence``, equivalent, exit 0), and every run of the locked bank and
top benches passed on the patched RTL.

Sign-off
--------

``signoff run signoff/rce_bank_eco.toml``: the ``[frozen]`` table on the
release 1.0 bank keeps ports, pins, pin order, outline, clock tree and
placement, with the 38 removed cells listed.

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 56 s
    figures: cells_added=96 cells_removed=38 cells_resized=0 cells_moved=0 nets_rerouted=208
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rce_bank_eco: 31 passed; not applicable: antenna, levels, faults

Sign-off counts 208 rerouted nets against the 156 whose wires the stage
destroyed, since it also counts nets whose wires changed in the new route.

.. list-table:: Power at the workload, TT, sign-off instance table (mW)
   :header-rows: 1

   * - instance
     - release 1.0
     - ECO 1
   * - ``u_pacing0`` array
     - 4.936
     - 3.338
   * - ``u_pacing1`` array
     - 4.952
     - 3.357
   * - ``u_rate_copy0``, ``u_rate_copy1`` arrays
     - 2.971, 2.978
     - 2.971, 2.978
   * - ``u_rate_state0``, ``u_rate_state1`` arrays
     - 2.609, 2.612
     - 2.609, 2.612
   * - pacing read clock gates
     - 0.021, 0.021
     - 0.013, 0.013
   * - all instances
     - 31.438
     - 28.161
   * - bank
     - 41.838
     - 38.561

The array figures are Liberty power at the macros' pins, and the bank adds
the stated 10.4 mW of its six macros. The pacing arrays now read for the
queries of their flows and two scrubber reads in 2^17 cycles. The goal of at
most 39.0 mW is met.

.. list-table:: Timing of the bank, extracted
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup slack at SS
     - 25.3 ps
     - 24.2 ps
   * - hold slack at FF
     - 6.7 ps
     - 6.7 ps
   * - least setup slack at the 19 endpoints
     - 117.5 ps (``walk[0][6]``)
     - 57.6 ps (``walk[1][5]``)
   * - pacing read clock gate enables, setup
     - 319.8 and 237.8 ps
     - 105.3 and 193.7 ps
   * - least hold slack at the 19 endpoints, FF
     - 27.9 ps (``walk[0][3]``)
     - 16.7 ps (``u_pacing1`` ``ren_in``)

The endpoint figures come from ``eco/paths.tcl`` on each final layout. The
read enable now passes the comparison of the walk pointer with the count, so
its paths lost about 200 ps of slack and still have over 100 ps. The bank's
worst paths are elsewhere and lost 1.1 ps to the rerouted neighbours.

The top
-------

The top's layout is that of release 1.0. ``make eco-top`` reads it on the
ECO bank's abstract, writes it as the ECO top's database and merges its GDS
with the ECO bank's. ``signoff/rce_top_eco.toml`` judges it on the ECO bank's
views and GDS, with a ``[frozen]`` table that keeps its whole layout, and
counts each bank at the 38.56 mW of the ECO bank's run.

.. code-block:: text

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
    PASS  levels       1 of 1 items passed, 0 s
    rce_top                 181.637               15.221                4.202                0.668                2.175              169.937
    pass: VDD drops 0.42% rce_bank + 2.21% rce_top = 2.63% (at most 3%)

.. list-table:: The top and flat timing
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - top setup slack at SS, hold slack at FF
     - 16.9 ps, 6.9 ps
     - 16.9 ps, 6.9 ps
   * - engine power at the workload (goal at most 184 mW)
     - 194.7 mW
     - 181.6 mW
   * - static drop on VDD, bank and top
     - 0.42% and 2.37%
     - 0.42% and 2.21%
   * - flat setup at SS, hold at FF, func mode
     - 19.2 ps, 6.8 ps
     - 19.2 ps, 6.8 ps
   * - least setup slack at a bank port, func
     - 153.3 ps (``bank_ready``, ``u_bank2``)
     - 141.7 ps (``bank_ready``, ``u_bank2``)
   * - least hold slack at a bank port
     - 19.0 ps (``scan_in``, ``u_bank3``)
     - 19.3 ps (``scan_in``, ``u_bank3``)
   * - bank port delays outside their budgets
     - none
     - none

Flat timing ran on the ECO levels at SS and FF in both modes (``make
flat-timing CHECK_STAGE=final BUILD=build/eco1``) against the budgets of the
single rebudget, which ECO 1 leaves unchanged. The lower top drop follows the
banks' lower power.

What failed on the way
----------------------

* The layout tool's own netlist update, given the patched synthesis, swapped
  all 2,936 scan flops back to plain flops and removed 353 repair buffers.
  The patch generator was written instead.
* Random simulation alone found 12 of the 19 changed endpoints. The walk
  pointer's high bits change only where the pointer equals the due count and
  a carry reaches them, which random vectors seldom hit. Structure and the
  solver found the rest.
* The solver run over every endpoint whose structure differed (1,682 of
  6,809, since synthesis of the patched RTL restructured logic far from the
  change) stopped at its 30-minute limit after 1,154 answers. It is now
  limited to the fan-out of the scrubber and takes 13 seconds.
* The first review of the change (finding E1 of the design review) showed
  that the first cadence broke the scrubber test at reduced widths. The
  cadence exponent was capped before the patch was made.
* The first top sign-off on the ECO bank (eco-top-1) stopped in ``frozen``
  with "frozen.start is the final layout itself", since its final DEF was a
  link to the release's, and failed ``levels``: the bank's GDS had been
  written again after the bank's run, with a new time stamp. A copy of the
  DEF stopped ``frozen`` the same way, so the check refuses a start whose
  content equals the final layout. The top's layout is now read on the ECO
  bank's abstract and written as a database of its own, whose DEF lists
  region members in another order, and ``frozen`` then compares every kind
  with no change. The GDS merge now writes no time stamps.
* The power of that run counted no bank, because ``levels`` failed, and its
  recorded 27.4 mW was renewed with ``--only power --record`` (181.6 mW).

Not run: a bank wrapping its count at full width (2^32 cycles), which rests
on the specification's derivation and the scrubber test at reduced widths.
