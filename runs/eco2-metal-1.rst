ECO 2 in metal layers
=====================

ECO 2 (a write of 0 to ``line_rate`` stores 1) brought into the routed top of
the spare base by ``make metal-top`` (``eco/metal.tcl``), on the top of run
record Spare base. The patched RTL, model and bench are those of run record
ECO 2 function checks.

The stage
---------

The stage found the register, the cell that loads it and the input that
carries ``data[0]`` by query, took each kind from the nearest spare of that
kind, and rerouted only the nets it touched. Its record
(``build/eco2/rce_top/eco.record.txt``):

.. code-block:: text

    register u_config.line_rate[0]$_DFFE_PP_ at 39.50 34.16 um, next state from _14035_ (AO32x1_ASAP7_75t_R)
    data[0] enters at pin A3 on net _03665_
    spare spare_corner7_nor4_1 from group corner7, 5.7 um from the register
    spare spare_corner7_nor4_2 from group corner7, 6.3 um from the register
    spare spare_corner7_nor4_0 from group corner7, 6.3 um from the register
    spare spare_corner6_nor4_0 from group corner6, 8.6 um from the register
    spare spare_corner7_nor3_0 from group corner7, 6.4 um from the register
    spare spare_corner7_nand4_1 from group corner7, 7.2 um from the register
    spare spare_corner6_inv_1 from group corner6, 7.1 um from the register
    spare spare_corner7_oai22_0 from group corner7, 5.0 um from the register
    line_rate[0] D setup and hold slack (ps): before 195.1 and 46.3, after 194.2 and 46.4

The AO32 cell loads ``line_rate[0]`` alone, and its A3 input is ANDed with
the write decode of 0x002 and the inverted reset, so the new value reaches
the register only on a write (K4). Every data bit already had a net of true
polarity (the inverter after each scan flop's QN), so no spare inverter was
needed for them. Eight spares were used: four NOR4 and a NOR3 over bits 19:1,
a NAND4 over the first four NOR outputs, an inverter on the NOR3's output,
and an OAI22 that takes the two and the inverted ``data[0]`` (its fourth input
stays tied low). Seven come from the decode group ``corner7``, which stands
at the centre of the configuration registers, and the fourth NOR4 and the
inverter from ``corner6`` beside it (K1).

31 nets were rerouted: the 19 nets of ``data[19:1]`` and the inverted
``data[0]``, which gained a load, the old A3 net (``data[0]``), which lost
one, the eight new nets, and the tie-low nets of ``corner6`` and ``corner7``. The detailed router ended with 0 violations and the antenna
check with 0 nets.

Sign-off
--------

``signoff/rce_top_metal.toml`` holds a ``[frozen]`` table against the spare
base's final top that keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``, and its limits add goals of no cell added,
removed, moved or resized.

.. code-block:: text

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 171 of 10754 compare points rest on 20000 random cycles (u_ingress.lanes[0].u_hop_lane.partial[10], ...)

``equiv`` proves the final netlist equal to the synthesis of the patched RTL
(``make metal-synth``) with no point left open. ``rtl`` compares it with the
patched RTL itself: every point is proved but 252 in the hop lanes
(``rtl/points.txt``: 171 undecided partial products and 81 product bits that
synthesis merged), which the spare base's top leaves open alike, so
``u_config.line_rate`` is proved equal to the patched RTL. An own proof of the
whole top with the equivalence checker, with the banks as boxes of their
timing views, was tried and ended inconclusive (registers of the class table
and the ring node left without a partner), and is not part of the checks.

Flat timing and own checks
--------------------------

The ECO top with the spare base's bank, flat at SS and FF in both modes:

.. code-block:: text

    func SS: setup 21.5 ps, hold 26.8 ps, clocks propagated
    func FF: setup 146.0 ps, hold 5.8 ps, clocks propagated
    func: least hold slack at a bank port 24.4 ps, scan_in at u_bank3, FF
    flat timing: 0 negative slacks or delays outside a budget

The own targets (outline, layers, SLVT share, clock means), the scan shift
of every chain and the reset simulation from X on the patched RTL and the
final netlists pass.

Not run
-------

The spare check is not run on the ECO top, since the eight spares it used
are no longer tied low by design.
