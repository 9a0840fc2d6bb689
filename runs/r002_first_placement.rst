R002 first placement
====================

The floorplan derived from R001's netlist, scan flops swapped in, chains stitched by location after global placement, and detailed placement (``make place``, 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2068.32 x 1723.68 um (1.1999:1)
   * - core
     - 2048.16 x 1701.00 um
   * - utilization
     - 52.05% (standard cells and SRAMs over the core)
   * - channels A, P, B
     - 96.00, 176.16, 96.00 um
   * - band N, spine, band S
     - 333.19, 383.22, 327.97 um
   * - scan chains
     - 929 to 931 flops in chains 0 to 6 (``clk``), 410 in chain 7 (``ring_clk``)
   * - worst setup slack, func, slow corner
     - +1.010 ns, TNS 0 (ideal clocks, placement parasitics)

The worst paths are the table reads into the L1 register of every lane::

    g_lane[1].u_lane.table_word[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.732    6.721    1.011 (MET)
    g_lane[2].u_lane.table_word[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.732    6.721    1.011 (MET)

This is the macro's own clock-to-output, as the plan's SRAM read budget expects, and leaves about 1 ns for clock skew between the macro and the L1 register.
The first grid put Metal5 only over the SRAMs, and the placer's own IR estimate then showed 21.8 mV (2.0%) in column 1, whose taps feed it mainly through Metal1 rails.
With Metal5 straps across the full width of the SRAM rows the estimate fell to 9.0 mV (0.83%) at an estimated 112 mW, with default activity rather than the workload's.
The pass-through registers were first placed mid-die, so the two stages are fenced at the top and bottom of channel P.
Not checked at this stage: clock skew, hold, routing and the power of the real workload.
