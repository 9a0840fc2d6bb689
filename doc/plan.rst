Penang-BPE plan
===============

Penang-BPE is the backprojection datapath of the plate processor of a quartz-plate Cherenkov detector.
It accepts pixel hits and track records on the west edge, expands every hit into 16 edge-reflection hypotheses, counts candidate track times in histograms in eight lanes, and returns one result per track on the east edge.
It is one flat level in IHP SG13G2 with 16 SRAMs and about 31,000 standard cells, clocked at 120.24 MHz (8.316 ns), three times the 40.08 MHz bunch clock.
The ports, words, arithmetic, resets and ring frames are given in the interface specification.
This note gives the units, the floorplan, the clocks and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``bpe``
     - top level, reset synchronizers, lane array
   * - ``bpe_ingress``
     - hit register, track record register, four track slots in flops, discard counter
   * - ``bpe_geometry``
     - depth from one 16x16 multiply in two stages, time relative to the window
   * - ``bpe_dispatch``
     - hypothesis slots, drains, clear sweep and ring table accesses, output register copied for the north and south lane groups
   * - ``bpe_control``
     - reset sweep, BIST entry and exit, ring command execution, status register
   * - ``bpe_lane``
     - table read, 16x16 multiply in two stages, subtraction, binning, angle check, histogram read-modify-write with three-deep forwarding
   * - ``bpe_peak``
     - adder tree over the lanes, running three-bin sum and maximum, sequential divider, four-entry result FIFO
   * - ``bpe_ring``, ``bpe_ring_core``
     - ring framing, command FIFO, four-phase crossing with held data, read-back register
   * - ``bpe_mbist``
     - March C- sequencer broadcasting to an interface beside each SRAM
   * - ``bpe_passthrough``
     - the readout bus's two register stages
   * - wrappers
     - ``bpe_table_ram``, ``bpe_hist_ram``, ``bpe_clock_gate``, ``bpe_sync``, ``bpe_reset_sync``

Each lane owns a 512x32 single-port table (``RM_IHPSG13_1P_512x32_c2_bm_bist``) and a 256x16 two-port histogram (``RM_IHPSG13_2P_256x16_c2_bm_bist``).
The histogram's port B reads and port A writes.
Both macros have ``A_DLY`` and ``B_DLY`` tied to 1, as their datasheet asks.

Sizing
------

The table index is ``{dir_bin, column, slot}``, 3, 5 and 1 bits at 8 lanes, which fills the 512 words exactly.
Below 8 lanes a hit needs three slots and the slot takes 2 bits, so only four direction bins fit.
``LANES`` therefore stays 8 unless trial synthesis lands far from 31,000 cells.

A track of ``H`` hits costs ``ceil(16/LANES) * H`` dispatch cycles for its hypotheses and 64 for its drain.
With 512-hit tracks at 8 lanes that is 1,088 cycles per track, 9.05 us, and hypotheses fill 94% of the cycles.

The 16-cycle bound
------------------

A hit accepted at edge 0 reaches the dispatch register at edge 3 and the lane's write register at edge 12, so its first histogram write lands at edge 13.
Slot 1 follows one cycle later and lands at edge 14, and at 6 lanes slot 2 lands at edge 15.
The bound of 16 cycles holds with two cycles to spare at 8 lanes and one at 6.
An assertion in the lane checks that each operation writes exactly nine edges after it enters the lane.

SRAM read paths
---------------

The slow-corner Liberty (1.08 V, 125 C) gives a clock-to-output of 6.38 to 6.52 ns for the table and 5.07 to 5.21 ns for the histogram, depending on load.
With the 5% late derate and 0.25 ns of setup uncertainty the budget is as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Macro
     - Derated
     - Uncertainty and setup
     - Left for wire and skew
   * - table ``A_DOUT`` to L1
     - 6.52 ns
     - 6.85 ns
     - 0.40 ns
     - 1.07 ns
   * - histogram ``B_DOUT`` to C
     - 5.21 ns
     - 5.47 ns
     - 0.40 ns
     - 2.45 ns

The table word therefore goes into a bare register (L1) with no logic before it, and the lane's logic sits beside the macro's pin edge.
The count register C takes the histogram word and the three forwarding candidates, and the select is decoded one stage earlier.
Address and enable setup at the macros is 0.31 to 0.97 ns, so the L0 and B registers drive the macros directly.
Hold at the macros' address pins is up to 0.85 ns at the slow corner, so hold repair needs a margin at the SRAM inputs.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside, after 0.25 ns uncertainty
   * - hit and track inputs to the I register
     - 3.3 ns
     - 4.77 ns
   * - result register to ``res_data``
     - 3.0 ns
     - 5.07 ns
   * - ``pt_in`` to stage 1, stage 2 to ``pt_out``
     - 4.2 ns
     - 3.87 ns
   * - ring pins
     - 40 ns
     - 59.75 ns

The pass-through's first stage sits at the top of channel P and its second at the bottom, so the 1,650 um run between them has a whole cycle.

Floorplan
---------

