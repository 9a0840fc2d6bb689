R016 closing run with the derivative
====================================

``make signoff RUN=R016 SIGNOFF_FLAGS=--record`` on a clean clone of commit a8ceb5f with an empty build folder, 8 threads, in 7,710 s.
It built releases 1.0, 1.1 and 1.2 and the six-lane derivative from their sources, ran each one's whole sign-off, and ran our own scripts on each.
Only the derivative was recorded, and the three releases were held by ``record`` to their committed figures::

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEFs of releases 1.0, 1.1 and 1.2 and the final netlists of 1.0 and 1.2 are the same, byte for byte, as those of R012, so the flow scripts that now also draw the derivative left the releases' layouts unchanged. Release 1.0's GDS has the same length as R012's and differs in 2,322 bytes. This run did not compare the two GDS files by record or by shape, so it does not show what those bytes are; release run R017 compared two rebuilds of each release's GDS with their dates masked (``runs/r017_bpe6_release.rst``).
The checkout had no changed file after the run but ``runs/signoff.csv``, which took the derivative's rows, so the IR pictures no longer land in ``doc/``.

The derivative's figures equal those of R015, from the same sources: setup +1.127 ns (slow) and +3.350 ns (fast) in func and mbist, +16.92 and +21.15 ns in shift, hold +0.218 and +0.042 ns, 65.1 mW for the virus, a worst static drop of 8.08 mV (0.75%), 34,984 placed cells and 52.6% utilization by sign-off's count with the spares.
Its own scripts passed as in R015: 8 chains over 5,752 scan flops with 55 spare flops left off them, ``SCAN SHIFT PASS``, ``XPROP PASS``, ``BIST CLEAN PASS`` and ``mbist_fail rose in all 12 fault runs``, the floorplan check with 1,372 rules, 7.51 mV at the worst clock-tree cell, and a skew of 0.288, 0.186 and 0.121 ns.

``doc/bpe6_layout.png`` and ``doc/bpe6_grid.png`` are the derivative's routed layout by unit and its supply grid from this run, before the spare stage, and ``doc/bpe6_ir_vss.png`` is its VSS map.

The derivative passes every check of its configuration, but its outline is not yet among its locked limits, and it has no hand-off views and no release.
