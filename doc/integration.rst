Penang-BPE integration notes
============================

Penang-BPE is delivered as a hard block for the plate processor chip.
These notes list what the chip team needs beyond the interface specification.

Views
-----

``make views`` writes the views of the newest signed-off release, release 1.4, to ``build/views/1.4``.
``make views-1.0`` to ``make views-1.4`` write those of each release to ``build/views/RELEASE``, and ``make signoff`` judges all five releases.
The six-lane derivative ``bpe6`` has views of its own, which ``make views-bpe6`` writes to ``build/views/bpe6`` for its release 1.0 and ``make views-bpe6-ring`` to ``build/views/bpe6_ring`` for its release 1.1 (see Six-lane derivative below).

.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Views
   * - 1.0
     - the routed block as first signed off
     - ``build/views/1.0``
   * - 1.1
     - 1.0 with the ECO that fixes a core reset during BIST (finding R23 of the design review), so its outline, pins, grid, clock tree and every cell of 1.0 are where they were
     - ``build/views/1.1``
   * - 1.2
     - 1.1 with spare cells in free sites for metal-only fixes, with the RTL, function, timing and every cell of 1.1 unchanged
     - ``build/views/1.2``
   * - 1.3
     - 1.2 with the ring's forwarding after a ring reset fixed in metal alone (finding R40), through three spare buffers, with every cell of 1.2 and its fill where they were
     - ``build/views/1.3``
   * - 1.4
     - 1.3 with the read-back across a core reset fixed in metal alone (finding R42), through three spare flip-flops and eight spare gates, with every cell of 1.3 and its fill where they were
     - ``build/views/1.4``

Each release's views replace those of the release before it one for one.
The file names below are those of every release's folder.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/RELEASE``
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
   * - constraints by mode, for the slow and the fast corner
     - ``bpe_func_slow.sdc``, ``bpe_func_fast.sdc``, ``bpe_mbist_slow.sdc``, ``bpe_mbist_fast.sdc``, ``bpe_shift_slow.sdc``, ``bpe_shift_fast.sdc``
   * - read-back report
     - ``read_views.txt``

Each Liberty view is written in a session with only its own corner loaded, so the fast view keeps the fast clock-to-output.
The timing views leave out the constraints' path exceptions, which cover only the ring crossing and the resets inside the block.
The netlist is written from the final layout without fill cells but with the antenna diodes of routing, because the SPEF names their pins as loads.

Beside the layout views, each views target writes:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/RELEASE``
   * - power-virus stimulus (SAIF of the final netlist)
     - ``bpe_virus.saif``, with the window in ``window.txt``
   * - IR maps, VDD and VSS
     - ``ir_vdd.png``, ``ir_vss.png``
   * - taps with their current
     - ``bpe_taps.csv``
   * - scan, four-state and BIST simulations of the final netlist
     - ``simulation/scan.log``, ``simulation/chains.json``, ``simulation/xprop.log``, ``simulation/bist_clean.log``, ``simulation/bist_stuck.log``, ``simulation/virus.log``

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

Each views target ends by reading every view the way the chip team will, in plain OpenROAD sessions with the kit's own LEF and Liberty files (``flow/read_views.tcl``).

- The LEF abstract and each Liberty view are read beside the kit, and their pins must agree in name and direction.
  The block is then instantiated in a small wrapper with kit flip-flops, linked, and timed through one port of each clock in each direction.
- The netlist is linked against the kit's cells and SRAMs, and every instance must find its Liberty cell.
- The DEF is read with the kit's LEF files, and its pins, the netlist ports and the LEF pins must be the same names.
- Each hand-off SDC is read on the netlist with the SPEF of its corner, followed by ``check_setup``, ``report_checks``, ``report_tns`` and ``report_worst_slack``.

A read that fails or warns, an object that a constraint does not match, an unconstrained endpoint, an unclocked register, a loaded net without parasitics or an input port with neither an input delay nor a bound fails the views target.

The views are then held to the final database that they were written from.
A session reads that database alone and writes its facts (``flow/dump_database.tcl``), and ``scripts/views_vs_db.py`` compares them with the views as text:

