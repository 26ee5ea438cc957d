Flat timing of the routed levels
================================

The top's final netlist was linked with the bank's final netlist, each bank
instance given the bank's extracted SPEF by path, and timed with the top's
constraints in both modes, setup at SS and hold at FF, with clocks propagated
through both trees (``make flat-timing CHECK_STAGE=final``, from the clean
rebuild of ``make signoff`` at commit 0067b72 and later documents).

The first run read the constraints before the clock tree was marked built, so
every port delay counted from an ideal clock edge while the registers were
clocked about 205 ps later. It showed 15 negative slacks::

    func mode, setup at SS, clocks propagated, extracted parasitics: worst of the design -255.5 ps
    func mode, hold at FF, clocks propagated, extracted parasitics: worst of the design -170.7 ps
    Startpoint: fb_data[110] (input port clocked by core_clk)
    Endpoint: u_ingress.t1_hops[54]$_DFF_P_
                            0.0    0.0 v input external delay
                          205.6 ^ u_ingress.t1_hops[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -170.7   slack (VIOLATED)

The flat session now sets the tree as built before it reads the constraints,
so the port delays count from the mean arrival, as in sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup, SS
     - -255.5 ps
     - 17.0 ps
   * - worst hold, FF
     - -170.7 ps
     - 6.3 ps
   * - least hold margin at a bank port
     - -121.7 ps
     - 20.0 ps
   * - query hold at the nearest bank
     - 118.5 ps
     - 118.5 ps

The flow's SPEF is one extraction, which the kit's single set of RC rules
gives for both corners. The memories have typical-only views, so paths
through them are estimates.
