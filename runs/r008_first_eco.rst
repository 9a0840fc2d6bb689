R008 first layout of the release 1.1 ECO
========================================

R008 was the first pass of the ECO for finding R23 through layout and a whole sign-off run of ``signoff/bpe_eco.toml``, in the project's folder at commit 67f2225.
It started from R007's final database, rebuilt unchanged by ``make final``, and used the first form of the fix (``pin_en <= pin_en && (pin_write || pin_read)`` in reset) with release 1.0's testbench, because the patched testbench was not ready.
Its purpose was to see the patch script, the layout script and the ``[frozen]`` check work before the review of the fix.

Patch and layout
----------------

The patch script found exactly the 16 registers that the RTL change touches, against both release 1.0's synthesis and its final netlist::

    changed against the released synthesis: 16
      register g_lane[0].u_lane.u_hist_bist.pin_en
      ...
    changed against the released layout: 16
    cells added: 55
    nets reused: 55

The layout script placed and routed the patch in 5 s, and the flow's final steps, GDS and timing took 20 s more::

    patch: 55 cells added, 114 nets touched
    [INFO RSZ-0038] Inserted 23 buffers in 18 nets.
    [INFO RSZ-0059] Removed 11 buffers.
    cells: 40257 released, 0 removed, 0 moved or resized, 67 added
    nets: 169 touched and routed again
    [INFO DRT-0199]   Number of violations = 0.

Eleven of the 55 cells were copies of one inverter of the sequencer's ``bist_en``, one for each register that the new synthesis served from a shared inverter, and eight more were copies of synthesis buffers.

Sign-off
--------

Every check passed but ``record``, which had no row for ``bpe_eco`` yet::

    PASS  frozen       6 of 6 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1644 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bpe_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``cells_added`` was 67, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, and ``nets_rerouted`` 152.
Setup slack was 1.1294 ns (release 1.0: 1.1293 ns) and hold slack 0.0778 ns (0.0777 ns), with the same worst paths.
Our own scripts passed on the ECO's netlist and run: scan, four-state and BIST simulations, the floorplan check (1323 passed), the drop at clock-tree cells (5.61 mV worst) and the skew (0.282 ns slow).
Mutants were 27 of 30 and 16 of 20, with release 1.0's survivors, since the testbench was 1.0's.

What followed
-------------

The review of the fix showed that a reset reaching ``pin_en`` and ``pin_write`` an edge apart still lets ``*_BIST_EN`` fall next to an access (R24), so the hold condition now includes the sequencer's ``bist_en``.
The patch script was changed to copy no buffers and to let registers share the cells that it adds, which took the patch of the final fix from 104 cells to 47.
R009 is the closing run with the final fix and the patched testbench.
