Testbench of the derivative's release 1.1
=========================================

The derivative's release 1.1 is its release 1.0 with the ring fixes of releases 1.3 and 1.4, R40 and R42, laid out anew.
Its RTL is the derivative's with ``eco/metal/rtl.patch`` and ``eco/readback/rtl.patch``, which apply to it unchanged.
Its testbench is the derivative's with ``tb.patch`` here and ``tests/rtl/short_reset.patch`` applied last, in the copy that ``make bpe6-ring-src`` builds in ``build/bpe6_ring/src``.

``tb.patch`` holds the sequences that the testbench patches of releases 1.3 and 1.4 add, merged into the derivative's testbench.
One hunk of release 1.3's patch, the start edge of a drain in the bench model, did not apply beside the derivative's changes and was placed by hand.
The run list is the derivative's, so the twelve runs stay, and the sequences are folded into ``core_reset``, ``ring`` and ``mbist`` as at eight lanes.

Six-lane values
---------------

Release 1.3's sequences had eight lanes built in at three places, and at six lanes ``ring`` and ``mbist`` failed on them.
The patch makes them follow ``SLOTS`` and ``LANES`` from ``bpe_tb_model.sv``:

- Reads that check a table word name lanes 0 to ``LANES - 1``.
  With lanes 6 and 7 the bench compared the ring's answer of 0 with a word that it had never loaded.
- A table command behind a full stream of hits may wait ``SLOTS + 2`` dispatch cycles, five at six lanes (R43).
  The run measured at most five.
- BIST behind a closing word is requested at each edge from ``a`` to ``a + SLOTS + 3``, and the drain with room in the result FIFO starts at ``a + 6`` at six lanes.
- With four results waiting, ``res_ready`` rises 3 to 20 cycles after the closing word (``SLOTS`` to 20), so that the first pop and not the word's last slot sets the drain's start two edges later.
  Release 1.3's testbench draws 1 to 20, and a draw below ``SLOTS`` makes its check expect a result that the block rightly drops.
  The gate-level runs from random start states drew such a value at six lanes.
  Releases 1.3 and 1.4 keep that draw, which at eight lanes fails only on a 1, and their sign-off runs, the gate-level ones included, passed with it.

Short core resets
-----------------

``short_reset`` pulses ``rst_n`` between two edges of ``clk`` while every lane counts through the forwarding path (``tb/README.rst`` gives the sequence).
It runs as the last part of ``core_reset``, whose watchdog is raised to 100,000 cycles for it, and ``+test=short_reset`` runs it alone.
With the lane's assertion ``collision_forwarded`` as it stood before its reset guard, every lane fires it after each pulse between two edges, and ``core_reset`` fails.
Sign-off plants that assertion as a fault (``tests/faults/collision_unguarded.patch``).

Faults
------

Sign-off plants these faults in a copy and expects the run named to fail:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Fault
     - Run
     - What is taken out
   * - ``f1_unfixed.patch``
     - ``ring``
     - R40's fix, so that the bytes after a ring reset inside a frame are forwarded
   * - ``r42_unfixed.patch``
     - ``core_reset``
     - R42's fix, so that a rerun rewrites the held answer
   * - ``collision_unguarded.patch``
     - ``core_reset``
     - the reset guard of the lane's forwarding assertion
   * - ``r23_unfixed.patch``
     - ``mbist_reset``
     - R23's fix of the BIST pins in reset
   * - ``b_bist_clk_inverted.patch``
     - ``mbist_fault`` in lane 5's histogram
     - the BIST read clock's polarity
