R005 review findings, ECO stage and the hand-off views
=====================================================

Five findings of the review at RTL freeze (R18 to R22 in the design review) changed the RTL, the flow and the constraints' documentation, and the flow gained an ECO stage.
The layout was rebuilt from synthesis (``make final``, 8 threads, about one minute) and judged by a whole sign-off run (``signoff run signoff/bpe.toml``, 25 minutes of it in the decks) and our own scripts.

- The reset synchronizer instantiates ``sg13g2_mux2_1`` at each reset root, and synthesis keeps both; its glitch warning is gone.
  Synthesis gives 32,115 cells (30,756 logic cells), against 32,131 before.
- The macro wrappers' assertions take the lane's reset.
- The die and core are settings of the flow (2091.84 x 1742.58 um).
  The floorplan script estimates 52.02% routed utilization for this netlist.
  With the core made taller on a copy of the settings it stopped, as it should, at 50.59%.
- The ECO stage repairs the routed database (``flow/eco.tcl``).
  On this layout it found no setup, hold, slew, capacitance or fanout miss, changed no cell and left the extraction byte for byte as it was.
  With the hold margin raised to 0.12 ns on a scratch copy, tried once to see the path work, it inserted 549 hold buffers, legalized them with no displacement of other cells and routed them with no violation and no antenna fault.

Two runs of the flow from the same netlist gave the same DEF and netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - R004
     - R005
   * - utilization
     - 51.89%
     - 51.94%
   * - standard-cell area
     - 750,931 um2
     - 752,727 um2
   * - setup slack, func, slow / fast
     - 1.130 / 3.345 ns
     - 1.129 / 3.291 ns
   * - hold slack, func, slow / fast
     - 0.219 / 0.067 ns
     - 0.231 / 0.078 ns
   * - power of the virus window
     - 92.9 mW
     - 93.1 mW
   * - worst static drop, VDD / VSS
     - 6.16 mV (both rails' worst)
     - 5.31 / 5.61 mV (0.49% / 0.52%)
   * - clk skew at registers and SRAMs, slow / typical / fast (own script)
     - 0.310 / 0.207 / 0.144 ns
     - 0.287 / 0.183 / 0.130 ns

The sign-off run ended ``SIGNOFF OPEN bpe (not signed off): 29 passed; open: mutants``.
Only mutants failed, at 24 of 30 with the stress bench, under its row in ``signoff/pending``::

    OPEN  mutants      1 of 2 items passed, 337 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The die-area goal of the specification's limits passed at 3,645,199 um2 (3,600,000 to 3,650,000).

Our own scripts passed on this run: the scan flush and capture of all 6,917 flip-flops on eight chains, no unknown control output after reset, BIST passing with the kit's models and failing with a stuck bit, the floorplan check on the final DEF (1,323 items), the drop at clock-tree cells (5.31 mV VDD, 5.61 mV VSS, against 13.0 mV) and the skew above.
``make views`` built and read back every hand-off view of this layout, in 8 minutes.

The IR maps now mark each tap as its 30 x 5.67 um pin shape.
Before, the script took the digit of ``TopMetal1`` as the first coordinate of the shape and drew each tap turned by a right angle.
The worst points and drops were not affected.
