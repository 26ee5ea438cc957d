Bank sizing
===========

The bank was synthesized at 128, 256 and 512 flow contexts, from copies of the
RTL with ``FLOWS_PER_BANK`` changed (``make size``). The memory wrappers give
64x64 arrays with the top words unused at 128 flows and pairs of 128x64 arrays
at 512. The counts are from synthesis at SS, with registers kept by name.

.. list-table::
   :header-rows: 1

   * - ``FLOWS_PER_BANK``
     - cells
     - logic cells
     - cell area (um2)
     - macro area (um2)
   * - 128
     - 11,861
     - 11,855
     - 1,733.8
     - 1,375.9
   * - 256
     - 12,051
     - 12,045
     - 1,753.1
     - 1,559.4
   * - 512
     - 12,516
     - 12,510
     - 1,810.3
     - 2,751.9

The flow count moves the macro area, not the logic: only index widths, the
hazard compares and the initialization counter grow with it. No value comes
near the estimate of 21,000 cells, so 256 is kept. The bank is 57% of the
estimate at synthesis and 14,218 cells after the scan swap, port buffering and
repair of the first placement.
