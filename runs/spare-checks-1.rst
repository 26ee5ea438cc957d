Spare checks of the spare base
==============================

The spare base places groups of spare cells after global placement, and the
spare stage writes its plan as ``spares.txt`` beside each level's layout
(one line a group: name, centre in um, then ``kind=count``). ``make
check-spares`` holds a placed or final level to that plan: kinds and counts
per group, every standard cell within 11 um (bank) or 14.5 um (top) of a
group's placed centre, every spare input on its group's tie-low net and
every output open, no spare flop on a scan chain, and the spares of a group
named after a placement region, or planned inside one, inside that region
and members of its group. The own scan checks leave out ``spare_*`` flops.

Spare base
----------

Run with ``GRADE=_spare BUILD=build/spare`` on the layouts that the spare
stage wrote last, bank and top placed and final.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - groups
     - spares
     - worst distance to a group
     - result
   * - ``rce_bank``
     - placed
     - 24
     - 360
     - 10.41 um
     - pass
   * - ``rce_bank``
     - final
     - 24
     - 360
     - 10.48 um
     - pass
   * - ``rce_top``
     - placed
     - 58
     - 888
     - 59.45 um
     - fail, 8 cells beyond 14.5 um
   * - ``rce_top``
     - final
     - 58
     - 888
     - 41.42 um
     - fail, 8 cells beyond 14.5 um

Every other line of the top passes, the 12 region groups among them. On the
final top the cells out of reach are seven repair buffers and one clock
buffer in the channels between the banks, which are 10.8 um wide. The grid gives no group to a
span narrower than 12 um, and these buffers come after the spare stage:

.. code-block:: text

    fail: rebuffer5419 at (198.53, 52.52) lies 41.42 um from group g43
    fail: rebuffer8235 at (198.56, 52.78) lies 41.15 um from group g43
    fail: clkbuf_1_1_0_core_clk at (198.99, 55.76) lies 38.18 um from group g43
    fail: rebuffer639 at (198.59, 40.91) lies 32.03 um from group g07
    fail: 8 of 17122 standard cells farther than 14.5 um from every group centre

The fix belongs in the spare stage (groups in the channels between the
banks), and the top stays failing until then.

The first spare build of both levels connected only the spare pins of
signal use, so every spare flop's clock pin was left without a net (24 in
the bank, 65 in the top):

.. code-block:: text

    fail: spare_g01_flop_0 CLK on no net, not spare_g01_low

The stage now ties the clock pin too, and the rebuilt levels above pass that
line. Before the spare build existed, the check ran on copies of the
released placed levels with groups added by a scratch script. There a grid
group planned inside the ``corner`` region, which did not join the region's
group, was pushed 35.6 um north by the legalizer. The check therefore binds a
group to a region by its planned centre as well as by its name.

Failing cases
-------------

``make check-spares-fails`` moves the 15 spares of ``corner1`` north of the
``corner`` region (``tests/spares/region_pushed_out.sed``) and puts the SI of
``spare_g07_flop_0`` on ``scan_in[0]`` (``tests/spares/flop_on_chain.sed``).
Both fail for the reason named, on the placed and on the final DEFs:

.. code-block:: text

    == spares of corner1 north of their region
    fail: spare_corner1_aoi22_0 lies outside region corner, at (8.262, 45.360)
    == spare flop on chain 0
    fail: spare flop spare_g07_flop_0 is on a scan chain (SI from port scan_in[0])

Scan checks with spare flops
----------------------------

A spare flop has its SE and SI tied low, so the floorplan check counted it
off the ``scan_en`` tree and off every chain, and the scan chain trace before
the shift simulation counted it on no chain. Both now leave out instances
named ``spare_*`` and print their number as a note.

.. list-table::
   :header-rows: 1

   * - check on the spare base
     - before
     - after
   * - floorplan check, placed bank
     - 2 failed (24 enables off the tree, 2936 of 2960 flops on a chain)
     - 0 failed, 24 spare flops left out
   * - scan trace, final bank
     - 24 of 2960 scan flops on no chain
     - all 2936 on a chain, 4 chains of 734 shift
   * - scan trace, final top with its banks
     - 154 of 15051 scan flops on no chain
     - all 14897 on a chain, 20 chains shift

Both checks were run before and after the change on every released layout,
and their pass, fail, note and summary lines were compared. The scan runs
also compared the traced chain file and the simulator's log. All are the
same.

.. list-table::
   :header-rows: 1

   * - layouts
     - floorplan check of the bank
     - scan shift simulation
   * - release 1.0
     - placed and final, same
     - bank and top, final and placed netlists, same
   * - ECO bank of release 1.1
     - final, same
     - bank, and the top with the ECO bank, same
   * - 1,250 MHz grade
     - placed and final, same
     - bank and top, final, same
   * - 2,048-flow derivative
     - placed and final, same
     - bank and top, final, same

The ECO bank has no placed layout of its own. Its top was simulated on
release 1.0's top netlist, since the ECO changes the bank alone and the
top netlist in the ECO's folder is a link to a build that no longer exists.
On a final layout the floorplan check fails its utilization line, because
of the fill cells, before and after alike.

Not run: the shift simulation on the spare top's placed netlist, and the
spare checks from ``make signoff`` or CI, which do not call them yet.
