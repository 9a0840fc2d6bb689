Penang-BPE integration notes
============================

Penang-BPE is delivered as a hard block for the plate processor chip.
These notes list what the chip team needs beyond the interface specification.

Views
-----

``make views`` builds the layout and writes the hand-off views to ``build/views``, and ``make signoff`` judges the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
   * - GDS
     - ``bpe_final.gds``
   * - DEF
     - ``bpe_final.def``
   * - netlist
     - ``bpe_final.v``
   * - LEF abstract
     - ``bpe.lef``
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``bpe_slow.lib``, ``bpe_fast.lib``
   * - SPEF, maximum and minimum RC
     - ``bpe_slow.spef``, ``bpe_fast.spef``
   * - constraints by mode
     - ``func.sdc``, ``mbist.sdc``, ``shift.sdc``

Each Liberty view is written in a session with only its own corner loaded, so the fast view keeps the fast clock-to-output.
The timing views leave out the constraints' path exceptions, which cover only the ring crossing and the resets inside the block.

The power-virus stimulus is the testbench run ``+test=workload``, and the sign-off run writes its activity and power below ``build/signoff/bpe/power``.

Outline and pins
----------------

The block is a rectangle of 1.2:1, set from the synthesized area at 52% utilization (about 2.07 x 1.72 mm).
Signal pins lie on Metal2 and Metal3 at the edges named in the interface specification.
The pass-through bus enters at the centre of the north edge and leaves at the centre of the south edge, so the readout block's bus needs no detour.

Supply
------

The block's only supply pins are five taps per rail on TopMetal1, 30 um wide, VDD and VSS side by side, at 1/6, 1/2 and 5/6 of the north edge and 1/4 and 3/4 of the south edge.
The chip's TopMetal2 rails must drop onto every tap.
The block uses no TopMetal2, and TopMetal1 carries no signal.
Static drop inside the block is judged from the taps, so the chip's own drop down to the taps adds to it and must be budgeted at the chip level.

Clocks and resets
-----------------

``clk`` runs at 120.24 MHz and ``ring_clk`` at 10 MHz, asynchronous to each other.
Both resets are asserted asynchronously and released by two-stage synchronizers inside the block.
Port budgets count from the mean clock arrival at the block's registers, which is about 2.2 ns after ``clk`` at the slow corner.
The chip's clock tree must therefore deliver ``clk`` to the block's pin about that much earlier than to the registers that talk to it, or budget the difference.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use.
For scan, ``test_mode`` is 1, both clocks run at 40 ns, and eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``.
Memory BIST runs while ``mbist_en`` is 1 and reports on ``mbist_done`` and ``mbist_fail``, and the tables must be loaded again afterwards.