- the LEF's block size, pin names and directions, and every pin shape with its layer and place, which gives its side, and an obstruction over the whole block on exactly the routing layers that the database occupies
- each Liberty view's port names and directions and its clock ports, and a timing arc on exactly the ports that the database's timing under the flow's constraints reaches (a setup or recovery check on an input, a clock-to-output arc on an output)
- the netlist's instances with their masters, fill cells left out, the net on every instance pin, and its ports
- the nets of each SPEF, which must be the database's signal nets that have wires or join a port

The GDS, the Liberty's delays, the SPEF's values and the DEF, which is a copy of the final DEF, are not compared with the database, and the report says so.
Each driver pin that the SDC reads count as open must also be one that ``scripts/unloaded_pins.py`` traced in the netlist (``unloaded_pins.txt``), and each traced pin must be open there.
A difference in any of these fails the views target.
The comparison's tests plant a moved pin, a pin on another layer, a missing or partial obstruction, another block size, a missing or an extra arc, a changed direction, a pin on another net, another master, a missing instance and a missing SPEF net, and each must fail.
The trace check was seen to fail once on the derivative's views, with one spare output taken off the trace.
A driver pin without parasitics whose net has no load is only counted.
``rst_n`` and ``ring_rst_n`` have no input delay because ``set_max_delay`` bounds them.

In release 1.2 each of the six SDC reads counts 1808 driver pins with no load and no parasitics.
We traced them in ``bpe_final.v`` with ``scripts/unloaded_pins.py``, which takes the pin directions from the kit's LEF files and lists the driver pins whose nets have no load::

   python3 scripts/unloaded_pins.py --netlist build/views/1.2/bpe_final.v --spare-prefix spare_ \
       --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
       $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

``--list FILE`` adds every pin with its instance, master and net.
The same 1808 pin names were given by ``report_parasitic_annotation -report_unannotated`` in OpenROAD, with the netlist linked against the slow Liberty files and ``bpe_slow.spef`` read.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Reason
   * - outputs of the spare cells ``spare_*``, 24 cells in each of 70 mixes
     - 1680
     - A spare output stays unconnected until an ECO uses the cell, so it has no net at all.
   * - ``A_DOUT[15:0]`` of ``g_lane[N].u_lane.u_hist.u_macro``, 16 in each of the 8 lanes
     - 128
     - Port A of the histogram only writes, with ``A_REN`` tied low. The histogram is read through ``B_DOUT``, which is loaded in every lane.
   * - outputs of other standard cells
     - 0
     -

In release 1.3 the outputs of the three used spare buffers drive the fix's nets, so every read counts 1805 pins: 1677 spare outputs and the same 128 histogram pins.
In release 1.4 eleven more spare outputs drive nets, and the fix leaves the old next-state gate of ``cmd_ack`` (``_50053_``) without a load, since no cell may be removed, so every read counts 1796 pins: 1667 spare outputs, the 128 histogram pins and that gate, which the trace lists apart as a cell left by a fix.

No standard cell outside the spares has an output that drives nothing.
The script exits with 2 if one does, and with 1 on a netlist or LEF file that it cannot read.

Twenty input ports, ``hit_data[47:34]`` and ``trk_data[63:58]``, drive no cell either.
They are the ignored bits of the hit word and the track record.
They are not among the 1808, since the SPEF carries the capacitance of their pins.

The 70 spare flip-flops of release 1.2 have their clocks tied low, so ``check_setup`` lists them as unclocked.
The read-back allows exactly those, by their prefix ``spare_``, and fails on any other unclocked register.
The spares are described in the plan (Spare cells), and timing runs at the chip level should expect the same 70 unclocked registers, in release 1.3 too, whose fix uses no spare flip-flop.
Release 1.4 clocks three of them from leaf nets of ``clk`` and stitches them into a scan chain, so it has 67 unclocked registers.
The GDS is not read back, since OpenROAD has no GDS reader, and only its header record is checked.
The report lists each view with what was found, and the logs of the sessions are kept in ``read_views`` beside it.

Hand-off constraints
--------------------

