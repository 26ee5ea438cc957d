First bank placement
====================

The bank RTL was taken through synthesis, floorplan, power grid, scan swap,
global placement, scan stitching, port buffering, repair and detailed placement
on the slow corner with ideal clocks. The netlist has 12,156 cells (12,150
without buffers and ties) and 1,757.9 um2 of cells beside 1,559.4 um2 of
register files, by the Liberty areas. At 54% the core is 55.728 x 111.780 um
and the die 57.888 x 113.940 um. Scan swapped 2,936 flops, stitched in four
chains of 734.

The first placement had no timing repair. Seven endpoints missed, all in the
high half of the refill product of the pacing pipeline::

    u_pacing_pipeline.stage_rate[3][0]$_DFF_P_ u_pacing_pipeline.p4_high_product[25]$_DFF_P_ -22.7
    u_pacing_pipeline.stage_rate[3][0]$_DFF_P_ u_pacing_pipeline.p4_high_product[26]$_DFF_P_ -18.3
    u_pacing_pipeline.stage_rate[3][0]$_DFF_P_ u_pacing_pipeline.p4_high_product[17]$_DFF_P_ -17.0

The worst path is 24 cells deep. The rate bit feeds every partial product of
its row, and the first gate of the product sees it at 255 ps, about 180 ps
after the register, behind three levels of buffers (fanout 6, 15 and 18). The
adder tree and the carry network take the other 545 ps. Earlier snapshots of
the RTL missed by 30 to 38 ps in the credit step, behind the forward select
``p5_forward_last`` (140 ps of fanout before the sums), and at the same-flow
compare of P2. Those paths no longer appear.

Setup repair (``repair_timing -setup``) on the placed, buffered netlist was
then added to the placement stage. It resized 1,942 cells (1,468 of them to
another Vt) and rebuilt 41 small cones. The placed netlist still proved equal
to the RTL with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - without repair
     - with setup repair
   * - worst setup slack
     - -22.7 ps
     - 30.1 ps
   * - total negative slack
     - -96.9 ps
     - 0 ps
   * - worst hold slack, ideal clocks
     -
     - -18.0 ps
   * - SLVT share of the cells
     - 18.1% (netlist)
     - 14.0%
   * - utilization of the core
     -
     - 58.9%

The worst repaired path runs through the divider, from the divisor copy of
stage 7 into the remainder of stage 8, in 28 cells. The multiply of E4 and E5
follows at 35 ps of slack.

Sign-off's early run on the placed DEF gave SIGNOFF PARTIAL with lock, sdc,
constrained, exceptions and the tap rule passing in both modes, from a
configuration with the port budgets of the budget record. Not checked here are
the clock tree, hold repair, routing and extracted timing. The figures rest on
typical-only register file views and are estimates. A copy of the rate
register for each group of eight product rows would take the refill product
off the critical list without repair.
