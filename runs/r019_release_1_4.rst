R019 release 1.4
================

Commit 8c2cd1e was cloned beside the project's folder with an empty build folder, and ``make -j3 -k signoff RUN=R019 SIGNOFF_FLAGS=--record`` ran with every layout step on 5 threads (``PNR_CORES=5 ECO_THREADS=5 SPARE_THREADS=5 METAL_THREADS=5 READBACK_THREADS=5``), so that three levels side by side ask for the machine's 15 threads.
The flow of release 1.0 gave the same DEF on 5 threads as on 8 in a trial before the run, and every earlier release met its recorded figures.
It took 5,691 s for releases 1.0 to 1.4 and the derivative, from synthesis to GDS, each one's whole sign-off run and our own scripts.

Release 1.4's sign-off failed only in ``faults``: the planted fault ``tests/faults/r42_unfixed.patch`` patched ``rtl/bpe_ring_core.sv`` of the project, which is release 1.0's, and did not apply (``Reversed (or previously applied) patch detected!``).
Sign-off plants a fault in a copy of the project, so it must patch release 1.4's RTL patch, as the earlier faults patch theirs.
Commit e7eac51 rewrote it so, and a copy with it fails ``core_reset`` with 20 errors.
The clone was moved to e7eac51, which changes nothing else that the build reads, its ``runs/signoff.csv`` was reset to the committed one, and ``make signoff-1.4 RUN=R019 SIGNOFF_FLAGS=--record`` ran again on the built layout, followed by ``signoff run signoff/bpe_readback.toml --release --out build/signoff/bpe_readback_release``, with ``make views-1.4 RUN=R019`` beside them.
The hand-off views of release 1.4 first stopped in the trace of unloaded pins, on ``cmd_ack``'s old next-state gate (``_50053_``, an ``a22oi``), whose only load the fix moved away and which stays in place since no cell may be removed.
Commit ce8e910 gives the trace release 1.3's netlist, so that such a cell is listed apart, and ``make views-1.4 RUN=R019`` ran again on the clone with that commit picked onto it, and its read-back passed.
Release 1.4 is therefore commit ce8e910. Its build inputs equal those of e7eac51 but for the picture's title (commits b200059 and 4b38bb9), and the commits after it add notes and the record.

Sign-off
--------