The committed constraints count the port budgets from the mean clock arrival at the block's registers, which the sign-off command's procedure ``at_mean_arrival`` measures on the layout.
The hand-off constraints carry the same budgets as plain numbers, so that any STA tool can read them with nothing but the views and the kit's libraries.
``flow/write_handoff_sdc.tcl`` reads the committed SDC of each mode on the final layout with the SPEF of each corner, and takes the register nearest the mean arrival as ``at_mean_arrival`` does.
Every input delay then gains that register's clock arrival and every output delay loses it, the early arrival for ``-min`` and the late one for ``-max``.
The delays count from the clock ports with the block's clock tree propagated, so each file belongs to one corner.
Each file names at its top the script that wrote it and the two reference registers with their arrivals.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early and late
     - ``ring_clk``, early and late
   * - slow
     - 2.389 ns, 2.641 ns
     - 0.858 ns, 0.948 ns
   * - fast
     - 0.956 ns, 1.056 ns
     - 0.352 ns, 0.389 ns

In run R007 a hit input at the slow corner has an input delay of 5.941 ns (3.3 + 2.641) for setup and 2.389 ns for hold, and ``res_data`` an output delay of 0.359 ns (3.0 - 2.641) for setup and -2.389 ns for hold.
Timed with the hand-off files, every port and register has the slack that the committed constraints give it, to within 0.05 ps (func and shift at both corners).
The mbist files equal the func files, as the committed mbist constraints read the functional ones.

Clock insertion delay
---------------------

The delays below run from the clock port to the clock pins of the block's flip-flops and SRAMs on the final layout of run R007 with its SPEF.
Each pin counts midway between its early and late arrival, which with the constraints' 5% derates is the arrival without derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flip-flops, least, mean and most
     - SRAM clock pins
     - Early to late with derates
   * - ``clk``
     - slow
     - 2.424, 2.515, 2.586 ns
     - 2.309 to 2.363 ns
     - 2.194 to 2.715 ns
   * - ``clk``
     - fast
     - 0.966, 1.006, 1.030 ns
     - 0.918 to 0.946 ns
     - 0.872 to 1.082 ns
   * - ``ring_clk``
     - slow
     - 0.892, 0.903, 0.913 ns
     - none
     - 0.848 to 0.959 ns
   * - ``ring_clk``
     - fast
     - 0.365, 0.370, 0.373 ns
     - none
     - 0.347 to 0.392 ns

``clk`` reaches 6,512 flip-flops and the 24 clock pins of the SRAMs, and ``ring_clk`` 405 flip-flops.

Power virus
-----------

The power virus is the testbench's workload run (``+test=workload``) on the final netlist: every lane takes a hypothesis each cycle with distinct bins, and the pass-through bus carries random data every cycle.
Its window runs from the first hit to the last result, 27,037 to 90,653 ns, which leaves out the table loading through the ring before it.
``bpe_virus.saif`` holds the toggle counts and times at 1 and 0 of every net of the block (scope ``bpe_tb/dut``) over exactly that window, 63,616 ns at the 8.316 ns clock.
Sign-off computes 93.1 mW at the slow corner from the same run's activity on the final layout (run R007), which draws 86.2 mA from each rail at 1.08 V.

IR drop and taps
----------------

The maps show the static drop of each rail at the virus's power, with the taps and the worst point marked.
In run R007 the worst drop is 5.31 mV on VDD and 5.61 mV on VSS (0.49% and 0.52% of 1.08 V), against the 17.3 mV that sign-off holds at the virus's own power.
Each tap is 30 um wide on TopMetal1, and its centre is given below with the current that flows through it at the virus's power.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Centre x (um)
     - Current (mA)
   * - VDD
     - north
     - 331.14
     - 17.18
   * - VDD
     - south
     - 505.46
     - 17.37
   * - VDD
     - north
     - 1028.42
     - 16.69
   * - VDD
     - south
     - 1551.38
     - 19.26
   * - VDD
     - north
     - 1725.70
     - 15.71
   * - VSS
     - north
     - 366.14
     - 17.89
   * - VSS
     - south
     - 540.46
     - 20.09
   * - VSS
     - north
     - 1063.42
     - 17.43
   * - VSS
     - south
     - 1586.38
     - 15.90
   * - VSS
     - north
     - 1760.70
     - 14.89

North taps lie at y = 1736.91 um and south taps at y = 5.67 um, within the die of 2091.84 x 1742.58 um.
No tap carries more than 23% of its rail's current, so the chip's TopMetal2 rails can feed each tap alike.

