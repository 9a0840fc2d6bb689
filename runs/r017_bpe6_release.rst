R017 release of the six-lane derivative
=======================================

Commit 81b2c99 was cloned beside the project's folder with an empty build folder, and three commands ran on 8 threads:
``make signoff RUN=R017 SIGNOFF_FLAGS=--record`` (7,898 s: releases 1.0, 1.1 and 1.2 and the derivative from synthesis to GDS, each one's whole sign-off run and our own scripts, and the derivative's bench with the kit's SRAM models), then ``signoff run signoff/bpe6.toml --release --out build/signoff/bpe6_release`` and ``make views-bpe6 RUN=R017`` side by side (783 s for both).
The commit holds the derivative's locked limits with their die-area goal, the bench target with the kit's models, ``make views-bpe6`` and the read-back against the final database.
The checkout had no changed file after the run: the derivative's recorded figures equal its rows in ``runs/signoff.csv`` from R016, so ``--record`` wrote the same file.

Sign-off
--------

``make signoff`` gave, one design after the other::

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Releases 1.0, 1.1 and 1.2 were held by ``record`` to their committed figures.
``record`` does not apply to the derivative in a run that writes its record, and the ``--release`` run judged it against the rows::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe6: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the locked die area (2,854,501 um2 against 2.82 to 2.86 mm2) and the track of 1,600 cycles.
In the ``--release`` run sign-off left out the kit's extra DRC rules, which it skips in a release of over 10,000 cells; the ``make signoff`` run above ran them, and its ``drc`` passed. Neither run checked density (``note: density was not checked``).

Our own scripts passed on all four designs.
On the derivative::

    spare flops: 55 named spare_*, not stitched
    SCAN CHAINS PASS: 8 chains, 5752 of 5752 flip-flops
    SCAN SHIFT PASS
    XPROP PASS
    BIST CLEAN PASS
    netsim: mbist_fail rose in all 12 fault runs
    check_floorplan: 1372 passed, 0 failed
    pass VDD: worst clock-tree cell u_passthrough.u_first_gate.u_cell (sg13g2_slgcp_1, clk) 2.82 mV = 0.261% [...] rail worst 8.02 mV = 0.742%
    pass VSS: worst clock-tree cell u_passthrough.u_first_gate.u_cell (sg13g2_slgcp_1, clk) 7.51 mV = 0.695% [...] rail worst 8.08 mV = 0.748%
    pass clk slow_1p08V_125C: skew 0.288 ns over 5395 sinks, limit 0.600 ns
    pass clk typ_1p20V_25C: skew 0.186 ns over 5395 sinks, limit 0.600 ns
    pass clk fast_1p32V_m40C: skew 0.121 ns over 5395 sinks, limit 0.600 ns

On releases 1.0 to 1.2 they gave the figures of R012 and R016 (6,917 flip-flops on eight chains, 5.31 and 5.61 mV at clock-tree cells, a skew of 0.281 ns slow on release 1.2).

The derivative's bench with the kit's SRAM models (``make function-bpe6-kit``) passed all twelve runs::

    PASS  bench        16 of 16 items passed, 110 s

The kit's models take no fault, so its three fault runs checked only that BIST passes.

Figures against R016
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R016
     - R017
   * - setup, func and mbist, slow / fast
     - +1.127 / +3.350 ns
     - +1.127 / +3.350 ns
   * - setup, shift, slow / fast
     - +16.92 / +21.15 ns
     - +16.92 / +21.15 ns
   * - hold, every mode, slow / fast
     - +0.218 / +0.042 ns
     - +0.218 / +0.042 ns
   * - virus power, worst static drop
     - 65.1 mW, 8.08 mV (0.75%)
     - 65.1 mW, 8.08 mV (0.75%)
   * - die, utilization by sign-off's count
     - 1850.88 x 1542.24 um, 52.6%
     - 1850.88 x 1542.24 um, 52.6%
   * - synthesized and placed cells
     - 26,754, 34,984
     - 26,754, 34,984
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - die-area goal
     - 2.84 to 2.87 mm2, in the configuration
     - 2.82 to 2.86 mm2, in the locked limits

Nothing in the derivative's flow, floorplan or layout changed, and its final DEF and netlist are byte for byte those of a build of the same commit in the project's own folder.

Views
-----

``make views-bpe6`` built the derivative's hand-off in ``build/views/bpe6``: the workload on the final netlist (``BENCH PASS``), the scan, four-state and BIST netlist simulations with a stuck cell in each of the 12 SRAMs (17 logs, all PASS), sign-off's ``ir`` on the virus's SAIF (``PASS ir 2 of 2``), the IR maps and tap currents, and the read-back (``build/views/bpe6/read_views.txt``)::

    read: bpe_final.v: 34996 instances, each of a kit Liberty cell, 483 ports
    read: bpe_func_slow.sdc: the 1416 open driver pins are the traced ones (96 macro, 1320 spare)
    read: bpe_func_slow.sdc with bpe_slow.spef: setup 1.121 ns, hold 0.227 ns, TNS 0.000 ns, check_setup clean; [...]
    read: bpe_func_fast.sdc with bpe_fast.spef: setup 3.368 ns, hold 0.036 ns, TNS 0.000 ns, check_setup clean; [...]
    read: the LEF pins, the netlist ports and the DEF pins are the same 483 names
    read: bpe.lef against the database: block 1850.88 x 1542.24 um, 483 pins alike in name, direction, layer and place (483 shapes: 129 N, 137 S, 66 E, 151 W), obstructions over the whole block on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    read: bpe_slow.lib against the database: 483 ports alike in name and direction, clocks clk, ring_clk; 243 inputs with setup or recovery checks and 213 outputs with arcs, as the database's timing reaches them
    read: bpe_final.v against the database: 34996 instances with the same masters (102474 fill cells left out), 121680 instance pins on the same 34292 nets, 483 ports
    read: bpe_slow.spef against the database: the same 34217 signal nets with wires or ports
    note: not compared with the database: the GDS (the read-back has no GDS reader), the Liberty's delays and the SPEF's values [...], and the DEF, which is a copy of the final DEF

The fast Liberty view, the fast SPEF and the other five SDC reads gave the same lines.
Each SDC read found 1,416 open driver pins: the outputs of the 55 spare mixes (1,320) and ``A_DOUT[15:0]`` of the six histograms (96), which the netlist's trace names one by one.
No other standard cell has an output that drives nothing.
The view's GDS has the same SHA-256 as the one that sign-off's ``drc`` and ``lvs`` judged (``build/bpe6/spare/flow/bpe_spare.gds``).
A build of the same commit in the project's own folder gave the same LEF, Liberty views, netlist, SDC and tap currents, byte for byte.

Rebuilt GDS
-----------

R016 found release 1.0's GDS of the same length as R012's with 2,322 bytes differing, and did not say what they were.
R012's and R016's files are no longer at hand, so this run compared its own GDS of every design with a second build of the same commit in the project's own folder, record by record with the dates of the BGNLIB and BGNSTR records masked (``scripts/gds_compare.py``)::

    release 1.0: gds_compare: equal in all 5435233 records with the dates of 387 BGNLIB and BGNSTR records masked
    release 1.1: gds_compare: equal in all 5443934 records with the dates of 387 BGNLIB and BGNSTR records masked
    release 1.2: gds_compare: equal in all 5562848 records with the dates of 388 BGNLIB and BGNSTR records masked
    bpe6:        gds_compare: equal in all 4543997 records with the dates of 377 BGNLIB and BGNSTR records masked

Unmasked, the two files of release 1.0 differ in 1,548 bytes, all of them in those dates.
So two rebuilds of a release differ only in their dates; the comparison says nothing about R012's own file.

Failed or unchecked
-------------------

- Nothing failed.
- The read-back does not compare the GDS, the Liberty's delays or the SPEF's values with the database, and holds the DEF only through the names of its pins.
- ``--release`` did not run the kit's extra DRC rules, and no run checked density (see above).
- The kit's SRAM models take no fault and make neither pin check of the testbench's models.
- No ``[[rebuilt]]`` entry compares the derivative's views with committed copies, since none are committed.
