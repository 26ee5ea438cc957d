First top clock tree and routing
===============================

The placed top was taken through the clock tree, repair at the slow, typical
and fast corners, global and detailed routing, fill and the GDS merge with the
routed bank (``make gds LEVEL=rce_top``). Each stage runs in under four
minutes on four threads. The bank is read through the abstract and the SS, TT
and FF views of the routed bank, written from its extracted parasitics with
its tree built.

Bank views
----------

The first trees were built on the abstract of the placed bank, whose clock pin
carries every flop of the bank (1,469 fF) and has no insertion delay. The leaf
that drove it could not switch within a pulse, and the builder delayed the
whole register tree to match it::

    [INFO CTS-0901]  Latency 570.6 - 683.5 ps, skew 112.9 ps, largest slew at a register 1273.1 ps, wire 4251 um

Hold repair then added about 2,400 buffers, and global routing overflowed at
the mouth of the south strip. The abstract step now reads the routed bank's
SPEF and times it with the tree built when the bank database has one. The
views then give a clock pin of 10.4 fF and an insertion delay of 122.4 ps at
SS, 92.4 ps at TT and 75.5 ps at FF.

Clock tree
----------

One tree is built for each clock, in LVT buffers from BUFx4 to BUFx16f with a
slew aim of 50 ps and no non-default rule. The builder takes the insertion
delay of the bank views into account, but left each bank clock pin 44 to
78 ps early at SS against the top's mean. Delay buffers (BUFx4) are therefore
put in front of each bank clock pin after the tree, one at a time, while they
bring the worst corner closer to the mean. Two or three buffers a bank were
kept.

.. list-table::
   :header-rows: 1

   * - corner
     - top mean (ps)
     - bank means less top mean (ps)
     - port registers less top mean (ps)
     - ring_clk port registers (ps)
   * - SS
     - 340.7
     - -7.1 to 0.7
     - -7.2 to 5.5
     - -1.8 to 1.7
   * - TT
     - 254.8
     - -2.9 to 0.1
     - -5.6 to 5.1
     - -1.8 to 1.5
   * - FF
     - 207.1
     - -1.9 to -0.8
     - -4.5 to 6.3
     - -1.9 to 1.6

The figures are those of the final extracted layout. A bank mean is the
arrival at its clock pin plus the midpoint of the minimum and maximum clock
tree paths of its view. The slowest edge at any register clock pin is 48.6 ps
at any corner. The constraints are read again with the tree built. Hold was
then 49.9 ps short at SS, and repair with 10 ps of setup margin and 5 ps of
hold margin added 939 hold buffers. Of the 1,178 hold buffers of the final
layout, 881 stand behind input port buffers, whose minimum delays are 0 against
the mean.

Routing
-------

Signals route on M2 to M7, with clock nets that reach no register pin on M4
to M7. Slew repair on the global routes, as first written, buffered every net
that crosses a bank against its neighbours, which no limit asks for::

    [INFO RSZ-9972] Found 2245 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 3875 buffers in 3724 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The placed design had no slew or capacitance fault, so that step was taken out
and only timing is repaired on the global routes. Detailed routing then left 16
violations at the south ring pins. Two faults were found there. The M5 pins
stood 0.06 um from the M5 straps of the power grid, and the ring port buffers
stood 35 um east of their pins, in the mouth of the south strip, because the
legalizer keeps every cell that is not a member out of the ``corner`` region.
The pins now keep 0.1 um clear of the M5 straps, and every port buffer whose
pin lies in a region joins that region at its pin. The router then finished
with no violation.

The last global route ended with no overflow, its tightest spot at 110% of what
the detailed router can fill, at the north end of the channel east of
``u_bank1``. The kit has no antenna rules, and ``check_antennas`` found
nothing after the global and the detailed route.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold WNS at SS (ps)
     - cells
     - cell area (um2)
   * - placement, ideal clocks
     - 34.5
     -
     - 15.9
     - 16,085
     - 2,395.5
   * - tree built, before repair
     - 4.4
     - -43.1
     - -49.9
     - 16,280
     - 2,428.6
   * - tree, after repair
     - 8.2
     - 5.8
     - 20.2
     - 17,213
     - 2,473.7
   * - global routes
     - 10.8
     - 2.4
     - 19.4
     - 17,213
     - 2,473.7
   * - global routes, after repair
     - 27.6
     - 7.6
     - 27.6
     - 17,450
     - 2,514.5
   * - detailed routes, extracted
     - 29.4
     - 7.5
     - 27.1
     - 17,450
     - 2,514.5

TNS was 0 at every stage after repair. Detailed routing left no violation, and
the router reports 173,734 um of wire. Cells exclude taps and fill.

Not checked
-----------

Flat timing across both levels was not run on this layout. The bank views are
those of the routed bank at the time of the run, and the top must be rebuilt
when the bank changes.
