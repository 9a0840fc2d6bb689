# Penang-BPE

Penang-BPE is the time-of-flight backprojection engine of a quartz-plate Cherenkov detector's plate processor, in IHP SG13G2.
Hits and track records enter on the west edge, every hit is expanded into 16 edge-reflection hypotheses, eight lanes turn them into candidate track times and count them in histograms, and a peak finder returns one track time per track on the east edge.
The readout block's 128-bit bus crosses from north to south through two register stages.
The block is one flat level with 16 SRAMs (a 512x32 table and a 256x16 histogram for each lane) and about 31,000 logic cells, clocked at 120.24 MHz, with a 10 MHz register ring for loading the tables.

![Routed layout by unit](doc/layout.png)

The picture shows the routed block by unit, with the macros labelled by lane; `doc/layout_grid.png` shows the supply grid over it.
Both come from run R007 (release 1.0).
Release 1.1 adds 71 cells to that layout and moves none, so it looks the same at this scale; `doc/eco_region.png` (run R009) shows the patched cells beside lane 5's BIST pin registers.
Release 1.2 adds spare cells in free sites of 1.1's layout, and `doc/spare_clusters.png` (run R012) shows their clusters over it.
Release 1.3 rewires three of those spares and changes no cell, and `doc/metal_fix.png` (run R018) shows its rerouted nets.
Release 1.4 rewires 11 more, three flip-flops among them, and `doc/readback_fix.png` (run R019) shows its rerouted nets.

## Six-lane derivative bpe6, release 1.1

