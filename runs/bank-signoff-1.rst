First full sign-off of the bank
===============================

The routed bank (``runs/bank-route-1.rst``) was given to the whole sign-off
run, ``signoff run signoff/rce_bank.toml -j 6``, from its final DEF and the
merged GDS. A run takes about seven minutes. Timing, the clock tree, routing,
DRC and LVS passed in both runs below. Neither run is signed off.

First run
---------

The first run failed structure and ir::

    FAIL  structure    4 of 6 items passed, 31 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ev_data[8]
            fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  ir           0 of 2 items passed, 135 s
            fail drop/VDD: 0.675 % (at most 0.5), 4.72 mV at u_rate_copy1.g_macro.u_array (52.628, 48.624)
            fail drop/VSS: 0.63429 % (at most 0.5), 4.44 mV at u_rate_copy1.g_macro.u_array (52.628, 48.624)

``ev_data[8]`` is bit 8 of the queue entry's flow index, which is used only at
512 flows per bank (Queue entry in the specification). It is listed under
``[[allow]]`` with that reason.

The four ``scan_out`` nets were the tie buffers of the RTL's constant scan
outputs. Stitching moved each port to its chain but left the buffer, whose net
still had the port's name, so the netlist read back from the layout had two
drivers on each port. The stitch now removes the tie and its buffers once
the chain drives the port.

The drop is worst at the register files. Each draws 4.2 to 6.9 mW
into its centre from M4 pins fed by the M5 straps at a 5.4 um pitch. The
largest currents are in the M5 to M6 vias beside the east column (0.6 mA
each). The same flow, run with the M5 straps at a 2.7 um pitch and nothing
else changed, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - M5 at 5.4 um
     - M5 at 2.7 um
   * - drop on VDD
     - 0.675% (4.72 mV)
     - 0.427% (2.99 mV)
   * - drop on VSS
     - 0.634% (4.44 mV)
     - 0.41% (2.86 mV)
   * - setup WNS at SS, extracted
     - 20.3 ps
     - 21.7 ps
   * - hold WNS at FF, extracted
     - 7.2 ps
     - 6.8 ps
   * - M5 use after global routing
     - 13.2%
     - 13.1%

That trial was timed by the flow only and had its drop measured by a run of
ir alone, whose workload bench had the ``scan_out`` comparison left out. The
grid of the committed flow still has the 5.4 um pitch.

Second run
----------

With the ``[[allow]]`` entry and the stitch change, structure passed. The
netlist now drives ``scan_out`` from the chains, and every bench run fails on
it, since the bench compares ``scan_out`` with 0 at every judged cycle::

    FAIL  gatesim      11 of 22 items passed, 332 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: rce_bank_harness.svh:108: Assertion failed in rce_bank_tb.mismatch: cycle 2: scan_out expected 0x0, seen 0x5
    ERROR power        0 of 1 items passed, 103 s
    ERROR ir           0 of 1 items passed, 103 s

Power and ir need the workload run on the final netlist, so they give no
figure. The synthesized netlist passes every run, because its ``scan_out``
is still tied low. ``record`` has no row yet, since the figures are not final.
With these four checks listed as pending, a third run on the same layout gave
``SIGNOFF OPEN`` with 25 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack at SS
     - 24.7 ps
     - 25.7 ps
   * - hold slack at FF
     - 6.6 ps
     - 6.9 ps
   * - clock slew at TT
     -
     - 30.9 ps
   * - clock latency
     -
     - 131.9 ps
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - cell area
     - 2,149.7 um2
     - 2,149.0 um2
   * - utilization
     -
     - 60.5%
   * - power
     - 42.1 mW
     - not run
   * - failed
     - structure, ir, record
     - gatesim, power, ir, record

The 14,556 markers of the kit's deck lie in rules that stock blocks break too,
and the deck ran on 36 of the die's 72 windows. The register file timing rests
on typical-only views, so the slack figures are estimates. Still open: the
bench's ``scan_out`` comparison on netlists, the M5 pitch of the power grid,
and the record row.