Outline and pins
----------------

The block is a rectangle of 2091.84 x 1742.58 um (1.2:1), fixed at RTL freeze for 52% utilization of the routed design.
Signal pins lie on Metal2 and Metal3 at the edges named in the interface specification.
The pass-through bus enters at the centre of the north edge and leaves at the centre of the south edge, so the readout block's bus needs no detour.

Supply
------

The block's only supply pins are five taps per rail on TopMetal1, 30 um wide, VDD and VSS side by side, at 1/6, 1/2 and 5/6 of the north edge and 1/4 and 3/4 of the south edge.
The chip's TopMetal2 rails must drop onto every tap.
The block uses no TopMetal2, and TopMetal1 carries no signal.
Static drop inside the block is judged from the taps, so the chip's own drop down to the taps adds to it and must be budgeted at the chip level.

The requirement allows a drop of 2% of 1.08 V on each rail (21.6 mV) anywhere in the block and 1.5% (16.2 mV) at clock-tree cells, both at 1.25 times the virus's power.
The chip's drop to the taps counts against both limits.
On each rail the chip's share is therefore the lesser of 21.6 mV less 1.25 times the block's worst drop and 16.2 mV less 1.25 times the block's worst drop at a clock-tree cell.
The clock-tree limit is the lesser one except on the VDD rail of the derivative's release 1.0.
The shares below are rounded down to 0.1 mV and hold with the block drawing 1.25 times its virus's current from each rail (about 108 mA at eight lanes and 75 mA for the derivative).

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Worst static drop, VDD / VSS
     - Worst drop at a clock-tree cell, VDD / VSS
     - Chip's share at 1.25 times the power, VDD / VSS
   * - 1.0
     - R007
     - 5.31 / 5.61 mV
     - 5.31 / 5.61 mV
     - 9.5 / 9.1 mV (0.88% / 0.84%)
   * - 1.1
     - R012
     - 5.61 mV on the worse rail
     - 5.31 / 5.61 mV
     - 9.5 / 9.1 mV (0.88% / 0.84%)
   * - 1.2
     - R012
     - 5.61 mV on the worse rail
     - 5.31 / 5.61 mV
     - 9.5 / 9.1 mV (0.88% / 0.84%)
   * - 1.3
     - R018
     - 5.31 / 5.61 mV
     - 5.31 / 5.61 mV
     - 9.5 / 9.1 mV (0.88% / 0.84%)
   * - 1.4
     - R019
     - 5.31 / 5.61 mV
     - 5.31 / 5.61 mV
     - 9.5 / 9.1 mV (0.88% / 0.84%)
   * - ``bpe6``, release 1.0
     - R017
     - 8.02 / 8.08 mV
     - 2.82 / 7.51 mV
     - 11.5 / 6.8 mV (1.06% / 0.63%)
   * - ``bpe6``, release 1.1
     - R021
     - 8.08 / 7.86 mV
     - 6.54 / 5.82 mV
     - 8.0 / 8.9 mV (0.74% / 0.82%)

At eight lanes the worst clock-tree cells are the pass-through's first clock gate (``u_passthrough.u_first_gate.u_cell``) on VDD and ``clkbuf_leaf_5__00528_`` on VSS.
In the derivative's release 1.0 that clock gate is the worst on both rails, and on VSS it leaves the chip the least of any release.
In its release 1.1 the first clock gate is the worst on VDD and the second (``u_passthrough.u_second_gate.u_cell``) on VSS, so the chip's share on VDD falls from 11.5 to 8.0 mV and that on VSS rises from 6.8 to 8.9 mV, and a chip that takes release 1.1 in place of release 1.0 must hold the lesser VDD share.

Clocks and resets
-----------------

``clk`` runs at 120.24 MHz and ``ring_clk`` at 10 MHz, asynchronous to each other.
Both resets are asserted asynchronously and released by two-stage synchronizers inside the block.
Port budgets count from the mean clock arrival at the block's registers, listed under Clock insertion delay.
The chip's clock tree must therefore deliver ``clk`` to the block's pin that much earlier than to the registers that talk to it, or budget the difference.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use.
For scan, ``test_mode`` is 1, both clocks run at 40 ns, and eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``.
Memory BIST runs while ``mbist_en`` is 1 and reports on ``mbist_done`` and ``mbist_fail``, and the tables must be loaded again afterwards.

