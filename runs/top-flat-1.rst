Flat timing of the placed levels
================================

The top was timed flat with its four banks for the first time, to give the
budget record its reference figures. Both levels were read as placed netlists,
written from the placed databases (the top's of 01:10 and the bank's of 00:44,
on commit d322892 with the clock tree work not yet landed). Each level's
parasitics were estimated from its placement and written as SPEF, and each
bank instance read the bank's file by its path. Clocks were ideal, since
neither level has a tree.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst of the design (ps)
     - worst at a bank port (ps)
   * - func, SS, setup
     - 5.0
     - 80.3 (``bank_ready``, ``u_bank2``)
   * - func, FF, hold
     - -16.2
     - 15.9 (``scan_in``, ``u_bank3``)
   * - shift, SS, setup
     - 6960.2
     - 7633.0 (``scan_out``, ``u_bank0``)
   * - shift, FF, hold
     - -16.2
     - 15.9 (``scan_in``, ``u_bank3``)

Every bank port group meets setup and hold at every instance. The figures for
each group and instance are in the budget record of the port budgets. The
query to the nearest bank holds by 75.5 ps at ``u_bank1``:

.. code-block:: text

   group pq_valid u_bank1 75.5 u_pacing_port.query_length[10]$_DFF_P_/QN u_bank1/u_pacing_pipeline.p1_length[10]$_DFF_P_/D

The one hold failure of the design lies inside the top, at the write data of
bank queue 3, whose register file asks 50 ps of hold:

.. code-block:: text

   u_bank_queue3.u_queue.g_macro.u_array/wdata_in[63] (fakeregfile_64x64)   60.00   43.57  -16.43 (VIOLATED)

Hold is not repaired at either level yet, so this is expected and is left to
the repair after the clock tree.

Not checked
-----------

The skew between the levels is not in these figures, because the clocks were
ideal. The estimate left 406 drivers of the top and 675 of each bank without
parasitics: the clock and ``scan_en`` nets, some input port nets and unloaded
adder outputs. The netlist writer renamed the nets of ``scan_out[16]`` to
``scan_out[19]``, so their estimated parasitics were not read either. The run
has to be repeated on the final netlists with extracted parasitics and
propagated clocks (``make flat-timing CHECK_STAGE=final``).
