R015 six-lane first full pass
=============================

The derivative's whole flow on its fixed outline, in the development build (8 threads): synthesis with the dispatch fix of R34, floorplan, grid, placement, scan, clock tree, route, post-route ECO and spare cells (``make bpe6-spare``), then ``signoff run signoff/bpe6.toml`` with every check in every mode, and our own scripts on the final database.
The sources were those of commit 52f1fdf, and the configuration had not yet the die-area goal of R36.

Before it, a trial of the same flow with release 1.2's testbench and the first RTL patch had failed ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir`` and ``goals``, because the testbench had 8 lanes built in (R33), and ``structure``, because at 6 lanes ``trk_data[54]`` is not read.
The configuration now lists that input, with the reason from the interface specification.

Layout
------

The dispatch fix moved lane 3 out of the spine into band S, and every lane now lies in its own band (R34).
The outer lanes sit 250 to 330 um toward the die's centre from their tables (R35).

A trial that held each lane's named cells (1,238 a lane) to its band and column, with an inclusive region for each lane, placed the lanes' other gates freely outside them.
Global routing then reported 5,607 nets across the band edge against 3,568 tracks, the wirelength rose from 2.67 m to 6.40 m and routing overflowed (GRT-0116), so the regions were dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - R014 (provisional die)
     - R015
   * - die
     - 1855.20 x 1546.02 um
     - 1850.88 x 1542.24 um
   * - standard cells after synthesis
     - 26,806
     - 26,754
   * - design area after routing, SRAMs included
     - 1,444,488 um2 (51.7%)
     - 1,445,143 um2 (51.9%)
   * - placed cells with spares, sign-off's count
     - --
     - 34,984 (1,751 spares and tie cells)
   * - setup, func, slow / fast
     - +1.119 / +3.461 ns (flow)
     - +1.127 / +3.350 ns (sign-off)
   * - hold, fast
     - +0.056 ns (flow)
     - +0.042 ns (sign-off)
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Spare cells
-----------

The spare stage planned 46 clusters with 55 full mixes, 1,751 cells in all (1,320 spares and 431 tie cells), 3.07% of the placed cell area.
The least margin between a register's reach and its nearest full mix was 0.8 um (``g_lane[4].u_lane.table_word[25]``), and the farthest full mix lay 289 um from any register.
No lane patch was given, since R23's fix is in the derivative's RTL.
The start database's 33,245 cells stayed where they were (``check_released: PASS``).

Sign-off
--------

Every check passed except ``record``, which has no row for ``bpe6`` until a run with ``--record``::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bpe6: run once with --record, and commit it
    SIGNOFF FAIL bpe6 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R012)
     - bpe6 (R015)
   * - power of the virus, slow corner
     - 93.1 mW
     - 65.1 mW (31.8 mW SRAMs, 33.3 mW standard cells)
   * - static IR drop, worst rail
     - 5.61 mV (0.52%)
     - 8.08 mV (0.75%), limit 17.3 mV
   * - setup, shift, slow
     - +15.75 ns
     - +16.92 ns
   * - mutants, all and control
     - 28/30, 17/20
     - 29/30, 19/20
   * - lines, branches
     - 98.5%, 97.5%
     - 98.5%, 97.5%

The virus drew 65.1 mW against the plan's 68 mW.
The drop is higher than in the 8-lane releases, and the IR map places it at the pass-through stages in channel P.
P lies between the north taps at 1/2 and 5/6 of the width, where at 8 lanes it lay under the middle tap, so the stages' current crosses 180 to 500 um of Metal5 from the tap straps.
It stays under half of the limit, so the taps keep release 1.0's positions.

Own scripts
-----------

- Scan: 8 chains over all 5,752 scan flops (765 to 767 on each ``clk`` chain, 393 on ``ring_clk``), the 55 spare flops not stitched, and ``SCAN SHIFT PASS``.
- Four-state run after reset: ``XPROP PASS``.
- BIST on the final netlist: clean in 5,149 cycles, the lane 5 stuck cell at 1,137 cycles, and a stuck cell in each of the 12 SRAMs seen, each at the first read of its cell (``mbist_fail rose in all 12 fault runs``).
- Floorplan check with the outline, utilization, pins, keep-outs and the spares' reach: 1,372 passed, 0 failed.
- IR at clock-tree cells: worst 2.82 mV (VDD) and 7.51 mV (VSS, 0.70%) at ``u_passthrough.u_first_gate.u_cell``, limit 12.96 mV.
- Skew of ``clk``: 0.288, 0.186 and 0.121 ns at the slow, typical and fast corners, limit 0.6 ns.

Not checked
-----------

- The kit's own SRAM models were not run at 6 lanes, only the testbench's models.
- No hand-off views were written for the derivative.