The outline is a rectangle of 1.2:1 at 52% utilization.
The macros take 1,097,900 um2 (8 x 416.64 x 191.34 plus 8 x 419.95 x 136.97).
With ``A`` um2 of standard cells after scan, clock tree and repair the core is ``(A + 1,097,900) / 0.52`` um2.
For the plan's 600,000 um2 that is 3.27 mm2, about 1,980 x 1,650 um, and the die adds a 10 um margin.
At RTL freeze the outline was fixed from the routed design of run R004.
Its 750,931 um2 of standard cells and the macros need a core of 3.55 mm2 at 52%.
At 1.2:1, with the die 10.08 um (whole sites) and 11.34 um (whole rows) outside the core on each side, that gives a core of 2071.68 x 1719.90 um and a die of 2091.84 x 1742.58 um (3.645 mm2, ratio 1.2004).
The die and core now stand in the flow's settings, and a new netlist is only judged against them.
The floorplan script estimates the routed area as the scan netlist's cell area times 1.12 (the growth from scan netlist to routing in run R003), and stops when that gives less than 51% or more than 53% of the core.

From north to south the core holds:

- histograms 0 to 3 (R0, pins down),
- band N with the logic of lanes 0 to 3,
- tables 0 to 3 (MX, pins up),
- the spine,
- tables 4 to 7 (R0, pins down),
- band S with the logic of lanes 4 to 7,
- histograms 4 to 7 (MX, pins up).

Both macros of a lane face its logic, so table words and counts travel a few tens of microns.
The macros stand in four columns of 420 um, and the channels between them are A (60 um), P (140 um, centre) and B (60 um).
The dispatch copies and the peak finder's gather pass the table rows through A and B, and the pass-through bus runs in P on Metal2 and Metal4.
The columns and channels need 1,940 um, so the arrangement holds down to about 533,000 um2 of standard cells.
Down to about 450,000 um2 A and B narrow to 40 um and P to 120 um, and below that the lane rows are drawn again before the outline is frozen.

The macros' heights add up to 657 um, which leaves about 990 um for the two bands and the spine.
The spine holds ingress, geometry, dispatch, ring and BIST at the west end, and the peak finder and result FIFO at the east end.
Macros are flush with the core edge where they meet it, soft blockages keep the channel mouths clear, and a keep-out of about 10 um lies along each pin edge.

Pins follow the data flow: hits, tracks, ring, clocks, resets and test inputs on the west edge, results on the east edge, ``pt_in`` at the centre of the north edge and ``pt_out`` with the scan outputs at the centre of the south edge.

Clocks
------

``clk`` enters on the west edge at spine height and drives everything but the ring interface.
Its tree balances the SRAM clock pins against the lane registers, and the skew target is 0.6 ns.
Clock gates sit on each lane, on the peak finder, on the BIST sequencer and on the pass-through data registers.
``ring_clk`` (10 MHz) drives the ring interface alone.
Only the four-phase request and acknowledge and the reset synchronizers cross between the two clocks, each bounded by one core period.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - ``clk`` 8.316 ns, ``ring_clk`` 100 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - mbist
     - ``clk`` 8.316 ns, ``ring_clk`` 100 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - shift
     - both 40 ns
     - ``test_mode`` 1

``mbist_en`` is left free in mbist.
It reaches registers of the controller and the ready outputs, so a constant on the port would take only the paths from the port out of timing, while the BIST paths behind those registers are timed either way.
The mbist mode therefore reads the functional constraints unchanged.

``scan_en`` is left free in shift, so the shift paths and the capture cycles are both timed at the 25 MHz shift clock.
A constant of 1 would time the shift paths alone, and leaving it free is the more cautious choice.

Full scan uses eight chains: chains 0 to 6 in the ``clk`` domain, stitched by location, and chain 7 in the ``ring_clk`` domain.

Power grid and IR drop
----------------------

The limits are 2% per rail and 1.5% at every clock-tree cell, both at 1.25 times the power virus's power.
Static drop is linear in current, so sign-off holds 1.6% (17.3 mV at 1.08 V) at the virus's own power, and our own script holds clock-tree cells to 1.2% (13.0 mV).
The block is one level, so the whole of the limit belongs to it, counted from the taps where the chip's TopMetal2 rails drop in.

- Supply enters only at five taps per rail on TopMetal1, VDD and VSS side by side and 30 um wide, at 1/6, 1/2 and 5/6 of the north edge and 1/4 and 3/4 of the south edge.
- Metal1 rails join TopMetal1 straps by via stacks, and TopMetal1 carries no signal.
- Metal5 straps cross the macros' Metal4 supply pins and spread current sideways near the taps, and Metal5 stays open in the spine and bands for horizontal buses.
- The slow-corner Liberty gives 56.4 pJ per lane per cycle for the three SRAM accesses, 54 mW for the SRAMs in the virus.
  Flop clock pins add about 15 mW and the datapaths more, so we plan for 110 mW (102 mA per rail), half of it in standard cells.

The first IR map decides strap widths near the taps and how much Metal5 the bands keep for signals.

Spare cells
-----------

Release 1.2 adds spare cells to release 1.1's routed database, so that a fix found after the base layers are made can be made in metal alone.
R23's fix took 71 new base cells, and the same fix on this layout would take spares and new wires only.
The spares are placed once, in free sites, and every later fix only rewires them.

Mix
~~~

