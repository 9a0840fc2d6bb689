R006 first run from a clean checkout
====================================

Commit 1736133 was cloned into an empty folder with an empty build folder, and ``make signoff RUN=R006``, ``make views RUN=R006`` and ``signoff run signoff/bpe.toml --release`` ran one after the other on 8 threads.
It repeated R005 from nothing, before the testbench's mutant work had landed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff`` (synthesis, layout, sign-off, our own scripts)
     - ``SIGNOFF OPEN``, only mutants open; own scripts pass
     - 32 minutes
   * - ``make views``
     - every view built and read back
     - 8 minutes
   * - ``--release``
     - ``SIGNOFF FAIL``
     - 9 minutes

The layout, every timing figure, the power and the IR drop equal R005's, since the flow repeats exactly at a fixed thread count.
The release run counted the main testbench alone, which caught 22 of 30 mutants::

    FAIL  mutants      1 of 2 items passed, 344 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL bpe (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The lock check read N/A here because the clean checkout stood outside the project's folder, where the locked limits are not found; the limits file itself is committed and R005 compared it.
The testbench then took in the stress bench's checks, an exact BIST run time and a faulty-memory BIST run (27 of 30 and 16 of 20 on its own), and R007 repeated this run with it.
