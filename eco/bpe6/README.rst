Six-lane testbench
==================

The six-lane derivative ``bpe6`` is release 1.2's RTL and testbench built with ``LANES = 6``.
Its testbench is release 1.2's (``tb/`` with ``eco/tb.patch`` and ``eco/spare/tb.patch``) with ``eco/bpe6/tb.patch`` applied last, in the copy that ``make bpe6-src`` builds in ``build/bpe6/src``.
``eco/bpe6/rtl.patch`` only sets ``LANES = 6`` in ``bpe.sv``.

Release 1.2's testbench had eight lanes built into its table addresses, its hit spacing, its workload and its reference cases.
At six lanes it failed nine of its twelve runs.
Its table index loaded words that the lanes never read, it expected the table words of lanes 6 and 7, and its reference cases and track period were those of eight lanes.
No run showed a fault of the RTL.
The patch makes those places follow ``LANES`` from ``bpe_tb_model.sv``, adds checks for the six-lane statements of the interface specification, and gives the ``model`` run the reference model's cases for six lanes.
The patched files with ``LANES`` set back to 8 pass release 1.2's twelve runs on release 1.2's RTL.
Eleven of them print exactly what release 1.2's testbench prints, and ``random`` draws other junk words (see Changes below).

Runs
----

The twelve runs of release 1.2 stay, with the second histogram fault moved from lane 6, which does not exist, to lane 4.
All twelve take 4.7 s together in sign-off's simulator (``rtl_simulation_s``), against 3.2 s for release 1.2 in run R012.
Beyond the seeds that sign-off runs, seeds 2 to 41 of ``workload``, ``random``, ``slots``, ``results``, ``core_reset``, ``ring``, ``mbist``, ``mbist_reset`` and ``geometry`` were run once in the simulator of ``tools/``, and all of them passed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers at six lanes
   * - ``workload``
     - seven tracks of 512 hits at full rate, a hit every third cycle, the track period of exactly 1,600 cycles, and the power window
   * - ``random``
     - random tracks, junk words and back-pressure with a table reload, for seeds 1 and 2, then the geometry sequence
   * - ``slots``
     - slot reuse right behind drains, records waiting for their slot, then empty and close-only words
   * - ``results``
     - centroids of piled bins with heights above 2\ :sup:`17`, result traffic after idle gaps, with ``res_ready`` toggling and with a full FIFO
   * - ``core_reset``
     - a core reset in mid-traffic, mid-handshake and mid-frame, with a record and a hit taken in the first cycle after the sweep
   * - ``ring``
     - table loads with a full result FIFO and during the sweep, command FIFO overflow, foreign and cut frames, CLEAR, reads of lanes 6 and 7, then two ring resets during hit traffic
   * - ``mbist``
     - BIST from reset, from idle, from the sweep, behind drains and behind hits, with the run time to the cycle
   * - ``mbist_reset``
     - core resets at 14 points of BIST, each followed by an access in the first cycle after the reset
   * - ``mbist_fault`` (three runs)
     - a stuck cell in lane 5's table, a stuck cell in lane 4's histogram, and a coupled cell in lane 5's histogram, each found through the ports first, then BIST must fail at the March step that reads it
   * - ``model``
     - the reference model's six-lane cases in ``tests/cases/bpe6``

Runs with the kit's SRAM models
-------------------------------

Every run above was also run with the kit's own SRAM models in place of the testbench's models in ``tb/models/``.
``make function-bpe6-kit`` writes a copy of the derivative's sign-off configuration in ``build/bpe6/kit`` whose two macro entries name the kit's wrappers (``RM_IHPSG13_1P_512x32_c2_bm_bist.v``, ``RM_IHPSG13_2P_256x16_c2_bm_bist.v``) and behavioral cores (``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``), with ``FUNCTIONAL`` defined ahead of them, and runs sign-off's ``design`` and ``bench`` checks on it (``scripts/kit_models_config.py`` changes only the model lines, and fails on a macro that has no entry or a model file that is missing).
CI and ``make signoff`` run it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome with the kit's models
   * - ``workload``
     - ``BENCH PASS``, virus window 34,237 to 127,659 ns and ``track_cycles`` 1,600, as with the testbench's models
   * - ``random`` (seed 1), ``slots``, ``results``, ``core_reset``, ``ring``
     - ``BENCH PASS``
   * - ``mbist``, ``mbist_reset``
     - ``BENCH PASS``
   * - ``mbist_fault`` (three runs)
     - ``BENCH PASS``: the kit's models take no stuck or coupled cell, so each run prints ``no probe finds a faulty cell, so BIST must pass`` and checks only that BIST passes
   * - ``model``
     - ``BENCH PASS``

The fault runs need the testbench's models, which plant the stuck or coupled cell that BIST must find; with the kit's models they check only a clean BIST.
The two pin checks of the testbench's models (an access next to a change of ``*_BIST_EN``, and a ``*_DLY`` pin not tied to 1) are not made with the kit's models.
In release run R017 all twelve runs passed in 110 s, as they did at the commit that added the target.
No run failed, so this gave no finding.