One full mix holds 24 spares.
The gates follow R23's patch, which used 47 cells: 14 ``nor3``, 9 ``nor2``, 7 ``a21oi``, 7 ``o21ai``, 4 ``inv``, 2 ``nand2`` and one each of ``a221oi``, ``nand3``, ``nor2b`` and ``or2``, with 24 repair buffers beside them.
The rest covers the fixes that such a block also needs: a changed register or a new state bit takes a flip-flop, a changed select takes a multiplexer, a counter or comparison takes an exclusive-or, and ``a22oi`` is the block's most common complex gate (3,015 of its cells).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - For
   * - ``sg13g2_nor3_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - the gates that R23's patch used most
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``
     - 2 each
     - polarity and small terms
   * - ``sg13g2_nand3_1``, ``sg13g2_nor2b_1``, ``sg13g2_a221oi_1``, ``sg13g2_or2_1``
     - 1 each
     - the rest of R23's patch
   * - ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - selects, and counters and compares
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 2 and 1
     - repair of new loads and long wires
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new or changed state bit, with scan pins so that a fix can also stitch it into a chain
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1

Reach
~~~~~

A spare is only useful if the path through it still meets the clock, so the distance from a register to its spares is bounded by the slack that a fix on that register can spend.
Each register's reach follows from its own setup slack at the slow corner, as the flow's extracted timing of release 1.1 gives it (worst 1.124 ns), with 0.1 ns held back.
A fix is taken to add two gate levels and a detour of two wires, from the existing logic to the spares and back.
The model gate is ``sg13g2_nor3_1``, the slowest of the gates that R23's patch used most, for both gate levels and as the driver of both legs.

- The slow-corner Liberty gives ``sg13g2_nor3_1`` 0.353 ns into 23.4 fF at a 0.174 ns input slew, and a drive resistance of 8.73 kOhm (the mean of rise and fall on its worst input).
- The flow's signal wires have 2.07 Ohm/um and 0.173 fF/um, and sign-off scales capacitance by 1.12 at the slow corner, so 0.194 fF/um.
- A wire driven by the model gate therefore costs 1.69 ns/mm, and the wire's own RC adds 0.2 ns for each mm squared.
- With two gate levels and the reserve, 0.806 ns of the slack is spent before any wire, and the rest pays for two legs of length ``d``: ``2 (R c d + r c d^2 / 2) = slack - 0.806 ns``.

The register with the least slack (1.124 ns) therefore has a reach of 92.9 um, a register with 1.5 ns has about 200 um, and no reach counts beyond 300 um.
At 300 um a leg loads the model gate with about 60 fF, where its rise transition passes 1.2 ns, which the model does not count, so a longer leg needs a spare buffer.
Of the 6,917 registers, 256 have a reach under 150 um and 287 under 300 um; they are the table and histogram read registers beside the SRAMs.
A gate weaker than the model, such as ``sg13g2_a221oi_1``, drives only a net inside its cluster.
Distances are Manhattan, between cell centres.

Count and spacing
~~~~~~~~~~~~~~~~~

Clusters are chosen from the placed logic by ``scripts/spare_plan.py``.
A greedy cover picks, from candidate sites every 20 um outside the macros, the site that takes the most registers not yet served, each within its reach less 30 um for the spread of a cluster's cells, and moves the site to the middle of the registers that it takes.
Every logic cell then counts to its nearest cluster, and a cluster gets one full mix for each started 1,200 of those cells, so the spares follow the density of the logic.
The cells of a cluster go into the free sites nearest to its site, the widest first, outside every placement blockage, and those inside a fence join the fence's group.
Sites under a routed Metal2 wire are taken only where no other free site lies within 30 um, because a spare's pins there make the router move that wire.
Once placed, every register is checked again against the placed cells, and registers with no full mix within their reach get clusters of their own.

On release 1.1's final database this gives 62 clusters: 55 with one mix, 6 with two and one with three, in the lanes, dispatch, control, peak finder and both pass-through stages.
One cluster came from the check after placement.
There are 70 mixes, 1,680 spares and 552 tie cells, 2,232 cells in all.
The spares are 5.5% of the block's 30,756 logic cells, and all 2,232 cells take 23,819 um2, 3.2% of the placed standard-cell area.
The least margin between a register's reach and its nearest full mix is 2.9 um, the farthest full mix from any register lies 289 um away, and the widest cluster spreads 50 um from its site (the median is 29 um).
Metal2 of 529 routed nets runs over a spare or tie cell, so that the router may move them for the new pins, and the sign-off goal on rerouted nets allows those and the 552 new tie nets.
These figures are those of run R012 and follow from the database, so a new release 1.1 layout would move them.

R23's fix in one lane would need that lane's part of the patch, two to four gates for each of its two ``pin_en`` registers, and three buffers.
A fix for one register is built in one cluster, so that only the two legs are long.
The planner therefore requires, for each register that R23 changed, one cluster within the register's reach that holds all of its patch cells, and three spare buffers within the reach of the lane's two registers, and adds mixes until they are there.
The pin registers have slack to spare, so their reach is the cap of 300 um.
The floorplan check also holds all 71 cells of R23 (47 gates and three buffers a lane) to distinct spares at once.

