R021 derivative release 1.1
===========================

Commit 2b57e06 was cloned beside the project's folder with an empty build folder, and ``make -j3 -k signoff RUN=R021 SIGNOFF_FLAGS=--record`` started with every layout step on 5 threads.
It signed off releases 1.0 and 1.1 and the derivative's release 1.0, each held by ``record`` to its committed figures, with our own scripts passing on each::

    SIGNOFF PASS bpe6: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels

Seven levels three at a time would have run past the time set for the run, so the derivative's release 1.1 was started beside it in a second clone of the same commit (``make signoff-bpe6-ring RUN=R021 SIGNOFF_FLAGS=--record``), and the first clone's own start of it was stopped.
The machine's load then rose above 40 on 15 threads, and at 03:26 a restart of the shell that had started them stopped both clones and a CI check, with releases 1.2 and 1.3 and the derivative's release 1.1 unfinished.
``make signoff-bpe6-ring`` and ``make signoff-1.4`` were then started again in the two clones, and releases 1.2 and 1.3 were not run again.

Releases 1.2 and 1.3
--------------------

The only change since R019 that reaches their builds is the lane assertion in ``rtl/bpe_lane.sv``.
Synthesis of the RTL of releases 1.0, 1.1 (which release 1.2 shares), 1.3 and 1.4 with the file before and after the change gave the same netlists byte for byte, so their layouts are those that R019 signed off.
Their testbenches with the guarded assertion were run by CI's ``function-spare`` and ``function-metal``.

The derivative's release 1.1
----------------------------

The layout is R020's: the final DEF with its spares is the same byte for byte on 5 threads as on 8.
Every check of the whole sign-off run passed but ``faults``::

    PASS  frozen       4 of 4 items passed, 464 s
    PASS  bench        16 of 16 items passed, 1430 s
    PASS  lvs          11 of 11 items passed, 1454 s
    PASS  gatesim      24 of 24 items passed, 1617 s
    PASS  drc          3 of 3 items passed, 3132 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR faults       0 of 5 items passed, 8 s
            error f1_unfixed: the fault's build failed, which is no catch ...: patch: eco/metal/rtl.patch does not apply
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bpe6_ring (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

Sign-off builds each fault with ``make bpe6-ring-src`` from inside the recipe of ``signoff-bpe6-ring``, whose make passes the release's patch list down as ``BPE6_PATCHES``.
The fault's make took that list, added the two fixes to it again and failed on the second ``eco/metal/rtl.patch``.
Commit 3e2d2b0 names the list from the derivative's own patches, and ``signoff run signoff/bpe6_ring.toml --only faults`` then ran on the clone moved to that commit, which changes nothing else that the build reads:

    PASS  faults       5 of 5 items passed, 1261 s
            caught by bench:run/test=ring: ... ring_out_valid 1 with byte 00, expected 0 (f1_unfixed)
            caught by bench:run/test=core_reset: ... ring read-back byte 1 is 20, expected 00 (r42_unfixed)
            caught by bench:run/test=core_reset: %Error: bpe_lane.sv:538: Assertion failed in bpe_tb.dut.g_lane[0].u_lane: read and write of one bin in one edge without forwarding (collision_unguarded)
            caught by bench:run/test=mbist_reset (r23_unfixed), bench:run/test=mbist_fault in lane 5's histogram (b_bist_clk_inverted)

So every check of sign-off passed on this layout, but in two runs, and neither gave ``SIGNOFF PASS``.
A whole run on commit 3e2d2b0, without ``--record`` so that ``record`` holds the figures just written, was started after the faults run (``signoff run signoff/bpe6_ring.toml --out build/signoff/bpe6_ring_whole``). When this record was written it had passed every check up to ``goals``, ``drc`` included (2,637 s), and was running ``faults``, with ``record`` still to come, so its verdict is not here.
That run was stopped in ``faults`` and gave no verdict; run R022 made the whole run again (``r022_bpe6_release_1_1_signoff.rst``).

The 16 figures that the run recorded are in ``runs/signoff.csv``.
Our own scripts passed on it::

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

and its bench passed with the kit's SRAM models (``make function-bpe6-ring-kit``, 16 of 16).
These ran in the second clone beside the sign-off run, as the recipe's last steps would have.
``make views-bpe6-ring`` was not run, so the derivative's release 1.1 has no read-back of its views, and its clock arrivals at the reference registers are not in the integration notes.

Release 1.4
-----------

``make signoff-1.4 RUN=R021`` in the first clone gave::

    PASS  frozen       8 of 8 items passed, 544 s
    PASS  drc          3 of 3 items passed, 4073 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe_readback: 32 passed; not applicable: rebuilt, levels

with ``record`` holding it to the figures of R019 and every planted fault caught.
Our own scripts then passed as in R019 (``SCAN CHAINS PASS: 8 chains, 6920 of 6920 flip-flops``, XPROP, BIST CLEAN, ``mbist_fail`` in all 16 fault runs, ``check_floorplan: 1691 passed, 0 failed``, clock-tree cells 5.31 / 5.61 mV, skew 0.305 / 0.187 / 0.129 ns), and ``answer-capture-1.4`` gave ``CAPTURE-SUMMARY 79 read answers latched, 0 with rsp_data changed inside the window``.
The level took 5,286 s.

Not run
-------

- The ``--release`` runs of the derivative's release 1.1 and of release 1.4.
- Sign-off of releases 1.2 and 1.3 after the lane assertion's change (see above).
