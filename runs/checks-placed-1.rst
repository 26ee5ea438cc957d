Scan, reset and outline checks of the placed levels
===================================================

The project's own checks ran on the same placed layouts as the record Flat
timing of the placed levels: the scan shift simulation of each level, the
four-state reset simulation of each level's RTL and netlist, and the targets
that sign-off does not measure. Each check was also run once on a bad input,
and each of those runs failed for the reason named.

Scan shift
----------

Every chain traces from ``scan_in`` to ``scan_out`` of its own index, and
every scan flop lies on exactly one chain. At the top the bank chains run
through the bank netlists.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - at ``scan_out``
   * - ``rce_bank``
     - 0 to 3
     - 734
     - upright
   * - ``rce_top``
     - 0 to 15, through the banks
     - 734
     - upright
   * - ``rce_top``
     - 16, 17, 18 (``core_clk``)
     - 1,008, 1,005, 1,003
     - upright, inverted, inverted
   * - ``rce_top``
     - 19 (``ring_clk``)
     - 137
     - inverted

A 64-bit random pattern shifted at 100 MHz arrived at every ``scan_out``
after exactly the traced number of edges, with the traced polarity, while the
output stayed unknown before. With the scan enable of the bank's
``burst_cap[5]`` tied low, the chain still traced but the shift failed:

.. code-block:: text

   pass: all 2936 scan flops on a chain
   chain 3: scan_out x after edge 734, expected 1
   ERROR: tests/scan/scan_shift.svh:50: fail: chain 3 has 64 wrong bits at scan_out

The same shift on the netlist that sign-off's early run wrote from the placed
bank failed on every chain, with each 1 arriving as unknown:

.. code-block:: text

   chain 1: scan_out x after edge 734, expected 1
   ERROR: tests/scan/scan_shift.svh:50: fail: chain 3 has 33 wrong bits at scan_out

The stitch takes each ``scan_out`` port off the net that the RTL ties low, but
that net keeps its driver, a buffer of a tie cell, and its name
``scan_out[c]``. The layout holds two nets, yet a netlist written under the
DEF's names joins the tied net to the port, so the port has two drivers. The
netlist that the flow writes renames the net and passes, and the same four
renames appear for ``scan_out[16]`` to ``scan_out[19]`` of the top. The fix
belongs in the stitch, which must remove the buffer and tie cell of the old
net, or at least rename the net.

Reset from X
------------

With all registers unknown at the start, both resets held low for 20 ns and
idle ports with unknown data, no control output was unknown in any of the
400 cycles after the reset, in the RTL or the netlist of either level
(``fb_ready``, ``pq_ready``, ``pa_valid`` and ``ring_out_valid`` at the top,
``ev_credit``, ``pa_valid``, ``bank_ready`` and ``scrub_hold`` at the bank).
``bank_ready`` and both ready outputs of the top were 1 at the end. With the
resets never asserted, every level failed:

.. code-block:: text

   fail: ev_credit unknown in 399 cycles after the reset
   fail: fb_ready unknown in 399 cycles after the reset
   fail: ring_out_valid unknown in 67 cycles after the reset

``pa_valid`` stayed known even then, because the pacing pipeline gives no
answer while its bank is not initialized.

Outline, layers and clocks
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - ``rce_bank``
     - ``rce_top``
   * - cells and macros over the core
     - 54.2% at the RTL freeze (54 planned), 58.9% placed
     - 65.1% placed, banks included
   * - core width to height
     - 0.499 (1:2)
     - 2.400 (2.4:1)
   * - channels between banks
     -
     - 10.800, 10.776 and 10.800 um (12 at most)
   * - supply wires
     - M1 to M6
     - M1 to M9, with M8 and M9
   * - SLVT share
     - 14.0%
     - 8.3%

The signal layers, clock skew, insertion delay and the offset of the banks'
mean clock arrival failed, because the placed levels have no routing and no
clock tree (a single net clocks 3,016 registers). The constraints set no
clock-path slew limit, so the clock check only says so. The bad inputs gave:

.. code-block:: text

   fail: channel u_bank2 to u_bank3 35.208 um (0 to 12)
   fail: rce_bank cells and macros fill 58.9% of the 55.728 x 111.780 um core (54 +- 1)
   fail: rce_bank supply wires on M1 M2 M3 M4 M5 M7 (up to M6)
   slvt share 53.2% is over 35%
   fail: func SS: worst clock-path slew 24835.8 ps at bank_burst_cap[0]$_DFF_P_/CLK (limit 60)
   Error: flat_timing.tcl, 4 flat design: build/checks/cases/absent.v (BANK_NETLIST) is missing

Not checked
-----------

Skew, insertion delay, the offset of the banks and the signal layers wait for
the routed levels. Power and static drop by rail (``make power-record``)
wait for sign-off's full run, and failed here because its reports are missing.