.. list-table::
   :header-rows: 1
   :widths: 8 28 12 28 12 12

   * - Lane
     - Histogram BIST ``pin_en``: cells
     - Cluster
     - Table BIST ``pin_en``: cells
     - Cluster
     - Buffers in reach
   * - 0
     - nor2 1, o21ai 2, or2 1
     - c43
     - a21oi 1, o21ai 1
     - c43
     - 21
   * - 1
     - nor2 1, nor3 2
     - c04
     - nor2 2, nor3 1
     - c04
     - 15
   * - 2
     - nor2 1, nor3 2
     - c03
     - nand2 1, nand3 1, o21ai 1
     - c18
     - 15
   * - 3
     - a21oi 1, nand2 1, nor3 1
     - c39
     - a21oi 1, o21ai 1
     - c39
     - 17
   * - 4
     - nor2 1, nor3 2
     - c11
     - o21ai 2
     - c11
     - 15
   * - 5
     - a221oi 1, inv 2, nor3 1
     - c01
     - a21oi 2, inv 1
     - c01
     - 14
   * - 6
     - nor2 1, nor3 2
     - c02
     - a21oi 2, inv 1
     - c57
     - 17
   * - 7
     - nor2 1, nor3 2
     - c20
     - nor2 1, nor2b 1, nor3 1
     - c20
     - 18

This covers R23's gates, not all of its wiring.
R23 also hung 16 new loads on the sequencer's ``bist_en`` and on two other nets that cross the die, and 11 of its 24 repair buffers went on those trunks, far from every lane's registers.
A metal-only form of the same fix would rebuffer those trunks with spare buffers of the clusters along their path, and no trial has yet routed and timed such a form.

Connections
~~~~~~~~~~~

- Every spare input is tied low through ``sg13g2_tielo`` cells of its own cluster, eight inputs to a tie cell, which is the cell library's fanout limit.
  Low inputs hold every spare output at a known value, so the spares draw only leakage.