The derivative's release 1.1 is commit 9645a33, signed off by run R022 from a clean checkout (`runs/r022_bpe6_release_1_1_signoff.rst`). Its build reads what commit 3e2d2b0 holds, with its recorded figures added.
It fixes R40 and R42 in the derivative with the RTL of releases 1.3 and 1.4: a ring reset released inside a frame no longer forwards the bytes that the chip ignores, and a ring read that a core reset meets returns one whole answer (`eco/metal/rtl.patch` and `eco/readback/rtl.patch`, which apply to the derivative's RTL unchanged).
It is a new layout, made by the derivative's flow, settings and spare stage, so every base layer changes (`doc/plan.rst`, Derivative release 1.1).
Its ports, pins, their order and its outline are those of the derivative's release 1.0, which sign-off's `[frozen]` table in `signoff/bpe6_ring.toml` holds, so it takes release 1.0's place in the chip's floorplan. Its timing views and drop are its own, and the chip's share of the drop on VDD falls from 11.5 to 8.0 mV (`doc/integration.rst`, Supply).
Like release 1.4 it needs `clk` to run while `rst_n` is asserted, and for three cycles before the first ring command (R46, R47).
The derivative's release 1.0 and its configuration stay as released, and `make signoff` rebuilds both and runs the sign-off of each.

- `make bpe6-ring-src` builds its copies in `build/bpe6_ring/src`: the derivative's RTL with the two fixes, and its testbench with `eco/bpe6_ring/tb.patch`, which merges the sequences of releases 1.3 and 1.4 for six lanes (`eco/bpe6_ring/README.rst`), and the run of short core resets.
- On the derivative's release 1.0 RTL the merged `ring` fails on the forwarded bytes and `core_reset` on the mixed answers (run R020), and sign-off plants both fixes' removal as faults.
- The layout took about six minutes to GDS with its spares, and timing met without a change to the flow's settings.

![Routed layout of the derivative's release 1.1 by unit](doc/bpe6_ring_layout.png)

The picture comes from run R021, whose layout R022 rebuilt the same byte for byte (netlist and final DEF).

In R022 the whole sign-off run and the run at the release bars both passed, with `record` holding every figure to those that R021 wrote, and every planted fault caught:

    make signoff-bpe6-ring:
    SIGNOFF PASS bpe6_ring: 32 passed; not applicable: rebuilt, levels
    signoff run signoff/bpe6_ring.toml --release:
    SIGNOFF PASS bpe6_ring: 32 passed; not applicable: rebuilt, levels

Our own scripts passed on it: scan chains, scan shift, four-state and BIST netlist simulations with a stuck cell in each of its 12 SRAMs, the floorplan check, the drop at clock-tree cells, skew, and its bench with the kit's SRAM models.
`make views-bpe6-ring` built its hand-off in `build/views/bpe6_ring` and read it back against its final database, and the integration notes give its clock arrivals at the reference registers (Hand-off constraints at six lanes).

The figures of the derivative's release 1.1 against its release 1.0 (sign-off figures from R017 and R021, to which R022's `record` held it, our own scripts' from R017 and R021):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| setup, func and mbist, slow / fast | +1.127 / +3.350 ns | +1.124 / +3.338 ns |
| setup, shift, slow / fast | +16.92 / +21.15 ns | +17.07 / +21.06 ns |
| hold, every mode, slow / fast | +0.218 / +0.042 ns | +0.178 / +0.047 ns |
| static IR drop, worst rail, at the virus's power | 0.75% (8.08 mV, 65.1 mW) | 0.75% (8.08 mV, 65.4 mW) |
| IR drop at clock-tree cells, VDD / VSS, own script | 2.82 / 7.51 mV | 6.54 / 5.82 mV |
| chip's share of the drop at 1.25 x, VDD / VSS | 11.5 / 6.8 mV | 8.0 / 8.9 mV |
| clock skew, clk, slow / typical / fast, own script | 0.288 / 0.186 / 0.121 ns | 0.293 / 0.187 / 0.125 ns |
| synthesized cells, logic cells, registers | 26,754, 25,528, 5,752 | 26,717, 25,564, 5,757 |
| placed cells with spares, standard-cell area, utilization | 34,984, 640,396 um2, 52.6% | 35,082, 641,283 um2, 52.7% |
| spares | 55 mixes in 46 clusters | 55 mixes in 47 clusters |
| ports, pins, pin order, outline against release 1.0 | | unchanged (`frozen`, 4 of 4) |
| DRC and LVS | clean | clean |
| testbench mutants, all / control | 29 of 30 / 18 of 20 | 29 of 30 / 18 of 20 |
| testbench coverage, lines / branches | 98.5% / 97.5% | 98.9% / 98.0% |
| scan chains, own script | 5,752 flip-flops on 8 chains | 5,757 flip-flops on 8 chains |


Closed by the derivative's release 1.1: R40 and R42 in the derivative, the table command's bound of five cycles at six lanes (R43) in the derivative's bench, and the errata and rules of the derivative.
Open at the derivative's release 1.1:

- R46 and R47 hold for it as for release 1.4, and the bench never stops `clk`.
- A new layout changes every base layer. A chip that already has the derivative's base masks needs a metal-only release instead, which no stage makes yet for the derivative.
- The `mbist` sequence of BIST behind a closing word with four results waiting draws the pop's delay from `SLOTS` on in the derivative's bench. Releases 1.3 and 1.4 keep the released draw from 1, which at eight lanes would fail the check on a draw of 1 (`eco/bpe6_ring/README.rst`).
- Its views' read-back compares no GDS, Liberty delay or SPEF value with the database, as for every release, and no `[[rebuilt]]` entry holds committed views.

## Core reset pulses shorter than a clock period

The lane assertion `collision_forwarded` fired on legal input after a `rst_n` pulse between two `clk` edges (R55 in `doc/design_review.rst`), and the locked RTL now guards it with the reset.
The change is in `rtl/bpe_lane.sv`, which every release builds from, and no netlist changes: the synthesis of releases 1.0, 1.1 (and so 1.2), 1.3 and 1.4 with the old and the new file gave the same netlists byte for byte in run R021.
`tests/rtl/short_reset.patch` adds the run `short_reset` to the testbench: 12 pulses between two edges and five over one to five edges, in a stream of hits that every lane counts through the forwarding path, each followed by the same stream to its result.
The derivative's release 1.1 runs it as the last part of `core_reset`, since sign-off takes at most twelve runs, and sign-off plants the unguarded assertion as a fault there.
`make short-reset` runs it on a copy of release 1.4's sources in the simulator, since release 1.4's bench stays as released. It passes, and with the old assertion it fails with 104 assertion errors (8 lanes, 13 pulses).
Every other assertion of the block was tried with short pulses and none fired. Release 1.0 keeps its unguarded `write_nine_edges_after_l0`, which release 1.1's patch guards.
With the new file, run R021 signed off releases 1.0, 1.1 and 1.4 and the derivative's release 1.0 again, and run R022 releases 1.2 and 1.3 and the derivative's release 1.1, each held to its recorded figures.

## Release 1.4

Release 1.4 is commit ce8e910, judged by run R019 from a clean checkout (`runs/r019_release_1_4.rst`).
It fixes review finding R42 as a metal-only change of release 1.3: a core reset that met a ring read's acknowledge let the command run again and rewrite the held answer while the ring side could be latching it, so a read could return a mix of two answers.
The core end of the handshake now keeps an `answered` flag without reset, fed by a second synchronizer of the request that the core reset does not clear, writes the held answer only while the flag is clear, and raises the acknowledge together with the flag, one edge after the write (`eco/readback/rtl.patch`).
The specification gives the answer of a read that a core reset meets at each phase of the handshake (`doc/interface.rst`, Ring reads across a core reset).
Release 1.3's RTL, constraints, scripts and sign-off configuration are unchanged, and `make signoff` rebuilds and signs off every release.

- The patched RTL is synthesized, and `scripts/eco_patch.py` finds 33 changed registers (`cmd_ack` and the 32 bits of `rsp_data`) and three new ones. Rather than a cone for each bit of `rsp_data`, it replaces the write enable's net at the two loads that lead only to `rsp_data`, and copies the cones of `cmd_ack` and the new registers with gates outside the spare mix rewritten into it (`doc/plan.rst`, Release 1.4).
- `scripts/metal_plan.py` maps the patch onto 11 spares near the ring core: three flip-flops (`spare_c00_001` for `answered`, `spare_c00_000` and `spare_c15_000` for the synchronizer), seven gates of cluster `c00` and one inverter whose input stays on its tie net to hold the flip-flops' `RESET_B` high. Every leg is under 300 um, so no repeater is needed.
- Each used flip-flop is clocked from the nearest leaf net of `clk`'s ungated tree that has fewer than eight sinks with it (`clknet_leaf_116_clk`, `107`, `147`), and the three are stitched into the chain of `clk` ahead of `u_control.mbist_fail` (R30, R31). The spares keep their names, and the scan and floorplan checks take the list of used spares.
- No cell is added, removed, moved or resized, and fill stays. The fix touches 33 nets. `signoff/bpe_readback.toml` lists under `[frozen]` `except` the 19 nets whose Via1 cuts on Metal1 change and the three flip-flops as new clock sinks.
- The testbench of 1.4 (`eco/readback/tb.patch`) predicts every answer of `core_reset` exactly, from the edge that raises the acknowledge, and adds a read at power-up, a long core reset behind a read, both resets together and short resets around the write edge. On release 1.3's RTL the run `core_reset` fails and the other eleven pass. `make answer-capture-1.4` passes (79 answers latched, none changed inside the window), and `make answer-capture` still fails on release 1.3.

![Release 1.4's rewired nets and spares](doc/readback_fix.png)

The picture (run R019) shows the rerouted nets by layer over the cells, with the 11 used spares and release 1.3's rewired cells.

`make -j3 -k signoff` gave, with every layout step on 5 threads,

    SIGNOFF PASS bpe6: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_metal: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL bpe_readback (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

with releases 1.0 to 1.3 and the derivative held to their recorded figures.
Release 1.4 failed only because its planted fault patched release 1.0's RTL and did not apply. With the fault rewritten to patch release 1.4's RTL patch (commit e7eac51), its sign-off ran again on the same layout and gave `SIGNOFF PASS bpe_readback: 31 passed; not applicable: rebuilt, levels, record`, and its 16 figures went into `runs/signoff.csv`.
`signoff run signoff/bpe_readback.toml --release` had not ended when R019's record was written. Run R022 ran it from a clean checkout of commit 9645a33 and gave `SIGNOFF PASS bpe_readback: 32 passed; not applicable: rebuilt, levels`, with `record` holding it to R019's figures.
Our own scripts passed on all six: scan chains (release 1.4 with its three used spare flip-flops on a chain and the other 67 off), scan shift, four-state and BIST netlist simulations, the floorplan check with the used spares counted apart, drop at clock-tree cells, skew, and on release 1.4 the probe of R42.
`make views-1.4` built release 1.4's hand-off and read it back against its final database, after a fix of the trace of unloaded pins (commit ce8e910, which is release 1.4).
The figures of release 1.4 against release 1.3 (both from R019):

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| setup, func and mbist, slow / fast | +1.129 / +3.291 ns | +1.129 / +3.290 ns |
| setup, shift, slow / fast | +15.72 / +20.70 ns | +15.72 / +20.70 ns |
| hold, every mode, slow / fast | +0.231 / +0.078 ns | +0.231 / +0.078 ns |
| static IR drop, worst rail, at the virus's power | 0.52% (93.12 mW) | 0.52% (93.14 mW) |
| IR drop at clock-tree cells, VDD / VSS, own script | 5.31 / 5.61 mV | 5.31 / 5.61 mV |
| clock skew, clk, slow / typical / fast, own script | 0.281 / 0.182 / 0.129 ns | 0.305 / 0.187 / 0.129 ns |
| placed cells, standard-cell area | 42,544, 777,155 um2 | 42,544, 777,155 um2 |
| fix: cells added, removed, moved, resized (goals exactly 0) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| fix: nets rerouted | 8 (goal at most 8) | 33 (goal at most 33) |
| fix: spares used | 3 buffers | 3 flip-flops, 7 gates and an inverter as a 1 |
| touched paths, worst setup slow / hold fast | +56.98 / +0.614 ns | +4.478 / +0.154 ns (write enable; second synchronizer stage's scan input) |
| DRC and LVS | clean | clean |
| testbench mutants, all / control | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 |
| testbench coverage, lines / branches | 98.9% / 98.0% | 98.9% / 98.0% |

The skew of `clk` at the slow corner rose by 24 ps to 0.305 ns, within the specification's 0.6 ns: the latest sink is now `spare_c15_000`, the synchronizer's second stage, 147 um of wire from its leaf buffer.

Closed by release 1.4: R42 at eight lanes, R30 and R31 (a spare flip-flop clocked, reset and on a chain in metal), the specification of a read across a core reset, and the heading of `signoff/bpe_metal.toml`'s `[frozen]` table.
Open at release 1.4:

- R46: release 1.4 needs `clk` to run while `rst_n` is asserted. With `clk` stopped during a core reset, the next read can return the answer of the command before it, a TABLE_WRITE's included, where release 1.3 answers it correctly, so a rule that keeps resets away from reads alone is not enough. R47: the new flags start unknown at power-up and after scan, and need three `clk` cycles before the first ring command. Both are in the specification and the integration notes, and neither is checked by the bench, which never stops `clk`.
- Releases 1.0 to 1.3 keep R42, and releases 1.0 to 1.2 keep R40. The integration notes give both errata and their rules. The derivative's release 1.0 keeps both, and its release 1.1 fixes them.
- The fix empties cluster `c00` of its spare flip-flops and takes one of `c15`, so 337 registers now have their nearest full mix beyond their reach. A later fix near the ring core will have to reach further or split its cones.
- A spare tie-high cell has no connected pin in the start netlist, and the frozen check counted one that gained a pin as an added cell, so the fix takes its 1 from a spare inverter instead. A rename of the used spares, which the plan's rule asks for, was not tried against the frozen check.
- Its `--release` run (R022) skips the kit's extra DRC rules, which `make signoff` ran, and no run checked density. There are still no `[[rebuilt]]` entries, and the read-back compares no GDS, Liberty delay or SPEF value.

## Release 1.3

Release 1.3 is commit b21eb9f, judged by run R018 from a clean checkout (`runs/r018_release_1_3.rst`).
It fixes review finding R40 as a metal-only change of release 1.2: a ring reset released inside a frame left the chip forwarding the bytes that it ignored, so the next chip on the ring could execute them as a command of its own.
The chip now forwards a byte only inside a frame that it reads from its first byte, and `ring_out_valid` stays low up to the next gap (`eco/metal/rtl.patch`, specified in `doc/interface.rst` under Ring reset).
Release 1.2's RTL, constraints, scripts and sign-off configuration are unchanged, and `make signoff` rebuilds and signs off every release.

- The patched RTL is synthesized, and `scripts/eco_patch.py` finds one changed register, `u_ring.ring_out_valid`. Its new next state is the one that `framing` already has, so the fix needs no new gate: the register's D pin moves to the net at `framing`'s D pin (`doc/plan.rst`, Release 1.3).
- That net lies 912 um from the register, beyond the plan's reach cap of 300 um, so `scripts/metal_plan.py` carries it through three spare buffers (`spare_c05_049`, `spare_c09_006`, `spare_c38_016`) in legs of 295, 235, 198 and 222 um. `flow/metal_eco.tcl` rewires a copy of release 1.2's final database, reroutes the eight touched nets and checks every cell, fill included.
- No cell is added, removed, moved or resized, fill stays, and Metal1 keeps every wire. The new Via1 cuts on the three spare outputs and on one rerouted net are the only Metal1 shapes that changed, and `signoff/bpe_metal.toml` lists those four nets under `[frozen]` `except`.
- The testbench of 1.3 (`eco/metal/tb.patch`) releases the ring reset inside a frame at every byte from 1 to 7, with frames behind it, and reads `ring_out` as the next chip would. It fails on release 1.2's RTL. It also checks R41 (BIST requested behind a closing word) and R43 (the wait of a table command behind a full stream of hits).

![Release 1.3's rewired nets and spares](doc/metal_fix.png)

The picture (run R018) shows the rerouted nets by layer over the cells, with the three used spares and the rewired register.

`make -j3 -k signoff` gave

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_metal: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS bpe6: 30 passed; not applicable: frozen, rebuilt, levels, faults

with releases 1.0 to 1.2 and the derivative held to their recorded figures, and `signoff run signoff/bpe_metal.toml --release` then gave `SIGNOFF PASS bpe_metal: 32 passed; not applicable: rebuilt, levels`, with `record` holding every figure to the one that the run wrote.
Our own scripts passed on all five: scan chains (with the 70 spare flip-flops reported by prefix and not stitched), four-state and BIST netlist simulations (on release 1.3 with a stuck cell in each of the 16 SRAMs), floorplan check with the used spares counted apart, drop at clock-tree cells and skew.
`make views-1.3` built release 1.3's hand-off and read it back against its final database.
Release 1.3 is therefore signed off at every target of release 1.0.
The figures of release 1.3 against release 1.2 (both from R018):

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| setup, func and mbist, slow / fast | +1.129 / +3.291 ns | +1.129 / +3.291 ns |
| setup, shift, slow / fast | +15.75 / +20.71 ns | +15.72 / +20.70 ns |
| hold, every mode, slow / fast | +0.231 / +0.078 ns | +0.231 / +0.078 ns |
| static IR drop, worst rail, at the virus's power | 0.52% (93.1 mW) | 0.52% (93.1 mW) |
| IR drop at clock-tree cells, own script | 0.52% | 0.52% |
| clock skew, clk, slow / typical / fast, own script | 0.281 / 0.182 / 0.129 ns | 0.281 / 0.182 / 0.129 ns |
| cells in the final DEF without fill, standard-cell area | 42,560, 777,155 um2 | 42,560, 777,155 um2 |
| fix: cells added, removed, moved, resized (goals exactly 0) | | 0, 0, 0, 0 |
| fix: nets rerouted (goal at most 8) | | 8: 3 new, 3 tie nets, and the old and new D nets of `ring_out_valid` |
| fix: spares used | | 3 buffers, no gate, no flip-flop |
| touched paths, `ring_clk` (100 ns), setup slow / hold fast | | +56.98 / +0.614 ns at `ring_out_valid` |
| DRC and LVS | clean | clean |
| testbench mutants, all / control | 28 of 30 / 17 of 20 | 28 of 30 / 17 of 20 |
| testbench coverage, lines / branches | 98.5% / 97.4% | 98.9% / 98.0% |

Shift setup lost 29 ps on a path that the fix does not touch, through the coupling of the new wires in extraction.

Closed by release 1.3: R40 at eight lanes, the metal-only ECO stage that release 1.2 planned, R41 and R43 in the specification and the testbench, R44 in the integration notes, and the summary headers of five scripts.
Open at release 1.3:

- R42: a core reset that meets a ring read's acknowledge can corrupt the read's answer in every release, release 1.3 included. `make answer-capture` shows it on release 1.3 and fails, and `make answer-capture-candidate` passes with a candidate fix that needs three flip-flops. The integration notes give the erratum and a rule for the chip.
- Releases 1.0 to 1.2 keep R40: a chip's ring reset must be released only while no frame passes it (`doc/integration.rst`, Errata). The derivative's release 1.0 keeps it too, and its release 1.1 fixes it.
- The fix used three spare buffers and no spare gate or flip-flop, so the stage's mapping of a cone onto spare gates and the rules for a spare flip-flop (R30, R31) were tested only on the planner's small cases. R23's trunk buffers (R29) remain untried in metal.
- The used buffers leave cluster `c38` without a full mix, and one register (`g_lane[0].u_lane.u_multiply.scaled[23]`) now has its nearest full mix 242 um away, beyond its reach of 226 um.
- The table command's bound of five cycles at six lanes (R43) rests on analysis and a directed simulation, and the derivative's bench does not check it.
- As before, no `[[rebuilt]]` entry compares the hand-off views with committed copies, and the read-back compares no GDS, Liberty delay or SPEF value.

## Six-lane derivative bpe6, release 1.0

The derivative `bpe6` is the same block at 6 lanes, which the specification accepts: release 1.2's function built with `LANES = 6`, with 12 SRAMs, four direction bins and a hit every third cycle, so a 512-hit track takes 1,600 cycles.
Its RTL and testbench are release 1.2's with the patches of `eco/bpe6/` (`make bpe6-src`), and its layout is made by release 1.0's flow scripts with its own settings, `flow/bpe6.mk`, followed by release 1.2's spare-cell stage.
The plan (`doc/plan.rst`, Six-lane derivative) derives its size, outline, floorplan, grid, clocks and spares, `doc/design_review.rst` holds its findings R33 to R39, and `doc/integration.rst` (Six-lane derivative) lists what differs from release 1.2 at the chip's boundary.

![Routed layout of the derivative by unit](doc/bpe6_layout.png)

The picture and `doc/bpe6_grid.png` come from run R016 at commit a8ceb5f, whose layout R017 rebuilt byte for byte.

The derivative's release 1.0 is commit 81b2c99, judged by run R017 from a clean checkout (`runs/r017_bpe6_release.rst`).
`make signoff` gave

    SIGNOFF PASS bpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bpe6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with releases 1.0 to 1.2 held to their recorded figures, and `signoff run signoff/bpe6.toml --release` then gave `SIGNOFF PASS bpe6: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Our own scripts passed on all four, and `make views-bpe6` built the derivative's hand-off and read it back against its final database.
Slow corner is 1.08 V and 125 C, fast is 1.32 V and -40 C, with 5% OCV and extracted parasitics, and every figure below comes from R017.

| Target | Specification | Result |
|---|---|---|
| core clock, func and mbist | 120.24 MHz (8.316 ns) | setup slack +1.127 ns slow, +3.350 ns fast |
| scan shift clock | 25 MHz (40 ns) | setup slack +16.92 ns slow, +21.15 ns fast |
| hold, func, mbist and shift | slow and fast | +0.218 ns slow, +0.042 ns fast |
| hit and track inputs, west | 3.3 ns | met, port skew 0.067 ns (clk, slow) |
| results, east | 3.0 ns | met |
| pass-through, north in and south out | 4.2 ns each, two cycles exactly | met; two cycles in every testbench run |
| ring pins, west | 40% of the ring period | met, port skew 0.017 ns |
| static IR drop per rail | 2% at 1.25 x virus power | 0.74% VDD and 0.75% VSS at the virus's 65.1 mW (0.93% and 0.94% at 1.25 x) |
| IR drop at clock-tree cells | 1.5% at 1.25 x virus power | 0.70% worst, VSS (0.87% at 1.25 x), own script |
| clock skew, clk | 0.6 ns | 0.288 ns slow, 0.186 ns typical, 0.121 ns fast, own script |
| outline | 1.2:1 at 52%; die area 2.82 to 2.86 mm2 (locked limits) | 1850.88 x 1542.24 um (1.2001:1, 2.854 mm2), 51.9% routed before the spares, 52.6% with them |
| size | plan: 26,806 standard cells from the first synthesis; ceiling 50,000 | 26,754 standard cells (25,528 logic cells), 34,984 placed with spares and ties |
| throughput | 3 x 512 + 64 = 1,600 cycles per track | 1,600 cycles |
| DRC and LVS | clean | clean (kit deck with its extra rules in `make signoff`) |
| scan, BIST and reset on the final netlist | flush every chain, BIST pass, a stuck cell found in each SRAM, no unknown control output | pass: 5,752 flip-flops on 8 chains, all 12 stuck cells found, own scripts |
| testbench mutants and coverage | 85% and 70%; 90% lines and branches | 29 of 30 and 19 of 20; 98.5% lines, 97.5% branches |

Closed by the derivative's release: its outline in the locked limits (R36), every bench run tried with the kit's SRAM models (`make function-bpe6-kit`, all twelve pass, and CI runs it), its hand-off views with a read-back held to the final database and a trace of every unloaded pin, its integration notes, and the crash of `make netsim-faults` on final netlists with escaped names (fixed after the release commit, in a script that sign-off does not use).
Open at the derivative's release:

- The outer lanes (0, 2, 3 and 5) sit 250 to 330 um toward the die's centre from their tables (R35). Timing has 1.1 ns to spare.
- The static drop (0.75%) is higher than at 8 lanes, at the pass-through stages between the north taps. At 1.25 times the power the chip's own drop to the taps must stay within 11.5 mV (1.06%) on VDD and 6.8 mV (0.63%) on VSS, where the pass-through's clock gate and the 1.5% limit at clock-tree cells set it (R44, `doc/integration.rst`, Supply).
- The derivative forwards the bytes that it ignores after a ring reset released inside a frame, so the next chip can execute them (R40). This is an erratum of the derivative, with a rule for releasing the ring reset (`doc/integration.rst`, Errata). Release 1.3 fixes it at eight lanes, and the derivative's release 1.1 at six.
- A core reset that meets a ring read's acknowledge can corrupt the read's answer (R42), as in releases 1.0 to 1.3. Release 1.4 fixes it at eight lanes, and the derivative's release 1.1 at six. `make answer-capture` shows the fault on release 1.3 and fails.
- The kit's SRAM models take no fault and make neither pin check of the testbench's models, so the fault runs and pin checks rest on our models.
- The read-back compares no GDS, Liberty delay or SPEF value with the database, and no `[[rebuilt]]` entry compares the views with committed copies.
- The spare plan's least reach margin is 0.8 um (`g_lane[4].u_lane.table_word[25]`).
- The items of release 1.2 below (the metal-only ECO stage, R23's trunk buffers, R30 and R31) are open for the derivative too.

## Release 1.2

Release 1.2 is commit 62e4604, judged by run R012 from a clean checkout (`runs/r012_release_1_2.rst`).
It adds spare cells to release 1.1's routed database, so that a fix found after the base layers are made can be made in metal alone, without a new set of base masks.
Release 1.1's RTL and function are unchanged, and no cell of 1.1 moved, changed size or went.

- 62 clusters of spares stand where the logic is: 70 full mixes of 24 gates, buffers, a scan flip-flop and a tie-high cell, with 552 tie-low cells that tie every spare input. Their outputs are open, and none joins the clock tree, the scan chains or the reset trees.
- Each register's distance to a full mix is bounded by a reach that its own setup slack allows for a two-gate fix and the wires to the spares and back (93 to 300 um), and the cells that R23's fix put into each lane fit into one cluster in reach of each register (`doc/plan.rst`, Spare cells).
- `tools/spare.mk` and `flow/spare_insert.tcl` place them into free sites, away from routed Metal2 where they can, and route only the tie nets. `signoff/bpe_spare.toml` keeps 1.1's ports, clock tree, placement, pins, pin order, outline and netlist, with the spares as the only exception.
- The testbench of 1.2 (`eco/spare/tb.patch`) adds a BIST run with a coupled SRAM cell that only March C-'s last read element sees, which catches mutant 17 (an inverted BIST read clock).

At release 1.2 the metal-only ECO stage that would use the spares was planned (`doc/plan.rst`, Use) but did not exist; release 1.3 added it.

`make signoff` gave `SIGNOFF PASS bpe: 30 passed` for release 1.0 and `SIGNOFF PASS bpe_eco: 32 passed` for release 1.1, both held by `record` to their released figures, and `SIGNOFF PASS bpe_spare: 31 passed; not applicable: rebuilt, levels, record` for release 1.2.
`signoff run signoff/bpe_spare.toml --release` then gave `SIGNOFF PASS bpe_spare: 32 passed; not applicable: rebuilt, levels`, with `record` holding every figure to the one that the run wrote, and `make views` built and read back 1.2's hand-off.
Release 1.2 is therefore signed off at every target of release 1.0.
Our own scripts passed on all three: scan chains (with the 70 spare flip-flops reported by prefix and not stitched), four-state and BIST netlist simulations, floorplan check with the spares' reach and R23's cover in each lane, drop at clock-tree cells and skew.
The figures of release 1.2 against release 1.1 (both from R012):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| setup, func and mbist, slow / fast | +1.129 / +3.291 ns | +1.129 / +3.291 ns |
| setup, shift, slow / fast | +15.76 / +20.71 ns | +15.75 / +20.71 ns |
| hold, every mode, slow / fast | +0.231 / +0.078 ns | +0.231 / +0.078 ns |
| static IR drop, worst rail, at the virus's power | 0.52% (93.1 mW) | 0.52% (93.1 mW) |
| IR drop at clock-tree cells, own script | 0.52% | 0.52% |
| clock skew, clk, slow / typical / fast, own script | 0.281 / 0.182 / 0.129 ns | 0.281 / 0.182 / 0.129 ns |
| cells placed, standard-cell area | 40,312, 753,335 um2 | 42,544, 777,155 um2 |
| utilization | 51.96% | 52.63% |
| spares: cells added (goal exactly 2,162) | | 2,162, and 70 spare flip-flops counted under the clock tree |
| spares: cells removed, moved, resized (goal 0) | | 0, 0, 0 |
| spares: nets rerouted (goal at most 1,081) | | 726: 552 tie nets and 174 of release 1.1 |
| DRC and LVS | clean | clean |
| testbench mutants, all / control | 27 of 30 / 17 of 20 | 28 of 30 / 17 of 20 |

Closed by release 1.2: mutant 17, the kit's SRAM models for the 1.2 testbench (all twelve runs passed once with them), the layout settings that stood in `tools/` (now in `flow/eco.mk` and `flow/config.mk`), `make views` building the newest release, and review findings R28, R29 (in part) and R32.
Open at release 1.2:

- No trial has routed and timed a metal-only form of R23 through the spares. R23 also buffered the sequencer's `bist_en` and two other die-wide nets, and the lane rule does not cover those trunk buffers (R29).
- The rules for using a spare flip-flop (clock from a leaf net of its own domain with room, a new name, stitching into a chain) belong to the metal-only stage and are untested (R30, R31).
- The kit's SRAM models take no fault, so the three BIST fault runs were checked with them only for a passing BIST.
- As before, no `[[rebuilt]]` entry compares the hand-off views with committed copies.

## Release 1.1

Release 1.1 is commit 74c10d1, judged by run R009 from a clean checkout (`runs/r009_release_1_1.rst`).
It fixes review finding R23: a core reset during memory BIST cleared each SRAM's `*_BIST_EN` at the same edge as its accesses, against the datasheets' rule of an idle cycle on each side of that change.
In reset each BIST interface now holds `*_BIST_EN` one edge longer while BIST runs or an access is on its pins (`eco/rtl.patch`, specified in `doc/interface.rst` under Memory BIST, Core reset during BIST).
The fix is an ECO on release 1.0's routed database: the RTL, constraints, scripts and sign-off configuration of 1.0 are unchanged, and `make signoff` rebuilds and signs off both releases.

- The patched RTL is synthesized with 1.0's script, and `scripts/eco_patch.py` finds the difference: the input functions of 16 registers (`pin_en` of both BIST interfaces in every lane).
- 47 cells copied from the new synthesis implement them on nets that the layout already has, and repair adds 24 buffers for their long loads. Every cell of 1.0 stays in place, and ports, pins, outline and clock tree are unchanged (`[frozen]` in `signoff/bpe_eco.toml`).
- The testbench of 1.1 (`eco/tb.patch`) adds `mbist_reset`, which resets the core at 14 points of BIST and fails on 1.0's RTL, and a BIST run with a stuck histogram cell.

`make signoff` gave `SIGNOFF PASS bpe: 29 passed` for release 1.0, with R007's figures, and `SIGNOFF PASS bpe_eco: 31 passed` for release 1.1, and `signoff run signoff/bpe_eco.toml --release` gave `SIGNOFF PASS bpe_eco: 32 passed; not applicable: rebuilt, levels`, with `record` holding every figure to the one that the run wrote.
Release 1.1 is therefore signed off at every target of release 1.0, and our own scripts passed on both: scan chains, four-state and BIST netlist simulations, floorplan check, drop at clock-tree cells and skew.
The figures of release 1.1 against release 1.0 (both from R009):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| setup, func and mbist, slow / fast | +1.129 / +3.291 ns | +1.129 / +3.291 ns |
| setup, shift, slow | +15.76 ns | +15.76 ns |
| hold, every mode, slow / fast | +0.231 / +0.078 ns | +0.231 / +0.078 ns |
| static IR drop, worst rail, at the virus's power | 0.52% (93.1 mW) | 0.52% (93.1 mW) |
| IR drop at clock-tree cells, own script | 0.52% | 0.52% |
| clock skew, clk, slow, own script | 0.287 ns | 0.281 ns |
| cells placed, standard-cell area | 40,241, 752,727 um2 | 40,312, 753,335 um2 |
| ECO: cells added (goal at most 120) | | 71: 47 of the patch, 24 repair buffers |
| ECO: cells removed, moved, resized (goal 0) | | 0, 0, 0 |
| ECO: nets rerouted (goal at most 220) | | 144 |
| DRC and LVS | clean | clean |
| testbench mutants, all / control | 27 of 30 / 16 of 20 | 27 of 30 / 17 of 20 |

Closed by release 1.1: R23, and R24 to R27 from the review of its fix (`doc/design_review.rst`).
Open at release 1.1:

- Release 1.0's blocks keep R23: a tester program must not reset a 1.0 core while `mbist_en` is 1 (`doc/integration.rst`).
- The SRAM models plant only cells stuck at 1, so mutant 17 (an inverted BIST read clock) survives (`tb/README.rst`); the runs of 1.1 were not tried with the kit's own SRAM models.
- A reset that reaches one BIST interface's registers an edge apart was simulated only in the review (R24), since no port can cause it.
- As at 1.0, no `[[rebuilt]]` entry compares the hand-off views with committed copies.

## Release 1.0

Release 1.0 is commit cd5a1b6, judged by run R007 from a clean checkout (`runs/r007_release.rst`).
It gave `SIGNOFF PASS bpe: 29 passed` in the whole sign-off run and again at `--release`, and every script of our own passed, so the block is signed off at every target below.
The hand-off views (`make views`) were built and read back in the same run.

Slow corner is 1.08 V and 125 C, fast is 1.32 V and -40 C, with 5% OCV and extracted parasitics.
Every figure below comes from R007.

| Target | Specification | Result |
|---|---|---|
| core clock, func and mbist | 120.24 MHz (8.316 ns) | setup slack +1.129 ns slow, +3.291 ns fast |
| scan shift clock | 25 MHz (40 ns) | setup slack +15.76 ns slow |
| ring clock | 10 MHz, asynchronous | crossings bounded by one core period, checked |
| hold, every mode | slow and fast | +0.231 ns slow, +0.078 ns fast |
| uncertainty | 250 ps setup, 50 ps hold | in every mode's constraints, checked |
| hit and track inputs, west | 3.3 ns | met, port skew 0.072 ns |
| results, east | 3.0 ns | met |
| pass-through, north in and south out | 4.2 ns each, two cycles exactly | met; two cycles in every testbench run |
| ring pins, west | 40% of the ring period | met |
| outline | 1.2:1 at 52% utilization | 2091.84 x 1742.58 um (1.2004:1, 3.645 mm2), 51.94% |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 unused |
| static IR drop per rail | 2% at 1.25 x virus power | 0.52% at the virus's 93.1 mW (0.65% at 1.25 x) |
| IR drop at clock-tree cells | 1.5% at 1.25 x virus power | 0.52% worst of 1,296 cells (0.65% at 1.25 x), own script |
| clock skew, clk | 0.6 ns | 0.287 ns slow, 0.183 ns typical, 0.130 ns fast, own script |
| size | about 31,000 cells, 8 lanes | 30,756 logic cells, 8 lanes |
| throughput | 2 x 512 + 64 = 1,088 cycles per track | 1,088 cycles |
| DRC and LVS | clean | clean (kit deck with its extra rules) |
| scan, BIST and reset on the final netlist | flush every chain, BIST pass and stuck-bit fail, no unknown control output | pass, own scripts |
| testbench mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20, main testbench alone |

Figures rest on the kit's SRAM Liberty views, whose fast view is characterized at -55 C and stands in for -40 C.

Open at release 1.0, and written down where they belong:

- A core reset during BIST breaks the SRAMs' idle rule around the BIST switch (R23 in `doc/design_review.rst`); no run of 1.0's testbench resets the core during BIST. Release 1.1 fixes it.
- The hand-off LEF and Liberty views are built and read back by `make views`, but no `[[rebuilt]]` entry of sign-off compares them with committed copies, since none are committed.
- The testbench's SRAM models are written from the kit's datasheets, and every run was also seen to pass once with the kit's own models (`tb/README.rst`); CI uses ours only.

## RTL freeze

The RTL is frozen at commit 5b07203 (the one-bit divider).
A change to `rtl/` now needs a reason from a report, a review or a failing test.
Since the freeze it has changed once, for review findings R20 and R21 (`doc/design_review.rst`): the macro wrappers' assertions are disabled in reset, and each reset tree starts at a kit multiplexer.
Release 1.0's RTL is now locked, and release 1.1 changes it only through `eco/rtl.patch`, applied to a copy (the BIST pin register, and an assertion of the lane, which no netlist holds).
The outline is fixed in the flow settings at the die of R004, 2091.84 x 1742.58 um (core 2071.68 x 1719.90 um), which gives 52% utilization at 1.2:1 for its 750,931 um2 of standard cells and 1,097,924 um2 of SRAMs.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command, which CI runs: model and script tests, sign-off of the sources and the testbench with coverage and mutants, the sources and testbenches of releases 1.1 to 1.4 (lock, design, bench), the probe of R42 on release 1.4, the run of a short core reset on release 1.4's sources, synthesis, the flow through detailed placement with its checks, equivalence of the placed netlist, the early sign-off run and the floorplan check, and the same for both releases of the six-lane derivative (its sources and testbench, also with the kit's SRAM models, placement, equivalence, early sign-off and floorplan check) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage of the flow, redone when the content of its inputs changes; `eco` repairs the routed database |
| `make signoff RUN=name` | for releases 1.0 to 1.4 and the six-lane derivative's releases 1.0 and 1.1, one target each (`signoff-1.0` to `signoff-1.4`, `signoff-bpe6`, `signoff-bpe6-ring`, which `make -j3 -k signoff` runs three at a time; on a machine of 15 threads give the layout steps 5 threads each, `PNR_CORES=5 ECO_THREADS=5 SPARE_THREADS=5 METAL_THREADS=5 READBACK_THREADS=5`, which gave release 1.0's DEF unchanged from 8 threads): the layout to GDS, the whole sign-off run, the netlist simulations (for releases 1.3 and 1.4 and the derivative with a stuck cell in each SRAM), the floorplan check, the drop at clock-tree cells, the IR maps and the skew, whose pictures go to the run's folder under `build/signoff`, and for release 1.4 the probe of R42; `RUN` names the run in the layout pictures. Every release is held to its recorded figures, and `--record` in `SIGNOFF_FLAGS` is dropped. It also runs the derivative's bench with the kit's SRAM models. It first checks the Python modules that its last steps need |
| `make eco-src`, `eco-synth`, `eco-layout`, `eco-final` | release 1.1: the patched copies of RTL and testbench in `build/eco/src`, their synthesis, the patch placed and routed into release 1.0's final database, and the flow's final steps on it (`tools/eco.mk`) |
| `make spare-src`, `spare-layout`, `spare-final` | release 1.2: the patched testbench in `build/spare/src`, the spare plan and its cells placed and tied in release 1.1's final database, and the flow's final steps on it (`tools/spare.mk`) |
| `make metal-src`, `metal-synth`, `metal-layout`, `metal-final` | release 1.3: the patched copies in `build/metal/src`, their synthesis, the patch mapped onto spares and rewired in release 1.2's final database, and the flow's final report and GDS merge on it (`tools/metal.mk`) |
| `make readback-src`, `readback-synth`, `readback-layout`, `readback-final` | release 1.4: the patched copies in `build/readback/src`, their synthesis, the patch mapped onto spare flip-flops and gates and rewired in release 1.3's final database, and the flow's final report and GDS merge on it (`tools/readback.mk`) |
| `make answer-capture`, `answer-capture-candidate`, `answer-capture-1.4` | the probe of the held answer in the ring side's read-back window (R42) on release 1.3, which fails there, on a copy with R42's rejected candidate fix, and on release 1.4, which must pass |
| `make bpe6-src`, `bpe6-synth`, `bpe6-place`, `bpe6-final`, `bpe6-spare` | the six-lane derivative: its patched copies in `build/bpe6/src`, synthesis, the flow of release 1.0 with `flow/bpe6.mk` in `build/bpe6/flow`, and its spare cells in `build/bpe6/spare` |
| `make bpe6-ring-src`, `bpe6-ring-synth`, `bpe6-ring-place`, `bpe6-ring-final`, `bpe6-ring-spare`, `function-bpe6-ring`, `views-bpe6-ring` | the derivative's release 1.1, by the same targets on its own copies and folders in `build/bpe6_ring` |
| `make short-reset` | the run `short_reset` on a copy of release 1.4's sources (`tools/rtl_probe.mk`) |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make views` | the hand-off of the newest signed-off release, 1.4, in `build/views/1.4`: GDS, DEF, netlist, LEF, Liberty and SPEF of both corners, constraints by mode and corner, the power-virus SAIF, IR maps with tap currents, the netlist simulations' logs, and a read-back report (`doc/integration.rst`) |
| `make views-1.0` to `views-1.4` | the hand-off of one release in `build/views/RELEASE` |
| `make views-bpe6`, `views-bpe6-ring` | the hand-off of the six-lane derivative's release 1.0 or 1.1 in `build/views/bpe6` or `build/views/bpe6_ring`, as release 1.2's, with the BIST runs of a stuck cell in each of its 12 SRAMs |
| `make function-bpe6-kit` | the derivative's bench with the kit's own SRAM models in place of the testbench's (`eco/bpe6/README.rst`) |

The tools behind each step, their versions and their settings are in `tools/README.rst`.
The build needs the machine's sign-off command (`signoff`), the synthesis, place-and-route, simulation and equivalence tools named there, OpenROAD-flow-scripts with its `ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, and Python 3 with pytest and matplotlib, and KLayout's Python module (`$PYTHON_EXE`) for the pictures.
Build results go to `build/`, which may be a link to a folder elsewhere.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | the plan: units, sizing, floorplan, clocks, budgets, power grid, spare cells |
| `doc/interface.rst` | the interface specification: ports, words, arithmetic, timing, resets, BIST, ring |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | notes for chip integration |
| `rtl/` | the RTL of release 1.0, one module per file (`rtl/files.f`), locked |
| `eco/` | release 1.1's changes to the RTL and the testbench, in `eco/spare/` release 1.2's to the testbench, in `eco/metal/` release 1.3's to both, in `eco/readback/` release 1.4's to both, in `eco/bpe6/` the six-lane derivative's to both with its testbench notes, and in `eco/bpe6_ring/` the derivative's release 1.1 testbench, as patches that `make eco-src`, `make spare-src`, `make metal-src`, `make readback-src`, `make bpe6-src` and `make bpe6-ring-src` apply to copies |
| `tb/` | the self-checking testbench of the top level and its SRAM models (`tb/README.rst`) |
| `model/` | the Python reference model and the generator of the testbench's replay cases (`--lanes 6` for the derivative's, in `tests/cases/bpe6`) |
| `tests/` | model tests, the tests of the floorplan, scan, ECO patch and moved-cell scripts, netlist simulations, the RTL probe of R42 and the run of a short core reset (`tests/rtl`), the cases they read, and the faults that sign-off plants (`tests/faults`) |
| `constraints/` | constraints for the modes func, mbist and shift |
| `flow/` | flow settings (`config.mk`, the derivative's `bpe6.mk`, the stage timing's `timing.mk`), floorplan, pin, grid, scan, clock tree, routing, ECO, functional ECO, spare-cell, metal-only ECO, picture and hand-off scripts |
| `signoff/` | the sign-off configurations of releases 1.0 (`bpe.toml`), 1.1 (`bpe_eco.toml`) and 1.2 (`bpe_spare.toml`) 1.3 (`bpe_metal.toml`) and 1.4 (`bpe_readback.toml`) and of the six-lane derivative's releases 1.0 (`bpe6.toml`) and 1.1 (`bpe6_ring.toml`), and the specification's limits (`bpe.limits.toml`, `bpe6.limits.toml`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | make includes, scripts and notes for the synthesis, place-and-route, simulation and equivalence tools |
