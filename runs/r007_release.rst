R007 closing run and release 1.0
================================

Commit cd5a1b6 was cloned into an empty folder with an empty build folder, and three commands ran one after the other on 8 threads:
``make signoff RUN=R007`` (29 minutes: synthesis, the layout through the ECO stage to GDS, the whole sign-off run and our own scripts), ``make views RUN=R007`` and ``signoff run signoff/bpe.toml --release``.
Against R006 only the testbench had changed: the stress bench's checks folded into the main bench, the BIST run time that the interface specification now states checked to the cycle, and a BIST run with a stuck SRAM cell on the testbench's datasheet models.

Sign-off
--------

::

    PASS  slack        60 of 60 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 398 s
            pass all: 90 % (at least 85), 27 of 30 caught
            pass control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)
    PASS  ir           2 of 2 items passed, 434 s
    PASS  lvs          11 of 11 items passed, 560 s
    PASS  drc          3 of 3 items passed, 1614 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check reads N/A in a clone outside the project's folder, where the locked limits are not found; the committed limits file equals them (``signoff lock`` passed in the project's folder at the same commit).
No ``[[rebuilt]]`` view, frozen database, hardened level or planted fault is configured, so those checks had nothing to judge.

Our own scripts passed on the same run:

::

    SCAN CHAINS PASS: 8 chains, 6917 of 6917 flip-flops
    SCAN SHIFT PASS
    XPROP PASS
    mbist_done after 5149 cycles, mbist_fail 0, first miscompare none
    BIST CLEAN PASS
    mbist_done after 5149 cycles, mbist_fail 1, first miscompare 1137 cycles after mbist_en
    BIST STUCK BIT PASS
    check_floorplan: 1323 passed, 0 failed
    pass VDD: worst clock-tree cell u_passthrough.u_first_gate.u_cell (sg13g2_slgcp_1, clk) 5.31 mV = 0.491%, limit 1.2% = 12.96 mV
    pass VSS: worst clock-tree cell clkbuf_leaf_5__00528_ (sg13g2_buf_8, clk) 5.61 mV = 0.519%, limit 1.2% = 12.96 mV
    pass clk slow_1p08V_125C: skew 0.287 ns over 6560 sinks, limit 0.600 ns
    pass clk typ_1p20V_25C: skew 0.183 ns over 6560 sinks, limit 0.600 ns
    pass clk fast_1p32V_m40C: skew 0.130 ns over 6560 sinks, limit 0.600 ns

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Start point
     - End point
     - What limits it
   * - setup, func and mbist, slow
     - +1.129 ns
     - ``g_lane[7].u_lane.u_table.u_macro`` (``A_DOUT[4]``)
     - ``g_lane[7].u_lane.table_word[4]``
     - the table SRAM's clock-to-output of 6.74 ns, against the 8.316 ns period, with its register beside the macro
   * - setup, shift, slow
     - +15.762 ns
     - ``scan_en`` port
     - ``g_lane[0].u_lane.table_word[0]`` (``SCE``)
     - the buffer tree of ``scan_en`` across the die, against 40% of the 40 ns shift period
   * - hold, every mode, fast
     - +0.078 ns
     - ``g_lane[4].u_lane.u_hist_bist.data_polarity``
     - ``g_lane[4].u_lane.u_hist.u_macro`` (``A_BIST_DIN[15]``)
     - the histogram SRAM's hold time of 0.258 ns on its BIST data input, met by one hold buffer

The worst output paths of func and mbist passed too: +2.944 ns setup on ``pt_out_data[4]`` (slow) and +0.160 ns hold on ``pt_out_valid`` (fast).
Had setup failed, the next step would have been the table read: the word register placed at the macro's output pins, or one more pipeline stage after the read, which the 16-cycle budget of a hit's last histogram write would then have to absorb.
Had hold failed at the SRAM inputs, the ECO stage would have repaired it with a margin raised for those pins.

ECO stage
---------

The ECO stage read both corners' extraction of the routed database and found nothing to repair::

    before, slow corner: setup 1.124 ns, hold 0.236 ns
    before, fast corner: setup 3.305 ns, hold 0.075 ns
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    cells: 40257 before the repair, 40257 after

The final database therefore equals the routed one, and the layout, timing, power and IR drop are those of R005 and R006.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R007
   * - utilization
     - 51.94% (752,727 um2 of standard cells, 1,097,924 um2 of SRAMs)
   * - power of the virus window
     - 93.1 mW
   * - worst static drop, VDD / VSS
     - 5.31 / 5.61 mV (0.49% / 0.52% of 1.08 V)
   * - mutants, main testbench alone
     - 27 of 30, 16 of 20
   * - coverage, lines / branches
     - 98.5% / 97.5%

``runs/signoff.csv`` holds R007's figures, copied from its ``report.json``, since the run was made without ``--record``; the record check had passed against the earlier values, all within 2%.

Hand-off views
--------------

``make views`` built every view in 7 minutes and read each back (``build/views/read_views.txt``)::

    note: bpe_final.gds not read, 51722778 bytes that begin with a GDS header
    read: bpe_final.v: 40257 instances, each of a kit Liberty cell, 483 ports
    read: bpe.lef and bpe_slow.lib: block of 2091.84 x 1742.58 um, 483 signal pins alike
    read: bpe_func_slow.sdc with bpe_slow.spef: setup 1.124 ns, hold 0.236 ns, TNS 0.000 ns, check_setup clean
    read: bpe_shift_fast.sdc with bpe_fast.spef: setup 20.734 ns, hold 0.075 ns, TNS 0.000 ns, check_setup clean
    read: the LEF pins, the netlist ports and the DEF pins are the same 483 names

The GDS was not read back, since OpenROAD has no GDS reader; sign-off's DRC and LVS read it.
``bpe_virus.saif`` covers the window of 27,037 to 90,653 ns (``DURATION 63615716`` ps), the IR maps and ``bpe_taps.csv`` come from a sign-off run of the IR check alone on the same layout, and the scan, four-state and BIST logs of the final netlist passed as in the sign-off above.

Release
-------

``signoff run signoff/bpe.toml --release`` on the same build passed in 9 minutes::

    PASS  coverage     3 of 3 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 372 s
    PASS  drc          3 of 3 items passed, 546 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS bpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

At a release only the main testbench counts, and it is the only one.
The release leaves out the kit's extra DRC rules, which the whole run above passed with, and neither run checked metal density, since no fill is drawn.

Release 1.0 is commit cd5a1b6.
Later commits add only this record, the pictures and IR maps of this run, and documents.