- Spare outputs stay open.
- The spare flip-flop has ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` tied low.
  With ``RESET_B`` low its output is 0 from power-up, so it never holds an unknown value in simulation or in a proof, and with ``CLK`` low it loads no clock net.
- No spare joins the clock tree, the scan chains or the reset trees, so release 1.1's clock tree, chains and resets are as they were.
  A fix that uses a spare flip-flop connects its clock to the nearest leaf net of the same clock and clock gate that has fewer than eight sinks, its reset to the reset of its domain, and its scan pins into a chain.
- Every spare and tie cell is named ``spare_cNN_...`` by cluster, so that sign-off's frozen check, the scan check and our own scripts find them.

Use
~~~

A metal-only fix leaves the base layers as they are: no cell moves, changes or is added, and fill stays.
It may change Via1 to Via4 and Metal2 to Metal5, the layers that the router uses for signals.
Metal1 stays as drawn, because the cells' own Metal1 and the rails lie there, and TopMetal1 and TopMetal2 carry only the grid.

The fix is found as release 1.1's was: the new RTL is synthesized, and the registers whose next state changed give the cones to patch.
Each cone is mapped onto the mix alone, by synthesizing it with every other cell of the library excluded, and a register's cells are given to one cluster within its reach, the nearest first.
The stage then moves each spare input from its tie net to its function net, connects the outputs, removes the wires of every touched net and routes them again incrementally.
A tie cell whose inputs are all taken stays in place with its output open.
Timing may only be repaired by rewiring spares, spare buffers as repeaters included, since any new or resized cell would change the base layers.

- A used spare flip-flop is clocked from a leaf net of its own clock and gate with fewer than eight sinks, never from the nearest leaf alone, which can belong to ``ring_clk`` or hold eight sinks already.
- A used spare flip-flop is stitched into a chain, and the stage renames every used spare (from ``spare_`` to a name of the fix) so that the scan checks hold it to the chains and count only the unused spares apart.
  Left off a chain with ``SCE`` tied low, it would capture ``D`` in every shift cycle and feed unknown values into the test patterns.
- The stage lists the used spares, and the chains and test patterns are written again.

Its sign-off configuration keeps the limits and has a ``[frozen]`` table that starts at release 1.2's final database and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``.
``except`` then lists the spares and tie cells that the fix rewired, and a clocked spare flip-flop as the clock tree's one new sink, with the reason that their connections change while their base layers stay as they are.
Release 1.3 is the first fix made so (Release 1.3).

Release 1.3
-----------

Release 1.3 fixes the ring's forwarding after a ring reset (R40) as a metal-only change of release 1.2's routed database.
Its RTL is release 1.1's with one changed line in the ring end: ``ring_out_valid`` takes ``ring_in_valid && (framing || !previous_valid)``, so a byte leaves only inside a frame that the chip reads from its first byte.

Cone
~~~~

The patched RTL is synthesized, and the two netlists are compared as for release 1.1.
Exactly one register changes, ``u_ring.ring_out_valid``.
Its new next state needs no gate, because the released netlist already computes it.
``framing`` is cleared without ``ring_in_valid``, set on a frame's first byte and held otherwise, so its next state is ``ring_in_valid && (!previous_valid || framing)``, the fixed function, and both registers take the ring domain's reset.
The patch therefore moves the D pin of ``ring_out_valid`` from ``ring_in_valid``'s buffered net to the net at ``framing``'s D pin (``_24344_``, driven by the ``nand2`` ``_49518_``).
Sign-off's equivalence check proves the rewired netlist equal to the patched RTL's synthesis.

Leg and spares
~~~~~~~~~~~~~~

``ring_out_valid`` sits by its port on the west edge and ``framing`` in the ring logic near the middle of the die, 912 um apart.
A leg beyond the reach cap of 300 um needs a spare buffer (Spare cells, Reach), so ``scripts/metal_plan.py`` splits the leg with spare buffers.
From the driver it takes, within 300 um of each point, the unused spare buffer nearest to the load.

.. list-table::
   :header-rows: 1
   :widths: 22 16 24 38

   * - Spare
     - Cell
     - Centre (um)
     - Leg it drives
   * - ``spare_c05_049``
     - ``sg13g2_buf_2``
     - 561.84, 893.97
     - 235.4 um to ``spare_c09_006``
   * - ``spare_c09_006``
     - ``sg13g2_buf_4``
     - 330.24, 897.75
     - 197.8 um to ``spare_c38_016``
   * - ``spare_c38_016``
     - ``sg13g2_buf_2``
     - 234.48, 999.81
     - 221.5 um to ``ring_out_valid``

The first leg, from ``_49518_`` to ``spare_c05_049``, is 295.1 um.
No spare gate and no spare flip-flop is used, so R30 and R31 stay open for the first fix that takes a flip-flop.
The candidate fix of R42 would be that fix, with three flip-flops, and is not part of release 1.3.
Each used buffer's input leaves its tie net, and its tie cell keeps its other loads.

Rewiring
~~~~~~~~

``flow/metal_eco.tcl`` applies the plan to a copy of release 1.2's final database.
It creates the three new nets, moves the pins, removes the wires of the eight touched nets and routes them again incrementally, then confirms that every cell, fill included, has its place, orientation and master.
The touched nets are the two D nets of ``ring_out_valid``, the three new nets and the three tie nets.
The router moved no other net.
The final report and GDS merge then run on the copy as the flow's own variant, ``metal``.

Metal1 keeps every wire.
The three buffer outputs were open, so their nets need new Via1 cuts on the output pins, and ``ring_in_valid``'s buffered net takes one new cut on its reroute.
The layer check counts the Metal1 enclosures of those four cuts, so the sign-off configuration lists the four nets under ``except``.

Timing
~~~~~~

The touched paths lie in the ``ring_clk`` domain, whose period is 100 ns, so every leg has tens of ns to spare.
From the flow's extracted timing (run R018, func constraints):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Endpoint
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Release 1.2 hold, fast (ns)
   * - ``u_ring.ring_out_valid`` D
     - 56.976
     - 1.697
     - 0.614
     - 0.161
   * - ``u_ring.framing`` D
     - 57.609
     - 1.166
     - 0.410
     - 0.301

The new loads raise the capacitance on ``_49518_`` to 0.049 pF at the slow corner, with a slew of 0.334 ns, well inside the cell library's limits.

Spare cover after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check counts the three used spares apart.
Cluster ``c38`` then has no full mix left, and one register (``g_lane[0].u_lane.u_multiply.scaled[23]``) has its nearest full mix at 241.8 um, beyond its reach of 225.9 um.
Every other register keeps a full mix within its reach.

Release 1.4
-----------

Release 1.4 fixes the read-back across a core reset (R42) as a metal-only change of release 1.3's routed database.
It is the first fix that takes spare flip-flops and gates, so R30 and R31 are used on the layout here for the first time.
Its RTL is release 1.3's with three changes in the core end of the handshake (``bpe_ring_core``):

- A second two-stage synchronizer of ``cmd_req`` (``u_req_free_sync``), whose reset is tied inactive, so that it still sees the request fall while the core is in reset.
- A flag ``answered`` without reset, set in the acknowledge state and cleared whenever that copy of the request is low, in reset too. ``rsp_data`` is written only while ``answered`` is low, so a command that runs again after a core reset leaves the held answer alone.
- ``cmd_ack`` rises one edge after the answer is written, together with ``answered``, rather than with the write. A core reset between the two edges then leaves the ring side no acknowledge to latch from (R45).

Cones
~~~~~

The patched RTL is synthesized and compared with release 1.3's layout netlist as for release 1.3.
Thirty-three registers change (``cmd_ack`` and the 32 bits of ``rsp_data``), and three are new (``answered`` and the two stages of the synchronizer).
A cone for each ``rsp_data`` bit would take 64 gates, far more than the mix near the ring core holds, so ``scripts/eco_patch.py`` first searches the changed registers' common fan-in, twelve gate levels deep, for one net whose replacement serves many of them.
It finds ``_00952_``, the inverted write enable (``nand2`` of the execute state and ``exec_done``).
Of its four loads, two lead only to ``rsp_data`` (the root of the enable's buffer tree and one bit's ``a22oi``), and these move to a new net that carries ``!(enable && !answered)``, a ``nor2`` and an inverter.
The other loads, which feed the state machine, keep the old net.
A net behind the moved loads is never reused for the new cone, since it would close a loop.
``cmd_ack`` takes a cone of three gates (``nor2b``, ``nand2``, ``o21ai``), and ``answered`` one of two (``o21ai`` and an inverter), which reuses the ``nor2b`` output (``state == ACKNOWLEDGE``).

The cones are copied from the patched RTL's synthesis, and a gate outside the mix (here ``and2`` and ``nand2b``) is rewritten into gates of the mix by fixed rules, which the stage checks by simulating each rewritten net against the synthesis.
This takes the place of a synthesis of each cone with every other cell excluded (Spare cells, Use), and gives the same cells here.
Sign-off's equivalence check proves the rewired netlist equal to the patched RTL's synthesis, with the spares in place of the three new registers.

Spares
~~~~~~

``scripts/metal_plan.py`` takes the free spare flip-flops nearest to the layout cells that the patch connects, then the cones' gates from the nearest cluster within reach that holds them.
All gates come from cluster ``c00``, beside the ring core, and the flip-flops from ``c00`` (two) and ``c15``.
From run R019:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Spare
     - Cell
     - Centre (um)
     - Takes
   * - ``spare_c00_001``
     - ``sg13g2_sdfrbpq_1``
     - 942.00, 871.29
     - ``u_ring_core.answered``
   * - ``spare_c00_000``
     - ``sg13g2_sdfrbpq_1``
     - 935.28, 882.63
     - ``u_req_free_sync.meta``
   * - ``spare_c15_000``
     - ``sg13g2_sdfrbpq_1``
     - 912.24, 1056.51
     - ``u_req_free_sync.q``
   * - ``spare_c00_041``, ``spare_c00_044``
     - ``nor2``, ``inv``
     - 935.04, 856.17 and 950.16, 852.39
     - the new write enable of ``rsp_data``
   * - ``spare_c00_019``, ``spare_c00_039``, ``spare_c00_017``
     - ``nor2b``, ``nand2``, ``o21ai``
     - 958.80, 882.63 to 944.88, 856.17
     - ``cmd_ack``'s next state
   * - ``spare_c00_016``, ``spare_c00_047``
     - ``o21ai``, ``inv``
     - 932.40, 871.29 and 938.16, 852.39
     - ``answered``'s next state
   * - ``spare_c00_045``
     - ``inv``
     - 962.64, 882.63
     - the 1 on the three flip-flops' ``RESET_B``

Every leg is under the reach cap of 300 um, so no repeater is needed.
The longest are 224 um (the 1 to ``spare_c15_000``'s reset), 205 um (the synchronizer's output to ``answered``'s ``o21ai``) and 197 um (between the two stages of the synchronizer).
The wire between the stages takes well under 1 ns of the 8.316 ns that the first stage has to settle.
The three new registers have no reset, so their ``RESET_B`` pins are held inactive.
The 1 comes from a spare inverter whose input is already on its tie-low net, as the mix provides (Spare cells).
A spare tie-high cell has no connected pin in release 1.3's netlist, and the frozen check counted one that gained a pin as an added cell (``cells_added`` 1 in a trial), so the tie-high spares are left alone.

Clock and reset of the used flip-flops (R31)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring core's registers hang on the ungated tree of ``clk``, so each used flip-flop takes the nearest leaf net of that tree (``clknet_leaf_<n>_clk``) that has fewer than eight sinks with it.

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 14 14 14

   * - Flip-flop
     - Leaf net
     - Sinks after
     - Wire (um)
     - Arrival, slow (ns)
     - Leaf spread (ns)
   * - ``spare_c00_001``
     - ``clknet_leaf_116_clk``
     - 8
     - 70.3
     - 2.657
     - 0.001
   * - ``spare_c00_000``
     - ``clknet_leaf_107_clk``
     - 8
     - 93.4
     - 2.633
     - 0.001
   * - ``spare_c15_000``
     - ``clknet_leaf_147_clk``
     - 7
     - 147.0
     - 2.723
     - 0.001

``answered``'s leaf also clocks ``cmd_ack`` and the request's own synchronizer.
The arrivals come from the flow's extracted timing (``flow/report_leaves.tcl``), and the skew of ``clk`` over all its sinks is checked with the specification's 0.6 ns by our own skew script at sign-off.

Scan (R30)
~~~~~~~~~~

The three flip-flops are stitched into the chain of ``clk`` that passes ``u_control.mbist_fail``, in the order ``answered``, ``meta``, ``q``, ahead of ``mbist_fail``.
``answered``'s ``SCD`` takes the net that fed ``mbist_fail``'s (``net8739``), and ``mbist_fail``'s ``SCD`` moves to the second stage's output.
The first stage of the synchronizer so feeds only its second stage, and no chain ends on it.
Each takes the nearest scan-enable net with fewer than eight loads (``net9580``, ``net9395``, ``net9431``).
The chains and the shift test's patterns are written again from the final netlist.

The plan's rule renames each used spare (Spare cells, Use).
The frozen check matches cells by instance name, so a renamed spare would stand for a removed cell and an added one, and every cell count must stay at 0.
The stage therefore keeps the names, and the scan check takes the list of used spares (``--used``), as the floorplan check does, so that the used flip-flops must be on a chain and the others must stay off.
We did not try a rename against the frozen check.

Rewiring and size
~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` applies the plan as in release 1.3, and confirms that every cell, fill included, has its place, orientation and master.
The fix touches 33 nets, which bounds ``nets_rerouted``:

- 11 new nets: the three flip-flops' outputs, seven gate outputs and the inverter's 1.
- 3 leaf nets of ``clk``, each with a new sink.
- 4 scan nets: the ``SCD`` net that fed ``mbist_fail`` and three scan enables.
- 7 nets that gain a load or lose one: ``_00952_``, ``_24878_`` and ``_24879_`` (``cmd_ack``'s old D net), ``u_ring.cmd_req``, both state bits and the request's synchronized level.
- 8 tie nets that lose a spare's input.

The Metal1 layer check counts 19 of these nets, those whose Via1 cuts on Metal1 change, and the clock-tree check the three new sinks.
All are listed under ``except`` with the reason that the fix rewired them.

Timing
~~~~~~

From the flow's extracted timing (run R019), every touched pin meets setup and hold in each mode at both corners.
The worst is hold at the fast corner on the second stage's ``D`` and ``SCD`` (0.156 and 0.154 ns), the link between the stages.
The new write enable has 4.478 ns of setup to spare at the slow corner, and ``cmd_ack`` 6.454 ns.
The shift paths through the new links hold by 0.154 ns or more at the fast corner.
``u_req_free_sync.meta`` takes ``cmd_req`` from ``ring_clk`` and has no hold check, as the request's own synchronizer.
The flow's report gives a worst setup slack of 1.124 ns (slow) and a worst hold slack of 0.075 ns (fast) in ``func`` over the whole design.

Spare cover after the fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check counts the 11 used spares apart from release 1.3's three.
Cluster ``c00`` keeps none of its flip-flops, and ``c15`` loses one.
The registers that then lose a full mix within their reach are given in the run record.

Six-lane derivative
-------------------

The derivative ``bpe6`` is the same block at 6 lanes, which the specification accepts (planned 8, accepted 6 to 8).
Its function is release 1.2's, built with ``LANES = 6``.
It has 12 SRAMs (six tables and six histograms), uses four direction bins, and takes three cycles for a hit.
Ports, pin sides, clocks, modes, resets, BIST and scan are those of release 1.2.
Its limits are those of ``bpe`` except the cell ceiling of 50,000 and the throughput goal of 1,600 cycles per 512-hit track.

Pipeline and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A hit takes three slots.
In slot ``s`` lane ``l`` takes hypothesis ``l + 6 s``, so slots 0 and 1 fill all six lanes and slot 2 gives hypotheses 12 to 15 to lanes 0 to 3 while lanes 4 and 5 idle.
Of the 18 lane slots of a hit, 16 carry a hypothesis.
The table index is ``{dir_bin[1:0], column, s[1:0]}`` (2, 5 and 2 bits), so the slot value 3 is never used and a lane needs 384 of its 512 words.
The third bit of the direction bin (``trk_data[54]``) is not read.

The ingress raises ``hit_ready`` at most every third cycle, and the dispatch issues the three slots on consecutive cycles.
Slot 2 writes its histogram at edge 15 after acceptance, within the bound of 16 cycles with one to spare.
A 512-hit track takes 3 x 512 dispatch cycles and 64 for its drain, 1,600 cycles or 13.3 us, against 1,088 at 8 lanes.
Hypotheses then fill 96% of the cycles, and since two of every 18 lane slots are idle, a lane holds a hypothesis in 85% of all cycles (94% at 8 lanes).

Size
~~~~

The plan estimated 25,000 cells at 6 lanes.
The first synthesis (run R013) gave 26,806 standard cells, 7% more: 25,515 logic cells, 1,279 buffers and 12 tie cells, with 477,783 um2 of standard cells by synthesis's own report (477,888 um2 as the floorplan script sums the cells' LEF sizes).
With the dispatch fix of R34 the netlist of run R015 has 26,754 standard cells and 477,017 um2.
8 lanes gave 32,115 standard cells with the same settings, so two lanes cost 5,309 cells and the spine, peak finder and pass-through do not shrink with the lanes.
With scan, clock tree, repair, taps and 1,751 spare and tie cells, run R015 placed 34,984 cells, well clear of the ceiling of 50,000.