BIST run time
~~~~~~~~~~~~~

From idle, ``mbist_done`` rises 5,136 cycles after the edge that samples ``mbist_en`` high, 42.7 us at 8.316 ns: 5,120 cycles of March C- on 512 addresses and 16 of entry and exit.
Work in progress, the clear sweep and a core reset move the start as the table in the interface specification (Memory BIST, BIST run time) gives, and the testbench checks each case to the cycle.
A tester program that raises ``mbist_en`` from idle can therefore sample ``mbist_done`` and ``mbist_fail`` from cycle 5,137 on.
The BIST simulation of the final netlist raises ``mbist_en`` as soon as ``hit_ready`` rises after the reset's clear sweep, and sees ``mbist_done`` 5,149 cycles later.

A core reset may be asserted during BIST in release 1.1: every SRAM then sees ``*_BIST_EN`` fall with an idle cycle on each side, and BIST starts again from its first element if ``mbist_en`` stays high (Memory BIST, Core reset during BIST, in the interface specification).
Release 1.0 breaks the SRAMs' idle-cycle rule in that case, so a tester program for a 1.0 block must not reset the core while ``mbist_en`` is 1.

Scan chains
~~~~~~~~~~~

The chains of the final netlist (run R007) hold 6,917 flip-flops, and none of them inverts between ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 1
     - ``clk``
     - 930
   * - 2, 3
     - ``clk``
     - 931
   * - 4, 5, 6
     - ``clk``
     - 930
   * - 7
     - ``ring_clk``
     - 405

A load or unload therefore takes 931 shift cycles, 37.24 us at 40 ns.

Shift protocol
~~~~~~~~~~~~~~

The netlist simulation of the scan chains runs this sequence, and the shift constraints time it.

- ``test_mode`` is held at 1 through load, capture and unload, so the resets come straight from ``rst_n`` and ``ring_rst_n``.
  Both resets are released before the first shift and are held still while the clocks run.
- Both clocks run at 40 ns, and the simulation puts ``ring_clk`` 10 ns behind ``clk``.
- With ``scan_en`` at 1 the chains shift on each rising edge of their clock.
  ``scan_in`` changes 16 ns after the rising edge, and ``scan_out`` is sampled just before the next rising edge.
- A bit applied after shift edge k leaves ``scan_out`` after edge k + L, for a chain of L flip-flops.
- To capture, ``scan_en`` falls 16 ns after a rising edge of ``clk`` and rises 16 ns after the next, so every flip-flop captures on exactly one edge of its own clock.
- After the capture the last flip-flop of each chain is already on ``scan_out``, and the chain unloads in L - 1 further shift edges while the next pattern is loaded.

Six-lane derivative
-------------------

The derivative ``bpe6`` is release 1.2's function built with six lanes, with its own outline, layout and spare cells.
Its ports, their edges and layers, the supply taps, both clocks, both resets, the scan ports and the hand-off files are those of release 1.2, and its timing views replace release 1.2's one for one.
``make views-bpe6`` writes them to ``build/views/bpe6`` from the derivative's final database with its spares, with the BIST simulations of a stuck cell in each of its SRAMs (``simulation/bist_table-N.log`` and ``simulation/bist_hist-N.log`` for lanes 0 to 5).
The figures below come from release run R017 and its views.

