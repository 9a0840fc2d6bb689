R012 closing run and release 1.2
================================

Commit 62e4604 was cloned beside the project's folder with an empty build folder, and three commands ran one after the other on 8 threads:
``make signoff RUN=R012 SIGNOFF_FLAGS=--record`` (81 minutes: releases 1.0 and 1.1 from synthesis to GDS with their whole sign-off runs and our own scripts, then release 1.2's spare plan, insertion and final steps, its whole sign-off run and our own scripts), ``make views RUN=R012`` (release 1.2's hand-off) and ``signoff run signoff/bpe_spare.toml --release``.
``runs/signoff.csv`` is the one that this run's ``--record`` wrote: release 1.2's rows are new, and releases 1.0 and 1.1 were held to their rows from R009.

Sign-off
--------

``make signoff`` gave, one release after the other::

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 31 passed; not applicable: rebuilt, levels, record

``record`` does not apply to release 1.2 in a run that writes its record; the ``--release`` run below judged it against the rows that this run wrote.

``signoff run signoff/bpe_spare.toml --release`` then took 10 minutes and gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels

Our own scripts passed on all three releases.
On release 1.2::

    spare flops: 70 named spare_*, not stitched
    SCAN CHAINS PASS: 8 chains, 6917 of 6917 flip-flops
    SCAN SHIFT PASS
    XPROP PASS
    BIST CLEAN PASS
    BIST STUCK BIT PASS
    check_floorplan: 1440 passed, 0 failed
    pass VDD: worst clock-tree cell u_passthrough.u_first_gate.u_cell (sg13g2_slgcp_1, clk) 5.31 mV = 0.492% [...] 0 cells over
    pass VSS: worst clock-tree cell clkbuf_leaf_5__00528_ (sg13g2_buf_8, clk) 5.61 mV = 0.519% [...] 0 cells over
    pass clk slow_1p08V_125C: skew 0.281 ns over 6560 sinks, limit 0.600 ns
    pass clk typ_1p20V_25C: skew 0.182 ns over 6560 sinks, limit 0.600 ns
    pass clk fast_1p32V_m40C: skew 0.129 ns over 6560 sinks, limit 0.600 ns

The floorplan check ran 1,323 rules on releases 1.0 and 1.1 and 1,440 on release 1.2, whose extra rules are the spares' reach and R23's cover in each lane.

Views
-----

``make views RUN=R012`` built release 1.2's hand-off in ``build/views/1.2`` in 12 minutes: the workload and virus simulations of the final netlist (``BENCH PASS``), the netlist simulations (scan chains, shift, four-state, BIST clean and stuck bit, all PASS), sign-off's ``ir`` on the virus's SAIF (``PASS ir 2 of 2``), and the read-back (``build/views/1.2/read_views.txt``)::

    read: bpe_final.v: 42560 instances, each of a kit Liberty cell, 483 ports
    note: bpe_func_slow.sdc: 70 spare flip-flops unclocked, their clocks tied low
    read: bpe_func_slow.sdc with bpe_slow.spef: setup 1.124 ns, hold 0.236 ns, TNS 0.000 ns, check_setup clean; 1808 driver pins with no load and no parasitics; [...]
    read: bpe_shift_slow.sdc with bpe_slow.spef: setup 15.725 ns, hold 0.236 ns, TNS 0.000 ns, check_setup clean; [...]
    read: bpe_func_fast.sdc with bpe_fast.spef: setup 3.305 ns, hold 0.075 ns, TNS 0.000 ns, check_setup clean; [...]
    read: bpe_shift_fast.sdc with bpe_fast.spef: setup 20.728 ns, hold 0.075 ns, TNS 0.000 ns, check_setup clean; [...]
    read: the LEF pins, the netlist ports and the DEF pins are the same 483 names

Of the 1,808 driver pins with no load, 1,680 are the spares' open outputs; the other 128 were not traced in this run. The read-back allows unclocked flip-flops only where their names begin with ``spare_``.
The read-back's slack is OpenROAD's timing of the views and differs from sign-off's by up to 20 ps.
The read-back checks only the GDS's header; the view's GDS has the same SHA-256 as the one that sign-off's ``drc`` and ``lvs`` judged (``build/spare/flow/bpe_spare.gds``).

The spares
----------

