R004 outline for 52% and the windowed power virus
=================================================

Two changes after R003, and a whole sign-off run on the result (``signoff run signoff/bpe.toml --record``, 6 cores, 30 minutes, the decks included).

- The outline is sized for the routed design: the scan netlist's cell area is scaled by R003's routed growth (1.12) before the core is set for 52%.
  The die grew from 2065.44 x 1719.90 um to 2091.84 x 1742.58 um.
- Sign-off takes power from the workload's first hit to its last result (27,037 to 90,653 ns), without the table loading through the ring before it.
- The ring run reads a dropped write back from the lane it read the old word from.

.. list-table::
   :header-rows: 1

   * - Figure
     - R003
     - R004
   * - utilization
     - 53.44%
     - 51.89%
   * - standard-cell area
     - 757,013 um2
     - 750,931 um2
   * - setup slack, slow / fast
     - 1.088 / 3.379 ns
     - 1.130 / 3.345 ns
   * - hold slack, slow / fast
     - 0.196 / 0.071 ns
     - 0.219 / 0.067 ns
   * - power of the workload
     - 53.2 mW (whole run)
     - 92.9 mW (virus window), 50.6 mW of it in the SRAMs
   * - worst static drop
     - 4.24 mV (0.392%)
     - 6.16 mV (0.570%)
   * - worst drop at a clock-tree cell, VDD / VSS
     - 4.17 / 3.85 mV
     - 5.16 / 6.16 mV
   * - clk skew at registers and SRAMs, slow / typical / fast
     - 0.255 / 0.163 / 0.121 ns
     - 0.310 / 0.207 / 0.144 ns

The SRAMs now draw 50.6 mW, close to the 54 mW that the plan derived from the Liberty for three accesses per lane and cycle, so the window shows the virus that the plan asked for.
At 1.25 times this power the worst drop would be 7.7 mV (0.71%) per rail and 7.7 mV at a clock-tree cell, against 2% and 1.5%.

Every check passed but two::

    FAIL  gatesim      20 of 21 items passed
            fail pending/*/test=ring: nothing fails under the pending row bpe:gatesim:*/test=ring: remove the row
    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught

The gatesim row was stale, since the bench fix passed on both netlists from every start, and it is removed, as is the record row now that ``runs/signoff.csv`` exists.
The mutants check stays open.

Our own checks on the final netlist and this run passed: all 6,917 flops on eight chains (930 or 931 on ``clk``, 405 on ``ring_clk``) with flush and capture matching, no control output unknown after reset, BIST passing with the kit's models and failing with a stuck bit, the floorplan check on the final DEF, the drop at clock-tree cells and the skew above.
