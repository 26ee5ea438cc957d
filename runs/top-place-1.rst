Top placement on the first bank abstract
========================================

The first placements of ``rce_top`` on the synthesized top RTL and the
abstract of the placed bank. Timing is at SS with ideal clocks, the 5%
derates, 25 ps of setup uncertainty and scan flops in place. The figures rest
on the bank abstract and on typical-only memory views, so they are estimates.

The first three runs used a bank of 52.272 x 102.6 um and an outline of
308.448 x 128.520 um. The last run used the abstract of the bank's own RTL,
58.104 x 114.48 um, which gave an outline of 336.960 x 140.400 um with a
70.0 um west column. Synthesis of that run gave 11,342 cells of the top's own
logic (11,336 without buffers and ties, 1,725 um2). After the scan swap,
stitching and repair the placement held 15,524 cells and 4,652 taps.

Cause and fix
-------------

The first placement met setup by 33.8 ps but left the configuration registers
next to the class table, about 100 um north of the ring pins. A region for the
ring node and the configuration registers was added to the floorplan stage.
The next placement had the same spread, and a check of the database found the
region empty:

.. code-block:: text

   corner type INCLUSIVE box 0 0 49960 35640
     others inside 330, members 0, members outside 0

The scan swap replaces every flop with a new instance, which is in no group.
The regions are now made in the placement stage, after the swap, and hold 299
and 127 cells. The top RTL was also changed between the first and second runs
(the hop lanes were restaged), so the slack of the first run is not a like
comparison.

The worst path after the fix is the reservation count of bank 3, from the
queue at the north end of the queue column to the ingress:

.. code-block:: text

   Startpoint: u_bank_queue3.entries[3]$_DFF_P_
   Endpoint: u_ingress.reserved[3][6]$_DFF_P_
        6   14.4   62.9   69.1  240.6 ^ rebuffer3487/Y (BUFx4_ASAP7_75t_R)
        1    9.3   54.4   61.5  302.1 ^ rebuffer3489/Y (BUFx3_ASAP7_75t_R)
        2   12.4   58.0   77.1  379.2 ^ rebuffer3490/Y (BUFx4_ASAP7_75t_R)
                                 792.5   data required time
                                   3.0   slack (MET)

About 210 ps of it is wire and buffers between the queue and the ingress. The
next paths are inside the hop lanes.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - region members
   * - no regions
     - 33.8
     - 0
     - 15.9
     -
   * - regions in the floorplan
     - 6.4
     - 0
     - 2.1
     - 0 and 0
   * - regions at placement
     - 3.0
     - 0
     - 16.7
     - 299 and 127
   * - same, global route
     - 11.0
     - 0
     -
     -
   * - bank of its own RTL
     - 52.8
     - 0
     - 16.0
     - 293 and 126
   * - same, global route
     - 53.6
     - 0
     -
     -
   * - later top RTL, bank RTL listed
     - 12.6
     - 0
     - 15.8
     - 290 and 125
   * - same, global route
     - -18.4
     - -18.4
     -
     -

In the run on the bank of its own RTL the ten worst paths all ran from the
hop fields of T3 into the partial products of the hop lanes, with 52.8 to
64.0 ps of slack. In the last run the worst path is the configuration bus to
the far bank, from the south-west corner to the north pins of ``u_bank3``,
about 380 um of wire in eleven buffers:

.. code-block:: text

   Startpoint: u_config.line_rate[1]$_DFFE_PP_
   Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by core_clk)
        1   13.9  112.9   96.0  212.8 ^ rebuffer2205/Y (BUFx2_ASAP7_75t_R)
        1   14.5  118.3  111.4  324.2 ^ rebuffer2200/Y (BUFx2_ASAP7_75t_R)
                    49.2    5.4  722.5 ^ u_bank3/cfg_line_rate[1] (rce_bank)
                          -79.9  735.1   library setup time
                                  12.6   slack (MET)

Its global route ended with no overflow and 212,215 um of wire, and the
estimate of the routed wires took the slack to -18.4 ps on the same path. The
early sign-off run on the placed DEF gave SIGNOFF PARTIAL, as the record Early
sign-off of the placed top shows.

Not checked
-----------

The clock tree, hold at FF, routing, DRC, the power grid's IR drop and flat
timing across the levels were not run. The bank views come from the placed
bank with ideal clocks, and the chains were stitched but not simulated.
