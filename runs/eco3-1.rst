ECO 3 on every product
======================

The class staging register of ``rce_config`` had no reset branch, unlike the
configuration registers beside it, so a ``class_high[e]`` write after
power-up or a core reset, with no ``class_low[e]`` write since, put a stale
or unknown low half into the class word. The specification and the interface
description say the core reset clears it. A read of every register that the
documents say a reset clears, in the released RTL and each product's patches,
found no other register without its reset.

``eco/staging_reset.patch`` adds the reset, and ``eco/staging_test.patch``
adds the bench run ``staging``. Both are applied by ``eco/eco3.mk`` to copies
of the sources of releases 1.1 (for itself and the grade), 1.3 and 1.4.1, and
``eco/staging.tcl`` brings the change into each routed top, 4 threads, on
this machine's rebuild of run release-7's layouts (all eleven final DEFs equal
to ``runs/release-7.layouts.sha256``).

The failing case
----------------

On each released RTL with the patched bench, in the four-state simulator
(``make eco3-fails``):

.. code-block:: text

    ERROR: ... 306.060 ns: ring read of 242 gave xxxxxxxx, expected 00000000
    ERROR: ... 1151.060 ns: ring read of 386 gave 12345679, expected 00000000
    ERROR: ... 1681.060 ns: ring read of 32c gave ffffffff, expected 00000000
    BENCH FAIL

The first is ``class_low[0x21]`` after power-up and a ``class_high`` write,
the second ``class_low[0xC3]`` written before a core reset of minimum length
(20 ns), the third with every bit staged. The derivative fails the same way
at 416, 1371 and 2011 ns. On the patched copies every top bench run passes,
45 in all (``make eco3-bench``). Release 1.1's RTL was also built once by
hand in the two-state simulator that sign-off uses: with the design files'
random start it fails at power-up, and without it the power-up case passes
and the core reset case fails.

First layouts (eco3-1)
----------------------

The first stage gated each bit: an AND2 in front of each flop on the three
tops without spares, and on release 1.4.1's a spare NOR per bit into the
AO32 that loads it, with the reset on its repeated input. Reset drivers took
the net of the reset tree that reached them first. A review of the change
and the four sign-off runs found:

.. code-block:: text

    rce_top_metal_eco3  FAIL  structure  fail undriven: ... spare_corner7_inv_2.A, spare_corner7_nand4_1.A ...
    rce_top_metal_eco3  FAIL  equiv      fail registers: 5 of 3158 registers' next states differ from the synthesised netlist: u_config.line_rate[0], u_config.staging[23], ...
    rce_top_eco3        FAIL  grid       fail pins: 904038 supply pins are on no net of their kind ... FILLER_0_10/VDD ...
    [WARNING ODB-0378] Global connections are not set up.

* The spare picker skipped only its own spares and took four NOR3 and NOR4
  that ECO 2 uses for the zero detect of ``line_rate``.
* Release 1.1's top database is read from its DEF by ``eco/top.tcl`` and has
  no supply rules, so the new cells and the fill placed again stayed off
  VDD and VSS.
* On the derivative two reset drivers hung 136 um of wire on the reset
  register's own output, which made every core reset path about 65 ps later
  and missed the slew limit by 1 ps at two pins.
* The per-bit spare form spent 40 spares, every NOR near the configuration
  registers, and left the staging flops 22.6 ps of setup.

The four sign-off runs were stopped.

The fixes (eco3-2)
------------------

* A spare is taken only while its output is open and every input is on a
  tie-low net, and the stage stops on a touched net with other than one
  driver.
* The spare form gates the register's shared load enable once. The enable's
  AND4 drives its tree through a spare NAND and inverter with ``reset_n``,
  and the tree's one inverter into the hold term gives way to a spare NOR of
  the ungated enable and the inverted reset, so no reset path passes both
  gates. The stage checks that all 32 next-state cells are AO32 with a
  repeated input, share the one enable and its inverse, and that the enable
  reaches nothing else. A first try fed the NOR from the gated tree and left
  48.7 ps, because the reset then passed both gates.
* The stage adds the grid's supply rules where the start database has none
  and stops on a new cell off VDD or VSS.
* Reset inputs take only leaf nets of the reset tree, which drive no
  buffer, with at least 150 ps of setup slack.

The stage's records (``build/eco3/PRODUCT/rce_top/eco.record.txt``), release
1.4.2 first:

.. code-block:: text

    load enable _04741_ from _13871_ (AND4x1_ASAP7_75t_R)
    inverse of the enable from _13872_ (INVx1_ASAP7_75t_R)
    spare spare_corner5_nand2_0 from group corner5, 10.9 um away
    reset for 21.73 39.55 um from net net5427, reset_n, driven 36.2 um away, cost 678.0 ps
    spare spare_corner5_inv_0 from group corner5, 10.3 um away
    spare spare_g18_nor4_0 from group g18, 12.2 um away
    spare spare_corner4_inv_1 from group corner4, 13.1 um away
    _13872_ left with its output open
    nets rerouted: 9
    staging D setup and hold slack (ps): before 215.9 and 43.2, after 118.0 and 43.2

    release 1.1.1  staging D setup and hold slack (ps): before 316.7 and 42.2, after 282.9 and 54.8
    release 1.2.2  staging D setup and hold slack (ps): before 214.6 and 38.6, after 179.1 and 51.4
    release 1.3.1  staging D setup and hold slack (ps): before 312.1 and 41.1, after 278.4 and 53.7

On the three new-cell tops the 36 cells moved at most 9.7, 8.3 and 6.8 um
from their first points when legalized, the detailed router ended with 0
violations, the antenna check found no net, and the electrical report has
no violation. The flow's top slack at SS and hold at FF are those of the
start layouts on all four: 19.2 and 7.1, 6.4 and 8.0, 5.9 and 8.4, and
22.7 and 8.0 ps.

Sign-off
--------

The four configurations were run side by side, 4 cores each, with
``--record``:

.. code-block:: text

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 428 of 10754 compare points rest on 20000 random cycles (u_ingress.lanes[0].u_hop_lane.partial[10], ...)
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rce_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rce_top_1250_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rce_top_f2048_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rce_top_metal_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1.1
     - 1.2.2
     - 1.3.1
     - 1.4.2
   * - setup and hold slack (ps), before the change
     - +16.9, +6.9
     - +5.7, +7.7
     - +11.5, +8.0
     - +25.6, +7.6
   * - setup and hold slack (ps), after
     - +16.9, +6.9
     - +5.7, +7.7
     - +11.5, +8.0
     - +25.6, +7.6
   * - engine power (mW)
     - 181.64
     - 190.24
     - 225.59
     - 182.11
   * - top drop
     - 2.21%
     - 2.30%
     - 2.00%
     - 2.21%
   * - cells added, removed, moved, resized
     - 36, 0, 0, 0
     - 36, 0, 0, 0
     - 36, 0, 0, 0
     - 0, 0, 0, 0 against the spare base
   * - nets whose wires changed
     - 71
     - 70
     - 71
     - 43 against the spare base (ECO 2's 34 and ECO 3's 9)
   * - ``rtl`` points on random cycles
     - 428 of 10,754
     - 435 of 10,766
     - 335 of 10,795
     - 435 of 10,754

The figures before the change are those of run release-7. ``equiv`` proves
each final netlist equal to the synthesis of the patched RTL with no point
open. The ``rtl`` comparison leaves more hop-lane points to random cycles
than release 1.4.1's ECO 2 top did (173), in runs that shared the machine
four at a time. The banks' configurations were signed off again beside them
(``rce_bank_eco``, ``rce_bank_1250``, ``rce_bank_f2048``,
``rce_bank_spare``, all ``SIGNOFF PASS``).

Flat timing and own checks
--------------------------

Each ECO 3 top with its product's bank, flat at SS and FF in both modes:

.. code-block:: text

    1.1.1  func SS: setup 19.2 ps, hold 26.4 ps   func FF: setup 150.9 ps, hold 6.8 ps
    1.2.2  func SS: setup 9.7 ps, hold 27.3 ps    func FF: setup 130.4 ps, hold 5.5 ps
    1.3.1  func SS: setup 5.9 ps, hold 28.2 ps    func FF: setup 136.2 ps, hold 8.1 ps
    1.4.2  func SS: setup 16.4 ps, hold 28.1 ps   func FF: setup 146.6 ps, hold 5.9 ps
    flat timing: 0 negative slacks or delays outside a budget

Every bank port of every instance lies within its product's unchanged
budget set. Scan shift through every chain of both levels, reset from X on
the patched RTL and the final netlists, the outline, layer, SLVT and clock
checks pass on all four, and ``make pins-compare`` passes on the ECO 3 tops
of releases 1.1.1, 1.2.2 and 1.4.2. On the grade's ECO 3 top ``make
interface-timing`` gives the query inputs 4.6 and 9.9 ps (3.6 and 9.8 ps on
release 1.2.1's top, both timed here), because the constraints' helper picks
another clock reference register for the outside delays on it.

Not run
-------

The spare check is not run on release 1.4.2's top, whose four spares are no
longer tied low by design. No DRC draw beyond sign-off's own was run on the
ECO 3 tops. The two-state failure of the staging run has no make step.