``make signoff`` gave, in the order in which the levels ended::

    SIGNOFF PASS bpe6: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_metal: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL bpe_readback (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

and the second run of release 1.4 gave::

    SIGNOFF PASS bpe_readback: 31 passed; not applicable: rebuilt, levels, record

Releases 1.0 to 1.3 and the derivative were held by ``record`` to their committed figures.
The ``--release`` run of release 1.4 had not ended when this record was written.

Release 1.4's ``frozen`` and ``goals``::

    PASS  frozen       8 of 8 items passed
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/Metal1: 0 changes
            pass listed: 0 frozen.except names that match no change
            pass cells_added/min: 0 (at least 0)
            pass cells_added/max: 0 (at most 0)
            pass cells_removed/min: 0 (at least 0)
            pass cells_removed/max: 0 (at most 0)
            pass cells_moved/min: 0 (at least 0)
            pass cells_moved/max: 0 (at most 0)
            pass cells_resized/min: 0 (at least 0)
            pass cells_resized/max: 0 (at most 0)
            pass nets_rerouted: 33 (at most 33)

The 19 Metal1 changes that ``except`` allows are the new Via1 cuts of the 11 new nets, the cut that ``_24879_`` (``cmd_ack``'s old D net) lost, and the cuts of the nets that gained or lost a pin: ``net8739``, ``net9580``, ``u_ring.cmd_req`` and four tie nets.
The three clock-tree changes are the used flip-flops, whose ``CLK`` moved from a tie net to a leaf of ``clk``.
``equiv`` proved the rewired netlist equal to the synthesis of the patched RTL, with the spares in place of the new registers, and ``crossings`` found ``cmd_req``'s second synchronizer with the structure of its listed scheme.

Our own scripts passed on all six designs.
On release 1.4::

    spare flops: 67 named spare_*, not stitched
    used spare flop on a chain: spare_c00_000
    used spare flop on a chain: spare_c00_001
    used spare flop on a chain: spare_c15_000
    SCAN CHAINS PASS: 8 chains, 6920 of 6920 flip-flops
    SCAN SHIFT PASS
    XPROP PASS
    BIST CLEAN PASS
    netsim: mbist_fail rose in all 16 fault runs
    note: spare_c00: 0 full mixes left, since a fix used sg13g2_sdfrbpq_1, sg13g2_sdfrbpq_1, sg13g2_o21ai_1, sg13g2_inv_1, sg13g2_nor2_1, sg13g2_inv_1, sg13g2_nor2b_1, sg13g2_nand2_1, sg13g2_o21ai_1, sg13g2_inv_1
    note: spare_c15: 0 full mixes left, since a fix used sg13g2_sdfrbpq_1
    note: spare_c38: 0 full mixes left, since a fix used sg13g2_buf_2
    note: 337 registers lost their full spare mix within reach to the fix, such as g_lane\[0\].u_lane.u_multiply.scaled\[23\]$_DFF_P_ at 241.8 um of 225.9, u_control.ahead\[1\]$_DFF_PN0_ at 352.0 um of 300, u_control.ahead\[2\]$_DFF_P
    check_floorplan: 1691 passed, 0 failed
    pass VDD: worst clock-tree cell u_passthrough.u_first_gate.u_cell (sg13g2_slgcp_1, clk) 5.31 mV = 0.492%, limit 1.2% = 12.96 mV, 0 cells over; rail worst 5.31 mV = 0.492%
    pass VSS: worst clock-tree cell clkbuf_leaf_5__00528_ (sg13g2_buf_8, clk) 5.61 mV = 0.519%, limit 1.2% = 12.96 mV, 0 cells over; rail worst 5.61 mV = 0.519%
    pass clk slow_1p08V_125C: skew 0.305 ns over 6563 sinks, limit 0.600 ns
    pass clk typ_1p20V_25C: skew 0.187 ns over 6563 sinks, limit 0.600 ns
    pass clk fast_1p32V_m40C: skew 0.129 ns over 6563 sinks, limit 0.600 ns
    BENCH PASS
    CAPTURE-SUMMARY 79 read answers latched, 0 with rsp_data changed inside the window

On releases 1.0 to 1.3 and the derivative the scan, four-state, BIST, floorplan, drop and skew scripts passed too, in the first run.

The fix
-------

The stage's own lines, from ``build/readback/flow``::

    changed against the released layout: 33
    replaced _00952_ (2 loads) by _00988_ of the new netlist, as metal_r42_net_1
    patched \u_ring_core.cmd_ack$_DFFE_PN0P_ D from _24879_ to metal_r42_net_3
    register u_ring_core.answered as metal_r42_register_1, D from metal_r42_net_6
    register u_ring_core.u_req_free_sync.meta as metal_r42_register_2, D from \u_ring.cmd_req
    register u_ring_core.u_req_free_sync.q as metal_r42_register_3, D from metal_r42_q_2
    cells added: 7
    spares taken by an earlier fix: 3 (spare_c05_049, spare_c09_006, spare_c38_016)
    spares used: 11
    clock: spare_c00_001 on clknet_leaf_116_clk (8 sinks), 70.3 um from clkbuf_leaf_116_clk
    clock: spare_c00_000 on clknet_leaf_107_clk (8 sinks), 93.4 um from clkbuf_leaf_107_clk
    clock: spare_c15_000 on clknet_leaf_147_clk (7 sinks), 147.0 um from clkbuf_leaf_147_clk
    scan: spare_c00_001 -> spare_c00_000 -> spare_c15_000 ahead of u_control.mbist_fail$_DFF_PN0_, scan enables net9580, net9395, net9431
    nets touched: 33 (8 tie nets, 11 new)
    metal: 11 spares rewired, 11 nets created, 33 nets rerouted
    cells: 172676 in the start database, 0 removed, 0 added, moved or resized
    check_released: PASS

"cells added: 7" counts the patch's gates, which take spares. The spares, their legs and the touched nets are in the plan (Release 1.4).
From the flow's extracted timing (``touched_slack.txt``, ``readback_leaves_*.log``), every touched pin meets setup and hold in func, mbist and shift at both corners, the worst being hold at the fast corner on the second synchronizer stage's ``SCD`` (0.154 ns).
Each new clock sink arrives within 1 ps of the other sinks of its leaf (2.657, 2.633 and 2.723 ns at the slow corner).

The testbench on release 1.3
----------------------------

Release 1.4's testbench was run on release 1.3's RTL, all 12 runs of the design's list: ``core_reset`` fails and the other eleven pass.
The first failure is ``status read answered 00200000 across a core reset 45 ns behind edge r + 2, expected 00000002``, a reset after the acknowledge whose rerun rewrote the held answer.
The bench stops at 20 errors, so its later cases are not reached there.

Figures against release 1.3
---------------------------

Both columns come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, func and mbist, slow / fast
     - +1.1288 / +3.2905 ns
     - +1.1288 / +3.2905 ns
   * - setup, shift, slow / fast
     - +15.716 / +20.700 ns
     - +15.715 / +20.700 ns
   * - hold, every mode, slow / fast
     - +0.231 / +0.078 ns
     - +0.231 / +0.078 ns
   * - virus power, worst static drop
     - 93.12 mW, 5.607 mV (0.52%)
     - 93.14 mW, 5.608 mV (0.52%)
   * - drop at clock-tree cells, VDD / VSS
     - 5.31 / 5.61 mV
     - 5.31 / 5.61 mV
   * - clock skew, clk, slow / typical / fast
     - 0.281 / 0.182 / 0.129 ns
     - 0.305 / 0.187 / 0.129 ns
   * - synthesized cells (files.synth), registers
     - 32,212, 6,917
     - 32,116, 6,920
   * - placed cells, standard-cell area
     - 42,544, 777,155 um2
     - 42,544, 777,155 um2
   * - wire length
     - 2,592,055 um
     - 2,593,669 um
   * - cells added, removed, moved, resized (goals exactly 0)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 8 (goal at most 8)
     - 33 (goal at most 33)
   * - used spares
     - 3 buffers
     - 3 more buffers of release 1.3, and 3 flip-flops, 7 gates and 1 inverter as a 1
   * - testbench coverage, lines / branches
     - 98.9% / 98.0%
     - 98.9% / 98.0%
   * - testbench mutants, all / control
     - 93.3% / 85%
     - 93.3% / 85%
   * - DRC and LVS
     - clean
     - clean

What failed or went unchecked
-----------------------------

- The first sign-off of release 1.4 failed in ``faults``, as above.
- The ``--release`` run of release 1.4 had not ended when this record was written. It skips the kit's extra DRC rules, which ``make signoff`` ran. No run checked density.
- The skew of ``clk`` at the slow corner rose from 0.281 to 0.305 ns, within 0.6 ns, with the second synchronizer stage as the latest sink.
- R46 and R47 (``clk`` stopped during a core reset, and the new flags at power-up) rest on a directed simulation of the review and on the specification's rule, and no bench stops ``clk``.
- A rename of the used spares was not tried against the frozen check.
- There are no ``[[rebuilt]]`` entries, and the read-back compares no GDS, Liberty delay or SPEF value.
