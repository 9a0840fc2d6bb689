R022 sign-off of the derivative's release 1.1
=============================================

Commit 9645a33 was cloned beside the project's folder with an empty build folder, and every layout step ran on 8 threads.
``make bpe6-ring-spare`` built the derivative's release 1.1 to GDS with its spares, and ``make readback-final readback-src`` built releases 1.0 to 1.4.
The derivative's release 1.1 came out the same as in R021: its synthesized netlist and its final DEF with spares equal R021's byte for byte (R021 ran its layout on 5 threads).
Its build reads the files of commit 3e2d2b0, and commit 9645a33 adds the 16 figures that R021 recorded for it, and documents.

The runs, with at most three sign-off runs at once:

- ``make signoff-bpe6-ring``, the whole run that ``make signoff`` makes, without ``--record``, so that ``record`` held it to R021's figures, and our own scripts after it;
- ``signoff run signoff/bpe6_ring.toml --release --out build/signoff/bpe6_ring_release``, at the release bars;
- ``make views-bpe6-ring``, the hand-off and its read-back;
- ``signoff run signoff/bpe_readback.toml --release --out build/signoff/bpe_readback_release``, release 1.4 at the release bars;
- ``make -j2 -k signoff-1.2 signoff-1.3``, releases 1.2 and 1.3 after the lane assertion's change.

The derivative's release 1.1
----------------------------

The whole run::

    PASS  frozen       4 of 4 items passed, 346 s
    PASS  bench        16 of 16 items passed, 1474 s
    PASS  gatesim      24 of 24 items passed, 1860 s
    PASS  lvs          11 of 11 items passed, 1916 s
    PASS  drc          3 of 3 items passed, 3514 s
    PASS  faults       5 of 5 items passed, 1092 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe6_ring: 32 passed; not applicable: rebuilt, levels

The run at the release bars, whose ``drc`` leaves out the kit's extra rules at over 10,000 cells::

    PASS  drc          3 of 3 items passed, 1756 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       5 of 5 items passed, 1319 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe6_ring: 32 passed; not applicable: rebuilt, levels

Both runs gave setup +1.124 ns and hold +0.047 ns (``setup_slack_ns=1.1237``, ``hold_slack_ns=0.046813``), 65.4 mW and 26,717 synthesized cells, the figures of R021.
Every planted fault was caught in both: ``f1_unfixed`` by ``ring``, ``r42_unfixed`` and ``collision_unguarded`` by ``core_reset``, ``r23_unfixed`` by ``mbist_reset`` and ``b_bist_clk_inverted`` by ``mbist_fault``.

Our own scripts, in the recipe of ``make signoff-bpe6-ring``::

    bench with the kit's SRAM models: PASS  bench        16 of 16 items passed, 617 s
    SCAN CHAINS PASS: 8 chains, 5757 of 5757 flip-flops
    SCAN SHIFT PASS
    XPROP PASS
    BIST CLEAN PASS
    netsim: mbist_fail rose in all 12 fault runs
    check_floorplan: 1373 passed, 0 failed
    pass VDD: worst clock-tree cell u_passthrough.u_first_gate.u_cell (sg13g2_slgcp_1, clk) 6.54 mV = 0.606%, limit 1.2% = 12.96 mV, 0 cells over; rail worst 8.08 mV = 0.749%
    pass VSS: worst clock-tree cell u_passthrough.u_second_gate.u_cell (sg13g2_slgcp_1, clk) 5.82 mV = 0.539%, limit 1.2% = 12.96 mV, 0 cells over; rail worst 7.86 mV = 0.728%
    pass clk slow_1p08V_125C: skew 0.293 ns over 5400 sinks, limit 0.600 ns
    pass clk typ_1p20V_25C: skew 0.187 ns over 5400 sinks, limit 0.600 ns
    pass clk fast_1p32V_m40C: skew 0.125 ns over 5400 sinks, limit 0.600 ns

Its views
---------

``make views-bpe6-ring`` wrote the hand-off to ``build/views/bpe6_ring``, each corner's timing view in a session of its own.
The BIST simulations of a stuck cell in each of the 12 SRAMs raised ``mbist_fail`` in all 12, the views' drop run passed ``ir`` (VDD 8.08 mV, VSS 7.86 mV, 60.5 mA a rail over five taps), and the read-back against the final database found the LEF, netlist, DEF pins, both Liberty views and both SPEFs alike::

    read: bpe_func_slow.sdc with bpe_slow.spef: setup 1.128 ns, hold 0.182 ns, TNS 0.000 ns, check_setup clean
    read: bpe_func_fast.sdc with bpe_fast.spef: setup 3.357 ns, hold 0.045 ns, TNS 0.000 ns, check_setup clean
    read: bpe_shift_slow.sdc with bpe_slow.spef: setup 17.006 ns, hold 0.182 ns, TNS 0.000 ns, check_setup clean
    read: bpe_final.v against the database: 35094 instances with the same masters (102264 fill cells left out), 121939 instance pins on the same 34387 nets, 483 ports
    note: not compared with the database: the GDS (the read-back has no GDS reader), the Liberty's delays and the SPEF's values (both come from the database's own extraction and timing), and the DEF, which is a copy of the final DEF

The hand-off constraints' reference registers and their clock arrivals, which the integration notes now give::

    slow: u_peak.candidate_slope[18]$_DFF_P_/CLK: early 1.8206 ns, late 2.0122 ns
    slow: u_ring.cmd_data[8]$_DFFE_PP_/CLK: early 0.7068 ns, late 0.7812 ns
    fast: g_lane[5].u_lane.m2_rel[10]$_DFF_P_/CLK: early 0.7303 ns, late 0.8072 ns
    fast: u_ring.cmd_req$_DFFE_PN0P_/CLK: early 0.2950 ns, late 0.3260 ns

Release 1.4 at the release bars
-------------------------------

::

    PASS  frozen       8 of 8 items passed, 718 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  faults       4 of 4 items passed, 987 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe_readback: 32 passed; not applicable: rebuilt, levels

with ``record`` holding it to R019's figures.
Our own scripts on release 1.4 were not run again here; R021 ran them on the same layout.

Releases 1.2 and 1.3
--------------------

The only change since R019 that reaches their builds is the lane assertion in ``rtl/bpe_lane.sv``, which changes neither netlist (R021).
``make -j2 -k signoff-1.2 signoff-1.3`` signed both off again, each held by ``record`` to R019's figures::

    PASS  frozen       8 of 8 items passed, 533 s
    PASS  drc          3 of 3 items passed, 3447 s
    PASS  faults       2 of 2 items passed, 681 s
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels

    PASS  frozen       8 of 8 items passed, 495 s
    PASS  drc          3 of 3 items passed, 3482 s
    PASS  faults       3 of 3 items passed, 914 s
    SIGNOFF PASS bpe_metal: 32 passed; not applicable: rebuilt, levels

Our own scripts passed on both: ``SCAN CHAINS PASS: 8 chains, 6917 of 6917 flip-flops``, SCAN SHIFT, XPROP and BIST CLEAN, ``mbist_fail`` in all 16 fault runs on release 1.3, ``check_floorplan`` 1708 passed on release 1.2 and 1671 on release 1.3 with none failed, clock-tree cells 5.31 / 5.61 mV and skew 0.281 / 0.182 / 0.129 ns on both.

Not run
-------

- A density check, in any run.
- ``make signoff`` as one command: the levels ran as the separate targets above, and releases 1.0 and 1.1 and the derivative's release 1.0 were last signed off in R021 on the same files.
