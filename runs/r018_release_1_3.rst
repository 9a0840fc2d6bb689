R018 release 1.3
================

Commit b21eb9f was cloned beside the project's folder with an empty build folder, and three commands ran:
``make -j3 -k signoff RUN=R018 SIGNOFF_FLAGS=--record`` (5,153 s: releases 1.0 to 1.3 and the derivative from synthesis to GDS, each one's whole sign-off run and our own scripts, three levels side by side, every layout step on 8 threads), then ``signoff run signoff/bpe_metal.toml --release --out build/signoff/bpe_metal_release`` and ``make views-1.3 RUN=R018`` side by side.
``--record`` wrote release 1.3's 16 rows into ``runs/signoff.csv``, which was committed after the run, and changed no other row.

A first start of the same command on commit 15a9454 was stopped after a minute by hand, to take in a fix of ``scripts/metal_plan.py`` that this fix does not reach (a new net of a cone that feeds a reconnected pin kept the patch's name). A second start on commit 7d4814a stopped in the route stage of both base flows: under ``make -j3`` the flow's own make copied ``5_3_fillcell.odb`` before writing it (``cp: cannot stat ... 5_3_fillcell.odb``). The flow's make now runs with ``-j1`` (``tools/pnr.mk`` and the ECO includes), and this run is the third start.

Sign-off
--------

``make signoff`` gave, in the order in which the levels ended::

    SIGNOFF PASS bpe6: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_metal: 31 passed; not applicable: rebuilt, levels, record

Releases 1.0 to 1.2 and the derivative were held by ``record`` to their committed figures.
``record`` does not apply to release 1.3 in the run that writes its record, and the ``--release`` run judged it against the rows::

    PASS  frozen       8 of 8 items passed, 204 s
    PASS  drc          3 of 3 items passed, 666 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe_metal: 32 passed; not applicable: rebuilt, levels

The ``make signoff`` run above ran the kit's extra DRC rules on release 1.3, and its ``drc`` passed. Neither run checked density.

Release 1.3's ``frozen`` and ``goals`` items::

    PASS  frozen       8 of 8 items passed
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/Metal1: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: layer/Metal1: frozen.except allows 4 changes
            pass cells_added/max: 0 (at most 0)
            pass cells_removed/max: 0 (at most 0)
            pass cells_moved/max: 0 (at most 0)
            pass cells_resized/max: 0 (at most 0)
            pass nets_rerouted: 8 (at most 8)

The four changes that ``except`` allows are the new Via1 cuts of ``metal_f1_net_1`` to ``metal_f1_net_3`` on the outputs of the three used spares and one on ``net8676``, ``ring_in_valid``'s buffered net, which lost the D pin of ``ring_out_valid``.
``equiv`` proved the rewired netlist equal to the synthesis of the patched RTL, and ``faults`` saw the ring run fail with the fix taken out of the RTL patch (``tests/faults/f1_unfixed.patch``), as well as release 1.2's two planted faults.

Our own scripts passed on all five designs.
On release 1.3::

    spare flops: 70 named spare_*, not stitched
    SCAN CHAINS PASS: 8 chains, 6917 of 6917 flip-flops
    SCAN SHIFT PASS
    XPROP PASS
    BIST CLEAN PASS
    netsim: mbist_fail rose in all 16 fault runs
    note: spare_c38: 0 full mixes left, since a fix used sg13g2_buf_2
    note: 1 registers lost their full spare mix within reach to the fix, such as g_lane\[0\].u_lane.u_multiply.scaled\[23\]$_DFF_P_ at 241.8 um of 225.9; of the others the least margin is 2.9 um
    check_floorplan: 1671 passed, 0 failed
    pass VDD: worst clock-tree cell u_passthrough.u_first_gate.u_cell (sg13g2_slgcp_1, clk) 5.31 mV = 0.492% [...] rail worst 5.31 mV = 0.492%
    pass VSS: worst clock-tree cell clkbuf_leaf_5__00528_ (sg13g2_buf_8, clk) 5.61 mV = 0.519% [...] rail worst 5.61 mV = 0.519%
    pass clk slow_1p08V_125C: skew 0.281 ns over 6560 sinks, limit 0.600 ns
    pass clk typ_1p20V_25C: skew 0.182 ns over 6560 sinks, limit 0.600 ns
    pass clk fast_1p32V_m40C: skew 0.129 ns over 6560 sinks, limit 0.600 ns

The floorplan check counted the three used spares apart (``--used``) and found each wired into the fix.
On releases 1.0 to 1.2 and the derivative the scripts gave the figures of R012 and R017.

The fix
-------

The stage's own lines, from ``build/metal/flow``::

    patched \u_ring.ring_out_valid$_DFF_PN0_ D from net8676 to _24344_
    spares used: 3
      spare_c05_049 sg13g2_buf_2 at (561.84, 893.97): repeater on _24344_ to u_ring.ring_out_valid$_DFF_PN0_/D
      spare_c09_006 sg13g2_buf_4 at (330.24, 897.75): repeater on _24344_ to u_ring.ring_out_valid$_DFF_PN0_/D
      spare_c38_016 sg13g2_buf_2 at (234.48, 999.81): repeater on _24344_ to u_ring.ring_out_valid$_DFF_PN0_/D
    leg: _24344_ to u_ring.ring_out_valid$_DFF_PN0_/D, 911.9 um direct, legs [295.1, 235.4, 197.8, 221.5] um
    nets touched: 8 (3 tie nets, 3 new)
    metal: 3 spares rewired, 3 nets created, 8 nets rerouted
    cells: 172676 in the start database, 0 removed, 0 added, moved or resized
    cells: 42560 at the start, 0 removed, 0 moved or resized, 0 added (0 without the prefix metal_f1_net)

The rerouted nets are ``_24344_``, ``net8676``, ``metal_f1_net_1`` to ``metal_f1_net_3`` and the tie nets ``spare_c05_tie17_l_lo``, ``spare_c09_tie2_l_lo`` and ``spare_c38_tie5_l_lo``.
The paths through the fix, from the flow's extracted timing (``metal_paths_*.log``), all in the ``ring_clk`` domain (100 ns):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``u_ring.ring_out_valid`` D
     - 56.976 ns
     - 1.697 ns
     - 0.614 ns
   * - ``u_ring.framing`` D
     - 57.609 ns
     - 1.166 ns
     - 0.410 ns

Figures against release 1.2
---------------------------

Both columns come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, func and mbist, slow / fast
     - +1.1288 / +3.2906 ns
     - +1.1288 / +3.2905 ns
   * - setup, shift, slow / fast
     - +15.745 / +20.709 ns
     - +15.716 / +20.700 ns
   * - hold, every mode, slow / fast
     - +0.231 / +0.078 ns
     - +0.231 / +0.078 ns
   * - virus power, worst static drop
     - 93.12 mW, 5.61 mV (0.52%)
     - 93.12 mW, 5.61 mV (0.52%)
   * - drop at clock-tree cells, VDD / VSS
     - 5.31 / 5.61 mV
     - 5.31 / 5.61 mV
   * - clock skew, clk, slow / typical / fast
     - 0.281 / 0.182 / 0.129 ns
     - 0.281 / 0.182 / 0.129 ns
   * - synthesized cells (files.synth)
     - 32,224 (release 1.1's synthesis)
     - 32,212 (the patched RTL's synthesis)
   * - cells in the final DEF without fill, standard-cell area
     - 42,560, 777,155 um2
     - 42,560, 777,155 um2
   * - wire length
     - 2,591,151 um
     - 2,592,055 um
   * - cells added, removed, moved, resized (goals exactly 0)
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 8)
     -
     - 8
   * - used spares
     -
     - 3 buffers, no gate and no flip-flop
   * - DRC and LVS
     - clean
     - clean
   * - testbench mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - testbench coverage, lines / branches
     - 98.5% / 97.4%
     - 98.9% / 98.0%

Shift setup lost 29 ps at the slow corner on the path from ``scan_en`` to ``g_lane[0].u_lane.table_word[0]``, which the fix does not touch; the new wires change the coupling that the extraction gives its nets.
The rest of the timing is that of release 1.2 to the picosecond.

Views
-----

``make views-1.3`` built release 1.3's hand-off in ``build/views/1.3``: the workload on the final netlist (``BENCH PASS``), the scan, four-state and BIST netlist simulations with a stuck cell in each of the 16 SRAMs (``netsim: mbist_fail rose in all 16 fault runs``, 17 logs with ``BIST STUCK BIT PASS``), sign-off's ``ir`` on the virus's SAIF (``PASS ir 2 of 2``), the IR maps and tap currents, and the read-back (``build/views/1.3/read_views.txt``)::

    read: bpe_func_slow.sdc: the 1805 open driver pins are the traced ones (128 macro, 1677 spare)
    note: bpe_func_slow.sdc: 70 spare flip-flops unclocked, their clocks tied low
    read: bpe_func_slow.sdc with bpe_slow.spef: setup 1.124 ns, hold 0.236 ns, TNS 0.000 ns, check_setup clean; [...]
    read: bpe_func_fast.sdc with bpe_fast.spef: setup 3.305 ns, hold 0.075 ns, TNS 0.000 ns, check_setup clean; [...]
    read: bpe.lef against the database: block 2091.84 x 1742.58 um, 483 pins alike in name, direction, layer and place (483 shapes: 129 N, 137 S, 66 E, 151 W), obstructions over the whole block on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    read: bpe_slow.lib against the database: 483 ports alike in name and direction, clocks clk, ring_clk; 244 inputs with setup or recovery checks and 213 outputs with arcs, as the database's timing reaches them
    read: bpe_final.v against the database: 42560 instances with the same masters (130116 fill cells left out), 147400 instance pins on the same 41619 nets, 483 ports
    read: bpe_slow.spef against the database: the same 41511 signal nets with wires or ports
    note: not compared with the database: the GDS (the read-back has no GDS reader), the Liberty's delays and the SPEF's values [...], and the DEF, which is a copy of the final DEF

The other SDC reads and the fast views gave the same lines.
Release 1.2's views counted 1,808 open driver pins; the three used spare buffers now drive the fix's nets, so 1,805 remain.
The view's GDS has the same SHA-256 as the one that sign-off's ``drc`` and ``lvs`` judged (``build/metal/flow/bpe_metal.gds``).

Failed or unchecked
-------------------

- Nothing failed in the third start.
- ``--release`` skipped the kit's extra DRC rules (over 10,000 cells), which ``make signoff`` ran, and no run checked density.
- R42, the read-back across a core reset, is open in every release, release 1.3 included. ``make answer-capture`` shows it (21 of 64 latched answers changed inside the window) and fails; it is not part of ``make signoff``.
- The fix takes no spare gate and no spare flip-flop, so the stage's mapping of a cone onto spare gates and the rules for a spare flip-flop (R30, R31) were tested only by ``tests/test_metal_plan.py`` and not on the layout.
- The table command's bound at six lanes (five cycles, R43) rests on analysis, and the derivative's bench does not check it.
- The read-back does not compare the GDS, the Liberty's delays or the SPEF's values with the database.
- No ``[[rebuilt]]`` entry compares the views with committed copies.