Outline
~~~~~~~

The macros take 823,443 um2 (6 x 416.64 x 191.34 plus 6 x 419.95 x 136.97).
Scan flops bring the synthesized cells to 561,408 um2.
A first placement and route on a provisional die of 1855.20 x 1546.02 um (run R014), sized with release 1.0's growth of 1.12 from scan netlist to routing, showed a growth of 1.106 (561,408 to 621,045 um2), so the routed design takes 1,444,488 um2.
At 52% and 1.2:1, with the same margins outside the core as at 8 lanes (10.08 um and 11.34 um), that gives a core of 1830.72 x 1519.56 um and a die of 1850.88 x 1542.24 um (2.854 mm2, ratio 1.2001).
The routed design of run R015 fills 51.9% of that core.
The die and core stand in ``flow/bpe6.mk``, and the floorplan check holds the derivative to them, to 52% within one point, and to its pins and keep-outs, as it holds release 1.0.
Sign-off holds the die area to 2.82 to 2.86 mm2 by a goal of the derivative's locked limits (R36).

Floorplan
~~~~~~~~~

The data flow is that of the 8-lane block, with three lanes in each half instead of four.

- Hits and tracks enter on the west edge at spine height, into the ingress, geometry and dispatch at the spine's west end.
- The dispatch broadcasts each slot to all six lanes, and its output register is copied once for each half, lanes 0 to 2 and lanes 3 to 5 (R34).
- Each lane reads its table and counts in its histogram in its own band, between its two macros.
- The peak finder gathers the drained counts of all six lanes across the SRAM field into the spine's east end, and results leave on the east edge.
- The readout bus crosses from north to south through its two register stages, which sit at the two ends of channel P.

