ECO 2 again
===========

ECO 2 (a write of 0 to ``line_rate`` stores 1) brought into the routed top of
the spare base on release 1.1's pins by ``make metal-top``
(``eco/metal.tcl``, unchanged), on the top of run record Spare base on
release 1.1's pins. The patched RTL, its synthesis, model and bench are those
of run record ECO 2 function checks. Working tree at commit e80398d.

The stage
---------

Its record (``build/eco2/rce_top/eco.record.txt``):

.. code-block:: text

    register u_config.line_rate[0]$_DFFE_PP_ at 40.42 34.97 um, next state from _13850_ (AO32x1_ASAP7_75t_R)
    data[0] enters at pin A3 on net _03641_
    spare spare_corner7_nor4_1 from group corner7, 3.6 um from the register
    spare spare_corner7_nor4_2 from group corner7, 4.0 um from the register
    spare spare_corner7_nor4_0 from group corner7, 4.3 um from the register
    spare spare_corner6_nor4_0 from group corner6, 8.3 um from the register
    spare spare_corner7_nor3_0 from group corner7, 4.2 um from the register
    spare spare_corner7_nand4_1 from group corner7, 5.1 um from the register
    spare spare_corner7_inv_2 from group corner7, 6.4 um from the register
    spare spare_corner7_oai22_0 from group corner7, 2.9 um from the register
    line_rate[0] D setup and hold slack (ps): before 310.9 and 46.9, after 310.6 and 47.1
    eco: 8 spares used, 31 nets rerouted

The same eight kinds as in release 1.4, seven from the decode group
``corner7`` and the fourth NOR4 from ``corner6``, all within 8.3 um of the
register (release 1.4: within 8.6 um, the inverter from ``corner6``). The
stage rerouted 31 nets: the 20 data nets and the inverted ``data[0]``, the
old A3 net, the eight new nets and the two groups' tie-low nets. The
detailed router ended with 0 violations, and the antenna check found 0 nets.

Sign-off
--------

.. code-block:: text

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 173 of 10754 compare points rest on 20000 random cycles (u_ingress.lanes[0].u_hop_lane.partial[10], ...)
    SIGNOFF PASS rce_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... cell_area_um2=2565.4 power_mw=182.11 setup_slack_ns=0.025634 hold_slack_ns=0.007579

``[frozen]`` keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the spare base's final top, whose pins are release
1.1's; its goals of no cell added, removed, moved or resized give 0, 0, 0 and
0. Its count of nets whose wires changed is 34, three more than the stage
rerouted: the detailed router also moves wires of neighbouring nets.
``equiv`` proves the final netlist equal to the synthesis of the patched RTL
with no point left open, which proves the ``line_rate`` cone. ``rtl``
compares it with the patched RTL and leaves 173 points of the hop lanes to
random cycles, where the spare base's top leaves 168. The run was made with
``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.4.1
   * - top setup and hold slack, sign-off
     - +23.8 and +5.4 ps
     - +25.6 and +7.6 ps
   * - engine power
     - 182.29 mW
     - 182.11 mW
   * - spares used, farthest
     - 8, 8.6 um
     - 8, 8.3 um
   * - nets rerouted by the stage
     - 31
     - 31

Flat timing and own checks
--------------------------

The ECO top with the spare base's bank, flat at SS and FF in both modes:

.. code-block:: text

    func SS: setup 16.4 ps, hold 28.1 ps, clocks propagated
    func FF: setup 147.5 ps, hold 5.9 ps, clocks propagated
    func: least hold slack at a bank port 24.5 ps, scan_in at u_bank3, FF
    flat timing: 0 negative slacks or delays outside a budget

The own targets (outline, layers, SLVT share, clock means), the scan shift
of every chain and the reset simulation from X on the patched RTL and the
final netlists pass. Sign-off's ``frozen`` check against release 1.1's top
(``make pins-compare``, run record Pins against release 1.1) passes on the
ECO top too.

Not run
-------

The spare check is not run on the ECO top, since the eight spares it used
are no longer tied low by design.