The derivative's release 1.1 has the ring of release 1.4, so R40 and R42 are fixed (see Errata), in a new layout.
Run R022 signed it off (see the README).
Its ports, pins, pin order, outline and supply taps are those of release 1.0, which sign-off holds, so it takes release 1.0's place in the chip's floorplan, and ``make views-bpe6-ring`` writes its views to ``build/views/bpe6_ring``.
Its cells, wires and clock tree are new, so its timing views, clock arrivals and drop are its own, and its scan chains hold 5,757 flip-flops, five more than release 1.0's.
The chip's share of the drop on VDD is less than for release 1.0 (see Supply).
Its clock arrivals at the reference registers, from its views in run R022, are given under Hand-off constraints at six lanes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``bpe6``
     - Release 1.2
   * - die
     - 1850.88 x 1542.24 um (2.854 mm2)
     - 2091.84 x 1742.58 um (3.645 mm2)
   * - ``pt_in_data``, ``pt_in_valid`` on the north edge
     - x = 1106.40 to 1409.76 um, centred at 68% of the width
     - centred on the edge
   * - ``pt_out_data``, ``pt_out_valid``, ``scan_out`` on the south edge
     - x = 1106.40 to 1409.76 um
     - centred on the edge
   * - west pins (hits, tracks, ring, clocks, resets, test)
     - y = 595.56 to 941.22 um
     - as the interface specification places them
   * - ``res_data``, ``res_valid``, ``res_ready`` on the east edge
     - y = 597.24 to 939.96 um
     - as the interface specification places them
   * - SRAMs
     - 12: six tables of 512 x 32 and six histograms of 256 x 16
     - 16
   * - a hit accepted
     - every third cycle at most
     - every second cycle at most
   * - track of 512 hits
     - 1,600 cycles
     - 1,088 cycles
   * - ``trk_data[54]``
     - ignored, since the table index keeps two bits of the direction bin
     - bit 2 of the direction bin
   * - table read of lane 6 or 7 over the ring
     - answers 0
     - the lane's word
   * - scan chains
     - 5,752 flip-flops, at most 767 on a chain, 767 shift cycles a load
     - 6,917 flip-flops, 931 shift cycles
   * - spare cells
     - 55 mixes of 24 cells, 55 spare flip-flops unclocked
     - 70 mixes, 70 spare flip-flops
   * - driver pins without a load
     - 1,416: 1,320 spare outputs and ``A_DOUT[15:0]`` of the six histograms
     - 1,808

All pins lie on Metal2 and Metal3 on the same edges as in release 1.2.
The pass-through channel lies east of the die's centre, so the readout block's 128-bit bus meets the block at about two thirds of its width on both edges and must be routed there at the chip level.

BIST at six lanes
~~~~~~~~~~~~~~~~~

The sequencer runs March C- on all 12 SRAMs at once, so no SRAM waits for another and ``mbist_fail`` reports a miscompare in any of them.
Each table is marched over its 512 addresses and each histogram over the lower 256, written through port A and read through port B.
From idle ``mbist_done`` rises 5,136 cycles after the edge that samples ``mbist_en`` high, as at eight lanes, because the 512 table addresses set the run time.
Behind hits the start is held to ``a + 19`` instead of ``a + 18``, because the last dispatch slot is at ``a + 5`` (Memory BIST, BIST run time, in the interface specification).
In the BIST simulation of the final netlist ``mbist_done`` rises 5,149 cycles after ``mbist_en``, which is raised as soon as ``hit_ready`` rises after the reset's sweep.
A stuck cell in each of the 12 SRAMs, one run at a time, raised ``mbist_fail`` in all 12 runs.

Power and IR drop at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power virus is the workload at six lanes: a hit every third cycle in tracks of 512 hits, every hypothesis in a distinct bin, and the pass-through bus busy in every cycle.
Its window runs from 34,237 to 127,659 ns.
Sign-off computes 65.1 mW at the slow corner, which draws 60.3 mA from each rail at 1.08 V.
The taps keep release 1.2's fractions of the edges on the smaller die, 30 um wide on TopMetal1, with north taps at y = 1536.57 um and south taps at y = 5.67 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Centre x (um)
     - Current (mA)
   * - VDD
     - north
     - 290.98
     - 12.71
   * - VDD
     - south
     - 445.22
     - 11.65
   * - VDD
     - north
     - 907.94
     - 15.10
   * - VDD
     - south
     - 1370.66
     - 9.14
   * - VDD
     - north
     - 1524.90
     - 11.72
   * - VSS
     - north
     - 325.98
     - 13.63
   * - VSS
     - south
     - 480.22
     - 10.98
   * - VSS
     - north
     - 942.94
     - 15.42
   * - VSS
     - south
     - 1405.66
     - 9.11
   * - VSS
     - north
     - 1559.90
     - 11.22