From north to south the core holds histograms 0 to 2 (R0, pins down), band N with the logic of lanes 0 to 2, tables 0 to 2 (MX, pins up), the spine, tables 3 to 5 (R0, pins down), band S with lanes 3 to 5, and histograms 3 to 5 (MX, pins up).
Both macros of a lane face its logic, as at 8 lanes.
The macros stand in three columns of 420 um, so each row has two channels: A between columns 0 and 1, and P between columns 1 and 2.
Columns 0 and 1 start at the core's west edge and column 2 ends at its east edge, and the width that the columns leave is shared out evenly over the channels on top of their least widths (40 um for A, 120 um for P).
On the derivative's core that gives A 245.28 um and P 325.44 um, a spine of 368.1 um, and bands of 250.0 um (N) and 244.8 um (S).
P lies east of the die's centre, so ``pt_in`` and ``pt_out`` sit in P on the north and south edges at about two thirds of the width, not at the centre as at 8 lanes.
Soft blockages keep the channels clear beside the macro rows, except in P beside the histograms, where the pass-through stages are fenced.
A keep-out of 10 um lies along each macro pin edge, and the outer macros are flush with the core's edges.
The floorplan script finds the lane count from the netlist's macros and draws 6 or 8 lanes from the same rules, and release 1.0's geometry is unchanged by it.

The wide channels leave about 285,000 um2 beside the macro rows to routing alone, so the bands and spine hold the routed cells at about 39% of their own area.
In the routed layout of run R015 every lane lies in its own band.
The lanes of the middle column sit over their tables, while those of the outer columns sit 250 to 330 um toward the die's centre, in the band beside channel A or P, because their operands come from the dispatch copies in the spine and their counts go to the peak finder (R35).
Their read paths still meet with over 1 ns to spare.
The hot spots are the lanes' multipliers and read registers in the bands, which the placement density of 0.60 spreads.

Power grid
~~~~~~~~~~

The grid is release 1.0's, drawn on the derivative's die: TopMetal1 pairs on every 24th of the die's width (77.1 um), wider at the taps, Metal5 straps along the SRAM rows, and five taps per rail, at 1/6, 1/2 and 5/6 of the north edge and 1/4 and 3/4 of the south edge.
The limits are the same: 2% per rail and 1.5% at every clock-tree cell, both at 1.25 times the virus's power, which sign-off holds as 1.6% (17.3 mV) and our own script as 1.2% (13.0 mV) at the virus's own power.

The power virus is the workload of release 1.0 at 6 lanes: a hit every third cycle in tracks of 512 hits, every hypothesis counted in a distinct bin, and the pass-through bus busy in every cycle.
"Every lane on every cycle" becomes every lane slot that a hypothesis can fill, since lanes 0 to 3 take a hypothesis in every hit cycle and lanes 4 and 5 idle in the third, where the hypothesis number would be 16 or 17, so no stimulus can draw more.
A track costs the SRAMs almost the same energy at either lane count (8,192 hypotheses at 56.4 pJ, and the drain), spread over 1,600 cycles instead of 1,088.
From the slow-corner Liberty the SRAMs then draw 295 pJ a cycle against 437 pJ at 8 lanes, so the 50.6 mW that sign-off gave them in release 1.0 becomes about 34 mW.
The standard cells drew 42.5 mW at 8 lanes.
Their clock and register part scales with the registers clocked in every cycle (4,583 against 5,702), which gives about 31 mW, and the lanes' datapaths scale with the hypotheses a cycle (5.12 against 7.53), which gives about 3 mW.
We therefore plan for about 68 mW, 73% of release 1.0's 93.1 mW, and the virus's measured power comes from simulation of the final netlist.
The current falls with the power and the distances with the die (1,851 um wide against 2,092 um), so we expected about two thirds of release 1.0's drop of 5.61 mV.
Run R015 measured 65.1 mW and a worst drop of 8.08 mV (0.75%), 7.51 mV at a clock-tree cell, at the pass-through stages in channel P.
At 8 lanes P lay under the middle north tap, and at 6 lanes it lies between the taps at 1/2 and 5/6 of the width, so the stages' current crosses 180 to 500 um of Metal5 from the tap straps.
The drop stays under half of either limit, so the taps keep release 1.0's positions, which the chip's TopMetal2 rails can then share, and the same strap widths serve.

Clocks
~~~~~~

The clock plan is release 1.0's: one tree for ``clk`` from the west edge with a skew bound of 0.6 ns, clock gates on each lane, the peak finder, the BIST sequencer and the pass-through data registers, ``ring_clk`` for the ring interface alone, and eight scan chains, 0 to 6 on ``clk`` and 7 on ``ring_clk``.

Spare cells
~~~~~~~~~~~

The derivative gets spare cells by release 1.2's plan and stage, on its own routed database: the same mix, and each register's reach from its own slack at the slow corner.
R23's fix is already in the derivative's RTL, so the rule that each lane's spares can build R23's patch again does not apply, and no lane patch is given to the planner.
The reach rule stays, and the floorplan check holds every register to a full mix within its reach.

Derivative release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The derivative's release 1.1 fixes R40 and R42 with the RTL patches of releases 1.3 and 1.4, which apply to its RTL unchanged.
We lay it out anew rather than in metal alone.

- Both fixes go into the RTL, so equivalence and sign-off judge the netlist against the fixed function directly, with no mapping of cones onto spares.
- The flow, its settings and the spare stage are those of the derivative's release 1.0, so the layout is made by scripts that have closed it once.
- Ports, pins, their order and the outline must stay those of the derivative's release 1.0, and sign-off's ``[frozen]`` table compares them with that release's final DEF.
- The spare plan runs again on the new layout, and every spare stays free for a later metal-only fix.

A new layout changes every base layer, so it serves a chip that has not yet taken the derivative's base masks.
A chip that has them needs a metal-only release instead, which the derivative's spares allow: at eight lanes R40 took three spare buffers and R42 three spare flip-flops and eight gates.
