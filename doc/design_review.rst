Penang-BPE design review
========================

The plan was reviewed against the requirements by working concrete cases through it.
Each fault below was shown with a failing case, and the plan and the interface specification carry the fix.
R1 to R11 come from the first review, R12 to R17 from a second reading of the plan, R18 to R22 from a review of the routed design at RTL freeze, R23 from the testbench's SRAM models, R24 to R27 from a review of R23's fix, in which resets were simulated at every cycle of BIST, R28 to R32 from a review of the spare-cell plan of release 1.2, in which R23's patch in lane 7's region and a new state bit in the control unit were worked through it, R33 from the first testbench runs of the six-lane derivative, R34 to R39 from a review of the derivative's plan, in which its floorplan, grid, three-cycle pipeline and throughput were worked against its first routed trial, R40 to R44 from the preparation of release 1.3, a metal-only ECO through release 1.2's spare cells, R45 to R54 from a review of the fix of R42 for release 1.4, in which core and ring resets were worked through each phase of the ring handshake, and R55 from core reset pulses shorter than a clock period, with which every assertion of the block was then tried.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 32-hit tracks half the cycles are drains, which read no table word, so the power virus drew about 14 mW less SRAM power than the block can.
     - high
     - The workload offers 512-hit tracks (94% hypothesis cycles), distinct consecutive bins in each lane, ``pt_in_valid`` high every cycle; the throughput goal is 1,088 cycles per track.
     - bench ``test=workload``; sign-off power and ir
   * - R2
     - A drain that only read left track A's counts in the window, and the next track in the slot counted on top of them.
     - high
     - A drain operation reads and clears, and forwards zero to the three operations behind it.
     - bench ``test=slots``
   * - R3
     - A record for a just-closed slot rewrote the fields that the closing track's last hit and its result still used.
     - medium
     - Records wait in a one-entry register until the slot is free, and the result carries its own copy of the fields.
     - bench ``test=slots``
   * - R4
     - At 6 lanes 8 direction bins, 32 columns and 3 slots need 768 table words, not 512.
     - medium
     - ``LANES`` stays 8; below 8 the direction bins are cut to 4 and the throughput goal is derived again.
     - trial synthesis cell count in the run records
   * - R5
     - Holding ``pt_out_valid`` low through the 256-cycle sweep lost about 256 words of a bus that has no ready.
     - high
     - The pass-through follows the reset alone; the first word carried is the one sampled at E3.
     - bench ``test=core_reset``
   * - R6
     - After a reset a hit for a lost track waited for its tag forever and blocked the hit link.
     - high
     - A hit for a slot that is not open is accepted, discarded and counted.
     - bench ``test=core_reset``
   * - R7
     - Table-write frames arriving during the sweep or with ``res_ready`` low had nowhere to go.
     - high
     - A four-frame command FIFO with a sticky overflow flag; table writes ride in drain, clear and idle slots.
     - bench ``test=ring``
   * - R8
     - ``mbist_en`` held high through a reset either never started BIST or raised ``*_BIST_EN`` during sweep writes.
     - medium
     - BIST follows the level of ``mbist_en``; the sweep runs only after BIST; an assertion beside each macro checks the idle cycles.
     - bench ``test=mbist``
   * - R9
     - The power split put 85 of 100 mW in the SRAMs, against 54 mW from the Liberty.
     - medium
     - 110 mW, half in standard cells; strap widths and the multipliers' density cap come from the first IR map.
     - sign-off power and ir
   * - R10
     - Below about 533,000 um2 of standard cells the core at 52% and 1.2:1 is narrower than the macro columns and channels.
     - medium
     - The channels narrow down to about 450,000 um2, and below that the lane rows are drawn again.
     - trial synthesis area and the floorplan run record
   * - R11
     - A frame passes the chip in one ``ring_clk``, long before the core can answer a read.
     - high
     - A read latches its answer in a ring-side register, and a later frame carries it out.
     - bench ``test=ring``
   * - R12
     - The slot was freed only after the peak finder finished, so the first hits of the next track in the slot found no open tag and were discarded, and a short track's closing word with them; the slot then never closed and ``trk_ready`` stayed low.
     - high
     - The slot is freed when its drain starts, and no hit is accepted between a closing word and that point.
     - bench ``test=slots``, ``test=model``
   * - R13
     - A second drain starting before the first drain's last count reached the peak finder overwrote the tag, hit count and window of the result in progress.
     - high
     - The peak finder queues the fields of each drain in flight and moves them with the divider's operands at the last bin.
     - bench ``test=slots``
   * - R14
     - An asynchronous reset assertion near a clock edge changed table address and enable inside an access, so tables that should survive the reset could be damaged.
     - high
     - Registers that drive SRAM pins have no asynchronous reset and clear at the next edge; only port valid, ready and control state clear at once.
     - RTL structure; sign-off equivalence and crossings
   * - R15
     - A track without hits could never close, so its slot hung and blocked the track link.
     - medium
     - A close-only word (``last`` and ``empty``) closes a track without hypotheses or a hit count; the empty result is specified.
     - bench ``test=slots``
   * - R16
     - A reset of one side cleared held command or answer data that the other side was about to sample.
     - high
     - The held command and answer registers have no reset and change only while the handshake is idle.
     - bench ``test=ring_reset``, ``test=core_reset``
   * - R17
     - After a core reset, the remaining hits of a lost track were counted into the next track with the same tag, and its last word closed that track.
     - high
     - A generation bit in records and hits; a hit whose ``gen`` differs from the open track's is discarded and counted.
     - bench ``test=core_reset``, ``test=slots``
   * - R18
     - A new netlist (a resynthesis or an ECO) set the die again from its own area, so the outline that chip integration holds could move.
     - high
     - The die and core are fixed in the flow settings at run R004's (2091.84 x 1742.58 um), the derivation stays in the plan, and the floorplan script stops when the fixed core gives under 51% or over 53% routed utilization (estimate).
     - floorplan stage of every layout run; floorplan check on the placed and final DEF
   * - R19
     - The plan's mode table held ``mbist_en`` at 1 in mbist and ``scan_en`` at 1 in shift, but neither constraint file set them.
     - low
     - The plan now states the constraints as they are: ``mbist_en`` free in mbist, because a constant would hide only the paths from the port, and ``scan_en`` free in shift, so that shift and capture are both timed at the shift clock.
     - sign-off timing in every mode
   * - R20
     - From a random start the macro wrappers' assertions fired before reset had acted, since they had no reset condition.
     - low
     - The wrappers take the lane's reset, and the assertions are disabled while it is low. This RTL change under freeze has no effect on the netlist.
     - sign-off gatesim from random starts; equivalence of the placed netlist
   * - R21
     - The ``test_mode`` reset multiplexer was plain logic, and synthesis warned that it could glitch, so the root of each reset tree was whatever gates synthesis chose.
     - medium
     - The reset synchronizer instantiates a kit multiplexer, kept through synthesis as the clock gates are; synthesis stops unless it finds both.
     - equivalence, scan and four-state netlist simulations, whole sign-off
   * - R22
     - The make target for equivalence was named after the tool, outside the folder that holds tool names.
     - low
     - The target is ``make equiv``.
     - CI
   * - R23
     - A core reset during BIST clears ``*_BIST_EN`` and ``*_BIST_MEN`` at the same edge, so the SRAMs get no idle cycle around the switch that their datasheets ask for.
     - low
     - Fixed in release 1.1 as an ECO: in reset each BIST interface holds ``*_BIST_EN`` one edge longer while the March runs or an access is on its pins (``eco/rtl.patch``). Release 1.0 keeps the fault.
     - bench ``test=mbist_reset`` of release 1.1, which fails on release 1.0's RTL; sign-off fault ``r23_unfixed``; run R009
   * - R24
     - The first form of the R23 fix held ``*_BIST_EN`` only behind an access already on the pins. A reset that reaches ``pin_en`` at ``R1`` and ``pin_write`` one edge later lets the next access in while ``*_BIST_EN`` falls: 48 pin errors at five points of the March in a simulation with 0.5 ns of reset skew.
     - low
     - ``*_BIST_EN`` is also held while the sequencer's broadcast enable is high, so the fall waits for both registers.
     - review simulation of resets at every BIST cycle with skew in both directions; run R009
   * - R25
     - The first specification of R23's fix gave pins at edges at which the macros' gated clock does not run, and said that ``mbist_done`` and ``mbist_fail`` stay 0 until a new run ends, while ``mbist_fail`` rises at the new run's first miscompare.
     - low
     - The specification counts edges of the macro's clock, says that the lane clock may stop after ``E2``, and that both flags follow the new run.
     - bench ``test=mbist_reset``
   * - R26
     - With ``test_mode`` at 1 a pulse of ``rst_n`` that covers no edge of ``clk`` resets the sequencer's state but not its synchronously cleared outputs, whose clock gate then closes, so the tables are written on with ``*_BIST_EN`` high (also in release 1.0).
     - low
     - No fix: test mode takes the resets from the ports for scan, and functional use holds ``test_mode`` at 0. The specification states that a reset in test mode must cover a rising edge of ``clk``.
     - none; reasoned and simulated in the review only
   * - R27
     - The lane's assertion that every clear and drain writes nine edges after L0 fired after a core reset within those nine edges, because ``$past`` reached back across the reset (also in release 1.0).
     - low
     - The assertion in the patched RTL requires the reset high at each of the eight edges before. Assertions do not reach the netlist.
     - bench ``test=mbist_reset``; review simulation
   * - R28
     - The first spare plan took one reach of 230 um for every register, derived with ``sg13g2_nand2_1``, the fastest gate of the mix. With ``sg13g2_nor3_1``, which R23's patch used most, the same formula gives 94 um, and for 63 registers a two-level ``nor3`` fix at their nearest full mix cost more than their slack (``g_lane[2].u_lane.table_word[17]``: 1.31 ns against 1.163 ns).
     - high
     - Each register's reach now follows from its own slack with ``sg13g2_nor3_1`` for both gate levels and both legs, capped at 300 um where the model gate's transition passes 1.2 ns. Gates weaker than the model drive only nets inside their cluster.
     - ``scripts/spare_plan.py`` and the floorplan check's reach rule with each register's reach; run R012
   * - R29
     - The first plan counted R23's cells by type over all spares in reach of either of a lane's registers, so lane 7's histogram register took its third ``nor3`` from a cluster 355 um from the others, whose chain of legs missed the budget by 0.6 ns. R23's trunk buffers, on ``bist_en`` and two other nets that cross the die, were also counted as three buffers in each lane.
     - high
     - Every register that R23 changed must find one cluster within its reach with all of its patch cells, and the planner adds mixes until it does. The plan states that the trunk buffers are not covered by the lane rule and that no trial has routed a metal-only form of R23.
     - floorplan check, one-cluster rule (seen to fail on a case); the trunk part is open
   * - R30
     - A fix that uses a spare flip-flop for a new bit of the control unit (``spare_c08_000``) and leaves it off the chains passes both scan checks, which skip ``spare_*``, and with ``SCE`` tied low it captures in every shift cycle. Stitched into a chain, it fails both checks, which reject a spare on a chain.
     - medium
     - The metal-only stage renames every spare that it uses, so that the checks hold it to the chains, and stitches it into a chain.
     - plan only; the metal-only stage is not written
   * - R31
     - "The nearest leaf net" for a spare flip-flop's clock picks ``clknet_leaf_35_ring_clk`` for ``spare_c01_000``, a net of the wrong clock, and 608 of 978 leaf nets already have the eight sinks that the library allows.
     - low
     - The rule is a leaf net of the same clock and clock gate with fewer than eight sinks, and ``[frozen]`` keeps ``clock_tree`` with the new sink as its one exception.
     - plan only; the metal-only stage is not written
   * - R32
     - The reach came from sign-off's slack (1.129 ns) while the flow's timing of the same layout reads 1.124 ns, which derives 228.5 um against the 230 um used; the mix count and the median spread were also misstated.
     - low
     - The slacks now come from the flow's own extracted timing of release 1.1, read when the plan is made, and the figures are those of the plan's report.
     - run R012
   * - R33
     - At 6 lanes release 1.2's testbench loaded the tables at the 8-lane index, expected real words from lanes 6 and 7, held hits apart by two cycles, allowed a hit one cycle too early behind a drain, required a track period of 1,088 cycles and replayed the 8-lane reference cases, so 9 of its 12 runs failed with no fault of the RTL. Extra seeds also showed two races of the testbench at any lane count: a junk word could take the tag of the record that the track driver was about to offer, and the ring run's fixed overrun words could equal loaded words.
     - medium
     - The derivative's testbench patch makes the index, spacing, drain bound, workload period and ring reads follow ``LANES``, checks the 6-lane statements, fixes both races, and gives the ``model`` run cases that the reference model's generator writes for 6 lanes. The released RTL had no fault at 6 lanes, so the 8-lane releases are not affected.
     - all 12 bench runs of ``bpe6``, coverage and mutants at release 1.2's bars (``eco/bpe6/README.rst``)
   * - R34
     - The dispatch's two output copies feed lanes ``l / 4``, so at 6 lanes the first copy fed lanes 0 to 3 and the second lanes 4 and 5. Lane 3's macros stand in the south half, so its nets ran from the north copy across the spine, and the first routed trial placed 336 of lane 3's 797 registers in the spine, its multiplier about 760 um from its table's pins.
     - medium
     - The derivative's RTL patch feeds lanes below ``(LANES + 1) / 2`` from the first copy and the rest from the second, which is ``l / 4`` again at 8 lanes. Lane 3 then lies in band S with lanes 4 and 5.
     - ``bpe6`` bench and equivalence; the layout picture of run R015; the 8-lane RTL is unchanged
   * - R35
     - The plan put each lane's multipliers and read registers beside its macros' pin edges, but in the routed trial the lanes of the outer columns (0, 2, 3 and 5) sit 250 to 330 um toward the die's centre, in the band next to channel A or P, and only the middle lanes lie over their tables.
     - medium
     - The plan describes the layout as routed and why the outer lanes move. Holding each lane's named cells to its band and column was tried once: the gates that synthesis named freely stayed outside, the wirelength rose from 2.67 to 6.40 m and global routing overflowed, so that trial was dropped. The read paths meet with over 1 ns of slack.
     - run R015 (lane positions and slack); the region trial is recorded there
   * - R36
     - The derivative's locked limits carry no outline goal, and the floorplan check reads the same settings file that draws the die, so a changed outline would move the layout and its check together, as R18 found at 8 lanes.
     - medium
     - Closed. The derivative's locked limits hold a goal on ``die_area_um2`` of 2.82 to 2.86 mm2 around its die of 2,854,501 um2, and its configuration's own goal of 2.84 to 2.87 mm2, which stood in until then, is removed.
     - the locked goal of ``bpe6`` in the release run R017
   * - R37
     - The interface specification gave 8-lane values where 6 lanes differ: two dispatch slots at edges 3 and 4, 16 SRAMs in BIST, the last slot at ``a + 4`` and the BIST start held to ``a + 18``, against three slots at edges 3 to 5, 12 SRAMs, ``a + 5`` and ``a + 19`` at 6 lanes.
     - low
     - The specification gives both values.
     - bench ``test=mbist`` at 6 lanes, which checks the start to the cycle
   * - R38
     - The plan's power estimate took the standard cells as the 8-lane virus's total less the planned SRAM power, scaled them by cell count, and gave a mean activity of 16 in 18 lane slots, though lanes 0 to 3 are busy in every hit cycle and the clock tree and pass-through do not shrink with the lanes.
     - low
     - The estimate uses release 1.0's measured split (50.6 mW in the SRAMs, 42.5 mW in the cells), scales the clock and register part by the registers and the datapath part by the hypotheses a cycle, and names the lanes' activity. The figure of record is sign-off's power on the final netlist.
     - sign-off power and ir of run R015, and the drop at clock-tree cells
   * - R39
     - The plan cited run R015 before its record existed, and gave the synthesized standard-cell area as 477,888 um2 (the floorplan script's sum of LEF sizes) and 477,783 um2 (synthesis's own report) without saying which is which.
     - low
     - R015 has its record, and each area names its source.
     - runs R013 to R015
   * - R40
     - A ring reset released inside a frame left the chip forwarding the bytes that it ignored. ``ring_out_valid`` took ``ring_in_valid`` whether or not the chip framed the byte, and ``previous_valid`` has no reset, so the running frame and every frame behind it without a gap passed unframed and unchanged. With chip A feeding chip B, the frames ``04 10 01 23 00 1F FF 45`` and ``02 30 00 00 00 00 00 00`` entering A back to back, and A's release putting ``E3`` at byte 4 of the first, A drove ``00 1F FF 45 02 30 00 00 00 00 00 00`` valid and undecremented. B read ``00 1F FF 45 02 30 00 00`` as its own TABLE_WRITE of word 0x145 with mask FF and data 0x02300000 into all eight lanes, and both real frames were lost.
     - high
     - Release 1.3 forwards a byte only inside a frame that the chip reads from its first byte, so ``ring_out_valid`` stays low up to the next gap (``eco/metal/rtl.patch``), and the specification says so under Ring reset. The derivative's release 1.1 has the same RTL fix in a new layout. Releases 1.0 to 1.2 and the derivative's release 1.0 keep the fault, and the integration notes give it as an erratum with the rule for releasing a ring reset.
     - bench ``test=ring`` of release 1.3: ``ring_rst_n`` released inside a frame at every byte position from 1 to 7, with frames behind it with and without a gap, ``ring_out`` checked byte by byte, and a following chip that must execute nothing; the same at six lanes in the derivative's release 1.1
   * - R41
     - BIST entry drops a track that has closed but whose drain has not started, and no result comes back for it. The first flush cycle clears the pending drain (``drain_pending_next`` in the ingress), and the controller starts a drain only in normal mode. At eight lanes this happens when ``mbist_en`` is sampled high at any edge from ``a`` to ``a + 4`` after a closing word with a hit accepted at edge ``a`` (to ``a + 5`` at 6 and 7 lanes, where the word's last slot is at ``a + 5``), and at any time while the drain waits for a result FIFO entry with ``res_ready`` held low, such as with four results queued and a fifth track closed. After a close-only word the window ends sooner, at the edge before the drain's first operation. The specification named only open tracks and the waiting record.
     - medium
     - No change to the RTL of any release. The specification drops such a track as it drops an open one and gives the edges. Every result carries ``tag`` and ``gen``, so a receiver can tell which tracks came back, and a BIST entry that waited for the drain would wait on ``res_ready``. The integration notes say how a system keeps every result.
     - bench ``test=mbist`` of release 1.3: BIST requested at every edge from ``a`` to ``a + 5`` after a closing word, with and without back-pressure
   * - R42
     - A core reset in the acknowledge state, after the ring side's synchronizer has taken the acknowledge, lets the held request run again and rewrite ``rsp_data`` while the ring side may be latching it. The core leaves reset after ``E2``, sees the request at ``E4``, starts the command at ``E5`` and writes ``rsp_data`` at ``E7``, 6 to 7 ``clk`` periods (50 to 58 ns) after ``rst_n`` is asserted with the shortest pulse and later with longer ones. The ring side latches ``rsp_data`` into ``read_back`` one ring period after its synchronized acknowledge rises, which is up to 200 ns after the assertion, and drops the request only then. A STATUS_READ (whose answer gains the sweep bit and loses the discard count and open slots) or a read refused in BIST (answer 0) thus changes several bits at an edge that can fall in ``read_back``'s setup and hold window, so the read-back can be a mix of the two answers. A TABLE_READ reads the same word again and changes nothing. A simulation without delays shows only one of the two answers.
     - medium
     - Fixed in release 1.4, a metal-only change through three spare flip-flops and eight spare gates (R45 to R54 review the fix, and the plan gives it under Release 1.4). The derivative's release 1.1 has the same RTL fix in a new layout. Open in releases 1.0 to 1.3 and in the derivative's release 1.0, for which the integration notes give the erratum and the rule that avoids it. For release 1.3 the candidate fix below needs three new registers and a new enable for the 32 bits of ``rsp_data``. The spares hold one flip-flop a mix, but release 1.3's stage does not yet clock, reset and stitch a spare flip-flop (R30, R31), so the fix is left to a later release. The candidate fix keeps an ``answered`` flag without reset in the core end of the handshake, set when the command completes with its request high and cleared once the request is seen low after the reset, and writes ``rsp_data`` only while the flag is clear. A command run again after the reset then leaves the held answer alone, while a command cut before its answer still writes it. Blocking the rerun instead deadlocks when the ring side never saw the acknowledge, and a wait counter after the reset changes the refusal timing that ``mbist_reset`` checks. The integration notes give the erratum and the rule that avoids it.
     - ``make answer-capture``, which binds ``tests/rtl/answer_capture.sv`` into the ring end and reruns ``core_reset`` with 60 short core resets around a status read's acknowledge. It fails on release 1.3 with 21 of 64 latched answers changed inside the window, as close as 0.55 ns before the latching edge, and ``make answer-capture-candidate`` passes with the candidate fix. ``make answer-capture-1.4`` passes on release 1.4 (79 answers, none changed in the window). From release 1.4 the bench's ``core_reset`` predicts every answer exactly and fails on release 1.3, and at six lanes it fails on the derivative's release 1.0.
   * - R43
     - The specification said that a table command waits at most three cycles at the dispatch. Behind a full stream of hits at eight lanes, the hits accepted two edges before and at the edge at which the command becomes pending hold the next four dispatch edges, because the ingress learns of the command too late to hold back the second of them. The hit after them is held back, and the command takes the fifth edge, so it waits four cycles. At 6 and 7 lanes, where a hit takes three slots, the hits hold five edges and the command waits five cycles. A directed simulation of the RTL with 120 table writes behind a full stream gave waits of 3 and 4 cycles at eight lanes and of 3 to 5 at six.
     - low
     - The specification gives four cycles, and five at 6 and 7 lanes. The RTL is unchanged.
     - bench ``test=ring`` of release 1.3: ten table writes into a full stream of hits, each wait measured and held to four cycles (it came out as 3 or 4). The derivative's release 1.1 holds the same sequence to five cycles at six lanes, and it came out as at most 5.
   * - R44
     - The integration notes gave the chip its share of the static drop from the 2% rail limit alone. The 1.5% limit at clock-tree cells leaves it less. At 1.25 times the virus's power the derivative's pass-through clock gate drops 9.4 mV (7.51 mV in run R017) of the 16.2 mV allowed there, so the chip's own drop to the VSS taps must stay within 6.8 mV, not the 11.5 mV given. For release 1.2 the notes gave only the block's own share of 7.0 mV.
     - medium
     - The integration notes (Supply) give the chip's share on each rail as the lesser of the two limits for releases 1.0, 1.1 and 1.2 and the derivative, each with the run that its figures come from. Release 1.3's share is the same as release 1.2's (run R018).
     - sign-off ``ir`` and the drop at clock-tree cells of runs R007, R012, R017 and R018
   * - R45
     - The fix as first written raised ``cmd_ack`` at the edge ``W`` that writes the answer and set ``answered`` one edge later. A core reset between ``W`` and ``W + 1`` cut the acknowledge to a pulse shorter than one ``clk`` period and left the flag clear. Where a ring edge fell inside that pulse, the ring side latched one ring period later while the rerun rewrote ``rsp_data``, as in release 1.3. A status read or a refused read raises its acknowledge 33 to 50 ns after the ring edge of its request, so no ring edge falls in the pulse at the specified clocks. A TABLE_READ that waits at the dispatch can, and its rerun is refused and answers 0 when ``mbist_en`` is high after the reset. A directed simulation of both ends of the handshake with a stand-in for the controller caught 200 such pulses with resets of 100 to 260 ns, and 58 latched answers had ``rsp_data`` changed inside the window, the closest 0.99 ns before the latching edge.
     - low
     - Release 1.4 raises the acknowledge at ``W + 1``, the edge that sets ``answered``, so every acknowledge that the ring side can see comes with the flag set. The same simulation then shows no change inside the window. A reset close to ``W + 1`` can set the flag without an acknowledge, and the answer written whole at ``W`` is then returned.
     - review simulation only, because the bench's reads cannot put a ring edge inside the pulse; bench ``test=core_reset`` holds the outcome 1 ns either side of ``W + 1``
   * - R46
     - With ``clk`` stopped during a core reset, ``answered`` cannot see the request fall. If the ring side latches the answer, drops the request and raises its next read before ``clk`` runs again, the flag is still set when that read completes, its answer is never written, and the ring side latches the previous read's answer. In a directed simulation with ``clk`` stopped for 2 us from a reset after the ring side had seen the acknowledge of a read of address 0x011, the next read, of address 0x022, returned the answer of the first. Both resets together with ``clk`` stopped give the same result for the first read after them. A TABLE_WRITE whose acknowledge the reset meets leaves the flag set in the same way, and the read behind it returns the write's held answer, so a rule that keeps resets away from reads alone does not avoid it. Release 1.3 answers correctly here, because it always writes the answer.
     - medium
     - Open. Without a clock nothing in the core domain sees the request, and telling a rerun from a new command without one would need a sequence bit carried with the command from the ring side, which the spares do not allow. The specification requires ``clk`` to run during a core reset from release 1.4 on, and so from the derivative's release 1.1 on.
     - review simulation only; the bench never stops ``clk``
   * - R47
     - ``answered`` and ``u_req_free_sync`` have no reset, so they start unknown at power-up and hold whatever scan shifted into them. They clear at the third rising edge of ``clk`` with the request low. If ``clk`` starts only after the ring side has raised its first request, the flag can start set and stay set through that command, and the first read returns the power-up content of ``rsp_data``. A four-state directed simulation with ``clk`` started after the first request latched an unknown answer, where release 1.3 latches the right one.
     - low
     - Open. The specification asks for at least three ``clk`` cycles before the first ring command reaches the core at power-up and after scan, which holds whenever ``clk`` runs during the ring reset.
     - review simulation; bench ``test=core_reset`` covers power-up with ``clk`` running
   * - R48
     - A core reset 130 ns after ``W`` of a status read, held for 2 us, with a table read queued behind it. The ring side latches the status answer and drops the request during the reset, then raises the table read's request before the core leaves reset. A flag cleared only through a synchronizer that the core reset holds, as in the rejected candidate, stays set, so the table read's answer is never written and the ring side latches the status answer again.
     - medium
     - The release 1.4 fix. ``u_req_free_sync`` is not cleared by the core reset, so ``answered`` clears three ``clk`` edges after the request falls, in reset too, and the table read writes its own answer.
     - bench ``test=core_reset`` (long reset behind a read answer), which fails on the candidate
   * - R49
     - At power-up the ring side leaves reset first and a status read raises its request while the core is still in its first reset, with ``answered`` and the free synchronizer unknown. The candidate left the answer unknown.
     - medium
     - The release 1.4 fix. The request is low while ``ring_rst_n`` is asserted, so with ``clk`` running the flag is clear before the request rises, and the read returns the status of the sweep.
     - bench ``test=core_reset`` (read at power-up), which compares every read-back bit with ``!==``
   * - R50
     - Both resets asserted 20 ns after ``W`` of a status read, ``ring_rst_n`` released first, and a new status read raised before ``rst_n`` is released. The ring reset drops the request and clears the read-back, and the new read must not find the flag set.
     - medium
     - The release 1.4 fix. The dropped request clears the flag during the core reset, and the new read returns the status of the sweep.
     - bench ``test=core_reset`` (both resets behind a read answer)
   * - R51
     - A short core reset 1 ns before and after each edge from ``W - 2`` to ``W + 2`` of a status read, and 60 more from 0 to 295 ns after its request. In release 1.3 the rerun rewrites the held answer at ``E7`` whenever the reset comes after ``W``, and the probe sees 21 of 64 latched answers change inside the window.
     - medium
     - The release 1.4 fix. A reset before ``W + 1`` gives the rerun's answer, the status of the sweep, and a reset from ``W + 1`` on gives the answer written at ``W``, whether the ring side latches it from the first acknowledge or from the rerun's. A core reset while the command is executing is therefore unchanged from release 1.3.
     - bench ``test=core_reset``, which predicts every answer from ``W + 1``; probe ``answer-capture`` on release 1.4, which must see no change inside the window
   * - R52
     - R42 and the erratum in the integration notes say that a TABLE_READ reads the same word again and is not affected. With ``mbist_en`` high after the reset, the rerun reaches the core after BIST has started, is refused and writes 0, so in releases 1.0 to 1.3 and the derivative's release 1.0 a TABLE_READ can also return a mix of its word and 0.
     - low
     - The release 1.4 fix keeps the word written at ``W``. The specification and the integration notes name the case among the erratum's reads for the earlier releases.
     - review simulation (R45's, with the reset after ``W + 1``); the bench's refused reads are status reads only
   * - R53
     - ``cmd_req`` now feeds two synchronizers, and their outputs meet again at ``answered`` and the enable of ``rsp_data``, so a request edge can be resolved one cycle apart by the two copies. Where the free copy falls first, the flag clears while the state is still ``ACKNOWLEDGE``, and where it falls last, the flag is set once more for one edge after the state has left. A rising edge cannot matter, because the flag waits for ``ACKNOWLEDGE``.
     - low
     - No change. The request stays low for at least two ring periods between commands, far longer than the one cycle of difference, so either order leaves the flag clear before the next request.
     - review simulation with the free copy one cycle behind at every edge: ``core_reset`` and ``ring`` pass and no answer changes inside the window. With the other copy one cycle behind, only the bench's cycle counts move.
   * - R54
     - A ring reset while a table read executes, then a new read. The abandoned command still writes ``rsp_data``, since the enable does not look at ``abandoned``, but raises no acknowledge, and ``answered`` is clear because the request fell.
     - low
     - The release 1.4 fix, unchanged from release 1.3. The new read writes its own answer, and the ring side has cleared the read-back anyway.
     - review simulation; bench ``test=ring`` cuts a write, not a read, in its ring reset
   * - R55
     - The lane assertion ``collision_forwarded`` fired on legal input. A ``rst_n`` pulse between two ``clk`` edges, 20 to 80 cycles into a stream of hits that every lane counts in one bin through the forwarding path, let the read and write of one bin issued at ``R0`` reach the histogram at ``R1``, because the registers at the SRAM pins clear at an edge, while the write flags that feed the forwarding select cleared at the assertion. The count was dropped with the pipeline and the sweep cleared every histogram, so no result was wrong, but every lane stopped the simulation at the first edge after ``E2``. A pulse over one edge fired it at ``E2`` in one of the two simulators, whose ``disable iff`` sees the reset released there. Every other assertion of the block was tried with 170 short pulses into hits, drains, the clear sweep, table commands and BIST at both lane counts, and none fired.
     - low
     - The locked RTL guards the assertion with the reset sampled high at both edges before it, as ``write_nine_edges_after_l0`` has been guarded since release 1.1. No netlist changes. Release 1.0 keeps ``write_nine_edges_after_l0`` without the guard that release 1.1's patch gives it, and the short pulses were not tried on release 1.0's RTL.
     - bench ``short_reset``, run as part of ``core_reset`` in the derivative's release 1.1 and alone by ``make short-reset`` on release 1.4's sources; both fail with the unguarded assertion (planted fault ``collision_unguarded``)