No tap carries more than 26% of its rail's current.
The worst static drop inside the block is 8.02 mV on VDD and 8.08 mV on VSS at the virus's power (0.74% and 0.75% of 1.08 V), at the pass-through stages in channel P.
At clock-tree cells the worst is 7.51 mV (0.70%) on VSS, at the pass-through's first clock gate, against the 1.5% that the requirement allows there at 1.25 times the power.
This clock gate sets the chip's share of the drop on VSS, which is given under Supply with those of the other releases.

Hand-off constraints at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are those of release 1.2, and the hand-off constraints add the derivative's own clock arrivals at its reference registers, which its two releases' views give as below (release 1.0 from run R017, release 1.1 from run R022).

.. list-table::
   :header-rows: 1

   * - Release, corner
     - ``clk``, early and late
     - ``ring_clk``, early and late
   * - 1.0, slow
     - 2.139 ns, 2.365 ns
     - 0.719 ns, 0.794 ns
   * - 1.0, fast
     - 0.836 ns, 0.924 ns
     - 0.299 ns, 0.331 ns
   * - 1.1, slow
     - 1.821 ns, 2.012 ns
     - 0.707 ns, 0.781 ns
   * - 1.1, fast
     - 0.730 ns, 0.807 ns
     - 0.295 ns, 0.326 ns

Errata
------

Ring reset inside a frame
~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0, 1.1 and 1.2 and the derivative's release 1.0 forward the bytes that a chip ignores after its ring reset.
When ``ring_rst_n`` of one chip is released while a frame passes it, the chip ignores the rest of that frame and every frame behind it without a gap, as the interface specification (Ring reset) states, but passes them on unchanged.
Its reset has left a gap on ``ring_out_valid``, so the next chip reads the first forwarded byte as a hop count and may execute what follows.

As an example, chip A feeds chip B, and the frames ``04 10 01 23 00 1F FF 45`` and ``02 30 00 00 00 00 00 00`` enter A back to back.
A's ring reset is released so that ``E3`` falls on byte 4 of the first frame.
A then drives ``00 1F FF 45 02 30 00 00 00 00 00 00``, and B executes ``00 1F FF 45 02 30 00 00`` as its own TABLE_WRITE of word 0x145 with data 0x02300000 into all eight lanes.
Both real frames are lost.

With these releases a chip's ``ring_rst_n`` must be released only while no frame passes it.
``ring_in_valid`` at that chip must be low at the second and the third rising edge of ``ring_clk`` after the release, since ``E2`` falls on one of them.
A frame that arrives after that is read and forwarded normally.
Release 1.3 and later and the derivative's release 1.1 hold ``ring_out_valid`` low for the ignored bytes and need no such rule.

Read-back across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.3 and the derivative's release 1.0, a core reset that meets a ring command's acknowledge can corrupt the answer that the frame carries back (R42).
The core runs the held command again after the reset and rewrites its held answer while the ring side may be latching it, so the read-back bytes of a STATUS_READ, of a read refused in BIST, or of a TABLE_READ whose rerun is refused because ``mbist_en`` is high after the reset can mix the bits of two answers.
With these releases the chip must not assert a chip's ``rst_n`` while a ring read addressed to it is in flight, or it must treat the answer of such a read as void and read again after the reset.
A read is in flight from the frame that carries it to the frame that returns its answer (The ring, in the interface specification).

Release 1.4 and the derivative's release 1.1 fix R42.
A read that a core reset meets returns one whole answer, which the interface specification (Ring reads across a core reset) gives for each phase of the handshake.
Both need ``clk`` to run while ``rst_n`` is asserted, and for at least three cycles before the first ring command reaches the core after power-up or scan (R46, R47).
If ``clk`` is stopped during a core reset, the next read can return the answer of the command before it, a TABLE_WRITE's included, where the earlier releases answer correctly.
Another rule may stand in place of a running ``clk`` only if it covers every command, and one that covers reads alone is not enough.

BIST requested behind a closing word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every release and in the derivative, a track that has closed but whose drain has not started is dropped without a result when BIST is requested, as the interface specification (Memory BIST) gives it.
This is the specified behaviour and will stay.
A system that needs the result of every closed track must stop offering hits and raise ``mbist_en`` only after ``hit_ready`` has been seen high after the last closing word, because ``hit_ready`` stays low from a closing word until its drain has started.