The plan (``doc/plan.rst``, Spare cells) was made on release 1.1's final database by ``scripts/spare_plan.py``::

    model: sg13g2_nor3_1 0.353 ns, drive 8.73 kohm, wire 1.692 ns/mm, fixed 0.806 ns
    reach: least 92.9 um, registers {'under 100 um': 3, 'under 150 um': 256, 'under 200 um': 258, 'under 300 um': 287}
    clusters: 62, mixes 70, cells 2232, area 23819 um2 (3.23% of the placed cells' 736614 um2), tie nets 552
    routed nets over spare and tie cells: 529
    registers: 6917, least margin to the reach 2.9 um (g_lane[1].u_lane.table_word[15]$_DFF_P_), farthest from a full mix 289.1 um, widest cluster 49.7 um

The insertion placed every cell where the plan put it and routed the tie nets::

    spares: 0 moved by the legalizer
    cells: 40328 in the start database, 0 removed, 0 moved or resized
    after insertion, slow corner (global-route estimate): setup 1.097 ns, hold 0.233 ns
    after insertion, fast corner (global-route estimate): setup 3.283 ns, hold 0.100 ns

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - spares of each two-count type (``inv``, ``nand2``, ``nor2``, ``nor3``, ``a21oi``, ``o21ai``, ``buf_2``)
     - 140 each
   * - spares of each one-count type (``nand3``, ``nor2b``, ``a221oi``, ``a22oi``, ``or2``, ``xor2``, ``mux2``, ``buf_4``, ``sdfrbpq_1``, ``tiehi``)
     - 70 each
   * - tie cells (``sg13g2_tielo``)
     - 552
   * - all
     - 2,232 (23,819 um2)

Against the plan:

- Every register has a full mix within its reach; the least margin is 2.9 um (``g_lane[1].u_lane.table_word[15]``, whose reach is 105.9 um), and the farthest full mix from any register is 289 um, under the cap of 300 um.
- Every register that R23 changed has its patch cells in one cluster within its reach, and the floorplan check placed all 71 cells of R23 on distinct spares at once.
- The widest cluster spreads 50 um from its site.
- The legalizer moved no spare, since the plan had put each in free sites.

Goals
-----

The goals in ``signoff/bpe_spare.toml`` were set from the plan before this run.
Sign-off counts each mix's spare flip-flop as a change of the clock tree and not as an added cell, so 2,162 of the 2,232 cells are added cells.
Each tie cell drives one new net, and the router may move a net whose Metal2 runs over a new cell, of which the plan counted 529.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - R012
   * - ``cells_added``
     - exactly 2,162
     - 2,162
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - 1,081 (552 + 529)
     - 726

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R012)
     - Release 1.1
     - Release 1.2
   * - setup, func and mbist, slow / fast
     - +1.1293 / +3.2906 ns
     - +1.1288 / +3.2906 ns
   * - setup, shift, slow / fast
     - +15.757 / +20.713 ns
     - +15.745 / +20.709 ns
   * - hold, every mode, slow / fast
     - +0.2311 / +0.0778 ns
     - +0.2311 / +0.0778 ns
   * - power of the virus, slow corner
     - 93.113 mW
     - 93.123 mW
   * - static IR drop, worst rail
     - 5.61 mV (0.519%)
     - 5.61 mV (0.519%)
   * - drop at clock-tree cells, VDD / VSS, own script
     - 5.31 mV (0.491%) / 5.61 mV (0.519%)
     - 5.31 mV (0.492%) / 5.61 mV (0.519%)
   * - skew of ``clk``, slow / typical / fast, own script
     - 0.281 / 0.182 / 0.129 ns
     - 0.281 / 0.182 / 0.129 ns
   * - placed cells (SRAMs not counted)
     - 40,312
     - 42,544
   * - standard-cell area
     - 753,335 um2
     - 777,155 um2
   * - utilization
     - 51.96%
     - 52.63%
   * - wire length, vias
     - 2,566,754 um, 289,167
     - 2,591,151 um, 296,941
   * - DRC, router and deck
     - 0, 0
     - 0, 0
   * - mutants, all (sign-off)
     - 27 of 30
     - 28 of 30

Setup in func lost 0.4 ps at the slow corner and shift 12 ps, and 174 nets of release 1.1 were rerouted beside the 552 new tie nets (726 in all); hold and the drop did not change, and the clock's latest arrival moved by 0.3 ps.


Before the closing run
----------------------

The first plan gave every register one reach of 230 um, derived with ``sg13g2_nand2_1``, and placed 2,006 cells (53 clusters, 63 mixes, 494 tie cells).
Its sign-off run on the layout groups passed every check but the goals::

    fail cells_added/min: 1943 (at least 2006)
    fail nets_rerouted: 823 (at most 593)

Sign-off had counted the 63 spare flip-flops under ``clock_tree``, and the router had moved 329 nets of release 1.1 around the spares' new pins, against the fifth more than the tie nets that the goal allowed.
The review of that plan then showed R28 to R32 (``doc/design_review.rst``).
The plan was made again with each register's reach from its own slack and ``sg13g2_nor3_1`` as the model gate, one cluster for each patched register's cells, and free sites away from routed Metal2 where one lies within 30 um.
That cut the nets that the router moved to 174, and the goals were set again from the new plan, with the flip-flops counted as sign-off counts them and the nets over the new cells as the bound.

Closing run R010 (commit 40a0557) passed releases 1.0 and 1.1 and then stopped, because ``make signoff`` did not build release 1.2's patched sources, which its sign-off reads::

    error run: design: there is no file build/spare/src/design.json

``make signoff`` and ``make views-1.2`` now build them first.
Closing run R011 (commit 62e4604) followed on the same commit as this run; the machine was shut down after its sign-off runs and before its views, and its build folder and logs went with it, so nothing of R011 is recorded here.
R012 ran the same commit again from the start.

Testbench
---------

Release 1.2's testbench (``eco/spare/tb.patch``) caught 28 of 30 mutants and 17 of 20 in control logic; mutant 17 is caught by the BIST run with a coupled cell in lane 5's histogram, and the survivors 9, 11, 90, 93 and 101 are explained in the patched ``tb/README.rst``.
Every run of the 1.2 testbench passed once with the kit's SRAM models, through a temporary configuration that is not committed; the kit's models take no fault, so the three fault runs checked only that BIST passes there.
Sign-off's faults planted release 1.0's BIST pin register and an inverted BIST read clock in every histogram, and both were caught.

Unchecked or open
-----------------

- No trial has routed and timed a metal-only form of R23 through the spares, and R23's trunk buffers are not covered by the lane rule (R29).
- The rules for using a spare flip-flop belong to the metal-only stage, which does not exist yet (R30, R31).
- The reach model counts no slew beyond its reference, which the cap of 300 um bounds.
