Grade trial at placement
========================

The 1,250 MHz grade was first synthesized from the RTL of release 1.1 at
0.800 ns with the release's script and libraries, and placed with the
release's stage scripts, the bank in its frozen outline. Placed timing is at
SS with scan flops, clock gates, the 5% derates and 25 ps of setup
uncertainty, on ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rce_bank``
     - ``rce_top``
   * - synthesized cells, first build
     - 12,221
     - 11,897
   * - synthesized cells, longer search and no full adder
     - 13,111
     - 13,837
   * - placed cells
     - 15,116
     - 16,865 (first build)
   * - placed setup slack before repair
     - -41.8 ps
     - not written by the top's stage
   * - placed setup slack after repair
     - +13.0 ps
     - +44.6 ps (first build), +33.2 ps (final settings)

Synthesis of the top reported the clock missed by 12 ps on its own estimate
of the layout and proposed a longer search, which the grade takes (Tools,
The 1,250 MHz grade, quotes its notes).

The bank's worst placed paths before repair were the refill product of the
pacing pipeline (``p3_elapsed`` to ``p4_middle_product``) and the divider's
remainder stages, both within reach of repair. The top's worst paths once the
tree was built were the hop lanes' products (``t3_recip`` and ``t3_hops`` to
``partial``, 31 ps short after routing). The path shows a ripple of full
adders whose carry output drives at 75 to 82 ps of slew, behind a fan-out of
``t3_recip`` to five lanes, with 39 ps between the launch and capture
branches of the tree.

Changes taken from these paths:

- the longer synthesis search for the grade (Tools, The 1,250 MHz grade),
  and the full adder barred
  from the grade's synthesis and repair, so that sums are built of majority
  and exclusive-or cells;
- no useful skew in the bank, whose placed slack after repair was positive;
- at the top, the tree held to a skew of 10 ps instead of 20 ps, and a repair
  on the routed database with extracted parasitics for the last misses;
- Vt by slack under the 35% cap through the repair steps, which swap Vt on
  the paths that miss.

The hold-repair margins of the grade are those of the release at the bank
(hold margin 8 ps after the tree, 5 ps on the global routes). At the top the
hold margin is 5 ps with 10 ps of setup kept, in place of the release's
20 ps, since the query inputs had 20 to 25 ps of setup at SS and missed hold
at FF by about 2 ps. The routed repair aims at 5 ps of setup and 3 ps of
hold.