Six-lane statements
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Statement
     - Where it is checked
   * - the table index is ``{dir_bin[1:0], column, s[1:0]}``
     - ``word_index`` in ``bpe_tb_model.sv`` places every table load and every hypothesis of the cycle model, so every result of every run depends on it.
       Half the records flip bit 2 of the loaded direction bin that they name (``random_dir``), so that bit must be ignored.
       The ``model`` run compares with the reference model at six lanes.
   * - a hit is accepted every third cycle
     - After a hit at edge ``n`` the cycle model forbids ``hit_ready`` for edges ``n + 1`` and ``n + 2`` (``n + SLOTS - 2``), in every run.
       ``workload`` checks the other bound: its period of 1,600 cycles leaves no idle dispatch cycle between hits.
   * - the last histogram write lands at edge 15, within 16 cycles
     - Not visible at the ports (see below).
       ``mbist`` checks to the cycle that BIST behind hits starts 14 edges after the last dispatch slot at edge ``n + 5``.
       The lane's assertions check that each drain and clear writes nine edges after it enters the lane and that no write lands without an operation.
   * - 1,600 cycles for a track of 512 hits
     - ``workload`` prints ``FIGURE track_cycles 1600`` and fails on any other steady-state period.
       Sign-off's goal for ``bench_track_cycles`` is at most 1,600.
   * - a table read of a lane number of ``LANES`` or more answers 0
     - ``ring`` reads lanes 6 and 7 of a loaded word, and the ring model answers 0 for them wherever a read names them.

The edge of the histogram writes was compared once with the statement in a simulation that probed the lanes' histogram write enables.
Over ``workload``, ``random`` and ``results`` (57,344, 12,830 and 845,264 writes) every write of a hit landed between edge 13 and edge 15 after the edge that accepted it.

Changes
-------

- ``word_index`` gives the table address of a direction bin, column and slot for any ``LANES``, and every load, read-back and fill uses it.
  Tables are loaded for ``SLOTS`` slots, so at six lanes the slot-2 words are loaded as well.
- Two loaded direction bins must differ in the bits that the index keeps, and the spare bin of the ring resets and the words of the FIFO overrun avoid every loaded bin in those bits.
- After a drain whose first operation is dispatched at edge ``d``, the first hit may be taken at edge ``d + 61`` at any lane count, so that its first slot follows the drain's last operation at ``d + 63``.
  Release 1.2's bound took ``SLOTS`` into it, which is right at eight lanes and allowed a hit at ``d + 60`` at six.
- The workload's rule of distinct bins looks at the last three cycles of each lane, idle slots included, and its period is ``SLOTS * 512 + 64``.
- The fill of window 0 in the fault runs gives every slot after slot 0 the angle window that depth 0 misses.
- Reads that learn a word read a lane that exists, and the ring model answers 0 for the other lane numbers.
- A junk word no longer takes the tag and gen of the record that the track driver offers next.
  With such a word on the hit link the driver holds the record back, so the record missed the first cycle after BIST (``mbist`` with seeds 10 and 14 at six lanes).
  Release 1.2's sign-off seeds never met this, and the change gives ``random`` another draw of junk words at eight lanes.
- ``+cases`` names the folder of the reference cases, ``tests/cases`` by default.

Reference cases
---------------

The cases in ``tests/cases`` hold the reference model's results at eight lanes.
The six-lane cases in ``tests/cases/bpe6`` come from the same generator, ``python3 model/gen_cases.py --lanes 6 --out tests/cases/bpe6``, which loads table words for all three slots and has room for 72 table writes, at its seed of 1729, and the ``model`` run reads them through ``+cases``.
Without ``--lanes`` the generator writes the eight-lane cases again, byte for byte.
They pass the generator's own case checks: 39 table writes, 12 records, 482 hit words, 12 results and 12 discarded words, with every hypothesis outcome present.
At six lanes the eight-lane cases fail, as they must.

Checks that cannot apply
------------------------

- Direction bins 4 to 7 have no table words of their own, since the index keeps two bits of ``dir_bin``. The testbench uses them as aliases of bins 0 to 3 instead.
- Lanes 6 and 7 do not exist. The fault run in lane 6's histogram runs in lane 4, and their table reads are checked to answer 0.
- At six lanes lanes 4 and 5 idle in slot 2, so no lane can take a hypothesis on every cycle. The workload keeps lanes 0 to 3 busy on every cycle and lanes 4 and 5 on two cycles of three.
- The testbench may not look inside the block, so the edge of the histogram writes is checked only as described above.

Mutants and coverage
--------------------

The whole sign-off run of the derivative's first full pass (run R015) gave these figures, as did the same checks run alone on the testbench patch with the first RTL patch, before the dispatch fix of R34:

.. list-table::
   :header-rows: 1

   * - Figure
     - Six lanes
     - Release 1.2 (R012)
   * - mutants over all modules
     - 29 of 30
     - 28 of 30
   * - mutants in control logic
     - 19 of 20 (2 proved equivalent, 1 set aside)
     - 17 of 20
   * - lines
     - 98.511% (926 of 940)
     - 98.511% (926 of 940)
   * - branches
     - 97.458% (345 of 354)
     - 97.45% (344 of 353)

The points left uncovered are the same as at eight lanes.
The draw differs from release 1.2's because the lane instances differ.
Mutants 97 and 100 were proved equivalent and 107 was set aside by sign-off's rule.

Mutants that survive
--------------------

- 9, ``u_peak.in_valid`` stuck at 1.
  This is release 1.2's survivor 9.
  The peak finder's clock gate then never closes, and its input stage registers a sum in every cycle.
  Between drains the bin counter rests at 0, and a sum at bin 0 forms no candidate, so every drain meets the same registers as without the mutant.
  Only power changes.
- 93, the reset term of lane 3's clock-gate enable stuck at 1.
  This is release 1.2's survivor 93.
  The lane's clock then keeps running, and the registers behind it load the same values at the edges where the gated clock runs.
  Between those edges they hold values that no output reads before the next operation reloads them.
  Only power changes.
