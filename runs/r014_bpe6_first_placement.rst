R014 six-lane first placement and route
=======================================

The derivative's netlist of R013 placed and routed by release 1.0's flow (``make bpe6-final``, 8 threads) on a provisional die of 1855.20 x 1546.02 um.
That die was sized from the synthesized area with release 1.0's growth of 1.12 from scan netlist to routing, to 51.95% by the floorplan script's estimate.
The run's purpose was the area that the flow adds, from which the outline is fixed.

The floorplan script drew three macro columns a half with channels A of 247.20 um and P of 327.84 um, a spine of 368.10 um and bands of 253.81 um (N) and 244.81 um (S).

.. list-table::
   :header-rows: 1

   * - Stage
     - Design area (SRAMs included)
     - Setup, slow
     - Hold, fast
   * - floorplan (scan flops)
     - 1,347,539 um2
     -
     -
   * - detailed placement
     - 1,413,950 um2
     - +1.011 ns (ideal clocks)
     -
   * - clock tree and repair
     - 1,431,250 um2
     - +1.126 ns
     - +0.100 ns
   * - global and detailed route, post-route repair
     - 1,444,488 um2
     - +1.119 ns
     - +0.056 ns

From the scan netlist to the routed design the standard cells grew from 561,408 to 621,045 um2, a factor of 1.106, against 1.12 at 8 lanes.
Placement, the trees and hold repair added 5.2% to the placed cell area (590,507 to 621,045 um2), and the derivative's floorplan check after placement counts that factor.
The routed design filled 51.67% of the provisional core, so the die was cut to 1850.88 x 1542.24 um for 52% at 1.2:1, and the flow settings now hold that outline.

Global routing ended without overflow (usage 16.95%, the tightest gcell at 88% of what detailed routing can fill), and detailed routing left no violation.
The clock tree inserted 235 buffers and hold repair 959, and the tree's skew was 0.073 ns over 5,361 registers.

The layout picture showed the lanes' logic in the bands beside their macros and a block of lane logic at the west end of the spine next to the dispatch.
The band corners west of table 3 and hist 3 stayed sparse, and the channels beside the macro rows, which soft blockages keep for routing, stayed empty.
Nothing in the paths or congestion asked for a change before the outline was fixed.
