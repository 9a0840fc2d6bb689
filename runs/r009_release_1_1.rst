R009 closing run and release 1.1
================================

Commit 74c10d1 was cloned beside the project's folder with an empty build folder, and three commands ran one after the other on 8 threads:
``make signoff RUN=R009 SIGNOFF_FLAGS=--record`` (56 minutes: release 1.0 from synthesis to GDS, its whole sign-off run and our own scripts, then release 1.1's patched synthesis, ECO and final steps, its whole sign-off run and our own scripts), ``make views-eco RUN=R009`` and ``signoff run signoff/bpe_eco.toml --release``.
Release 1.1 fixes finding R23 with the final form of the fix (R24) and the patched testbench.
``runs/signoff.csv`` is the one that this run's ``--record`` wrote, for both configurations.

Sign-off
--------

Release 1.0 came out with R007's figures to the last digit, since the flow repeats exactly at a fixed thread count::

    SIGNOFF PASS bpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1::

    PASS  frozen       6 of 6 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 353 s
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 89 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpe_eco: 31 passed; not applicable: rebuilt, levels, record

The release run on the same build, with the release bars (the main testbench alone counts for mutants, and the kit's extra DRC rules are left out above 10,000 cells), held every figure to the ones just recorded::

    PASS  faults       1 of 1 items passed, 92 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels

``equiv`` proved the ECO's final netlist equal to the synthesis of the patched RTL, and ``rtl`` compared it with the patched RTL.
``faults`` planted release 1.0's pin register in a copy (``tests/faults/r23_unfixed.patch``), and the testbench's ``mbist_reset`` run failed there as it should.
Mutants were 27 of 30 and 17 of 20; the survivors (9, 11, 17, 90, 93, 101) are explained in ``tb/README.rst``.

Our own scripts passed on release 1.1's netlist and run, with the same figures as on 1.0 but for the skew::

    SCAN CHAINS PASS: 8 chains, 6917 of 6917 flip-flops
    XPROP PASS
    mbist_done after 5149 cycles, mbist_fail 1, first miscompare 1137 cycles after mbist_en
    BIST STUCK BIT PASS
    check_floorplan: 1323 passed, 0 failed
    pass VSS: worst clock-tree cell clkbuf_leaf_5__00528_ (sg13g2_buf_8, clk) 5.61 mV = 0.519% ...
    pass clk slow_1p08V_125C: skew 0.281 ns over 6560 sinks, limit 0.600 ns

Views
-----

``make views-eco`` took 7 minutes and read every view of release 1.1 back::

    read: bpe_final.v: 40328 instances, each of a kit Liberty cell, 483 ports
    read: bpe_func_slow.sdc with bpe_slow.spef: setup 1.124 ns, hold 0.236 ns, TNS 0.000 ns, check_setup clean; ...
    read: bpe_func_fast.sdc with bpe_fast.spef: setup 3.305 ns, hold 0.075 ns, TNS 0.000 ns, check_setup clean; ...
    read: the LEF pins, the netlist ports and the DEF pins are the same 483 names

The power-virus SAIF came from the patched testbench's workload on the ECO's final netlist, and the IR maps and tap currents from its own IR run.

The ECO
-------

The patch script found the 16 changed registers against both of release 1.0's netlists, and the layout script placed the patch into a copy of 1.0's final database::

    changed against the released synthesis: 16
    changed against the released layout: 16
    cells added: 47
    nets reused: 53
    patch: 47 cells added, 99 nets touched
    [INFO RSZ-0038] Inserted 25 buffers in 16 nets.
    cells: 40257 released, 0 removed, 0 moved or resized, 71 added
    nets: 158 touched and routed again

The 47 cells are 14 ``nor3``, 9 ``nor2``, 7 ``a21oi``, 7 ``o21ai``, 4 ``inv``, 2 ``nand2`` and one each of ``a221oi``, ``nand3``, ``nor2b`` and ``or2``, about three for each register.
Before repair the slow corner read -5.2 ns on placement estimates, from the sequencer's ``bist_en``, which now reaches 16 new loads across the die; ``repair_design`` buffered it and 15 other nets, and repair of setup took three of those buffers out again.
Detailed routing of the touched nets ended with no violation and no antenna fault, in 6 s for the whole layout step.
The nets that fed the old ``pin_en`` inputs (the reset and the sequencer's ``bist_en`` combined, behind four inverters of 1.0) now feed the patch, so those inverters keep their loads.
``doc/eco_region.png`` shows the patched cells beside the pin registers of lane 5's two BIST interfaces.

Size of the ECO
---------------

The goals in ``signoff/bpe_eco.toml`` were set from the fix before this run.
The RTL change gives 16 registers a new input function of five signals (reset, the sequencer's ``bist_en``, and the register's own ``pin_en``, ``pin_write`` and ``pin_read``).
Such a function maps into at most four two-input or complex gates and one inverter, so the patch needs at most 80 cells.
The new loads on the sequencer's broadcast and the reset tree need at most one buffer for each register and a few in the trunks, 40 in all, so ``cells_added`` is at most 120.
Each register touches its new input net, its old one, at most five source nets and four nets inside its patch, 11 in all, and the buffered nets add at most 40, so ``nets_rerouted`` is at most 220.
No released cell may move, change size or go, so ``cells_moved``, ``cells_resized`` and ``cells_removed`` are 0.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - R009
   * - ``cells_added``
     - 120
     - 71
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 220
     - 144

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R009)
     - Release 1.0
     - Release 1.1
   * - setup, func and mbist, slow / fast
     - +1.1293 / +3.2909 ns
     - +1.1293 / +3.2906 ns
   * - setup, shift, slow
     - +15.762 ns
     - +15.757 ns
   * - hold, every mode, slow / fast
     - +0.2309 / +0.0777 ns
     - +0.2311 / +0.0778 ns
   * - worst paths
     - table read into ``g_lane[7].u_lane.table_word[4]`` (setup); ``g_lane[4].u_lane.u_hist_bist.data_polarity`` into ``A_BIST_DIN[15]`` (hold)
     - the same
   * - power of the virus, slow corner
     - 93.106 mW
     - 93.113 mW
   * - static IR drop, worst rail
     - 5.61 mV (0.519%)
     - 5.61 mV (0.519%)
   * - drop at clock-tree cells, own script
     - 5.61 mV (0.519%)
     - 5.61 mV (0.519%)
   * - skew of ``clk``, slow / typical / fast, own script
     - 0.287 / 0.183 / 0.130 ns
     - 0.281 / 0.182 / 0.129 ns
   * - standard-cell area, placed cells
     - 752,727 um2, 40,241
     - 753,335 um2, 40,312
   * - utilization
     - 51.94%
     - 51.96%
   * - wire length
     - 2,555,818 um
     - 2,566,754 um
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - coverage, lines / branches
     - 98.5% / 97.5%
     - 98.5% / 97.5%

What was not checked
--------------------

- A reset that reaches one BIST interface's registers an edge apart cannot be caused from the ports; it was simulated only in the review of the fix (R24).
- The testbench of 1.1 was not run with the kit's own SRAM models.
- No ``[[rebuilt]]`` entry compares the hand-off views with committed copies.
