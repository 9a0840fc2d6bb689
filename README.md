# Penang-BPE

Penang-BPE is the time-of-flight backprojection engine of a quartz-plate Cherenkov detector's plate processor, in IHP SG13G2.
Hits and track records enter on the west edge, every hit is expanded into 16 edge-reflection hypotheses, eight lanes turn them into candidate track times and count them in histograms, and a peak finder returns one track time per track on the east edge.
The readout block's 128-bit bus crosses from north to south through two register stages.
The block is one flat level with 16 SRAMs (a 512x32 table and a 256x16 histogram for each lane) and about 31,000 logic cells, clocked at 120.24 MHz, with a 10 MHz register ring for loading the tables.

![Routed layout](doc/layout.png)

## Targets and results

**The block is not signed off.** The last whole sign-off run (R004 in `runs/`) passed every check but mutants, which stands open in `signoff/pending` with its figure: the testbench catches 22 of 30 drawn mutants, and 26 are needed.
Slow corner is 1.08 V and 125 C, fast is 1.32 V and -40 C, with 5% OCV and extracted parasitics.

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock, func and mbist | 120.24 MHz (8.316 ns) | setup slack +1.130 ns slow, +3.345 ns fast | R004 |
| scan shift clock | 25 MHz (40 ns) | setup slack +15.54 ns slow | R004 |
| ring clock | 10 MHz, asynchronous | crossings bounded by one core period, checked | R004 |
| hold, every mode | slow and fast | +0.219 ns slow, +0.067 ns fast | R004 |
| uncertainty | 250 ps setup, 50 ps hold | in every mode's constraints, checked | R004 |
| hit and track inputs, west | 3.3 ns | met, port skew 0.080 ns | R004 |
| results, east | 3.0 ns | met | R004 |
| pass-through, north in and south out | 4.2 ns each, two cycles exactly | met; two cycles in every bench run | R004 |
| ring pins, west | 40% of the ring period | met | R004 |
| outline | 1.2:1 at 52% utilization | 2091.84 x 1742.58 um (1.2004:1), 51.89% | R004 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 unused | R004 |
| static IR drop per rail | 2% at 1.25 x virus power | 0.570% at the virus's 92.9 mW (0.71% at 1.25 x) | R004 |
| IR drop at clock-tree cells | 1.5% at 1.25 x virus power | 0.570% worst of 1,403 cells (0.71% at 1.25 x) | R004, own script |
| clock skew, clk | 0.6 ns | 0.310 ns slow, 0.207 ns typical, 0.144 ns fast | R004, own script |
| size | about 31,000 cells, 8 lanes | 30,612 logic cells, 8 lanes | R004 |
| throughput | 2 x 512 + 64 = 1,088 cycles per track | 1,088 cycles | R004 |
| DRC and LVS | clean | clean (kit deck with its extra rules) | R004 |
| scan, BIST and reset on the final netlist | flush every chain, BIST pass and stuck-bit fail, no unknown control output | pass | R004, own scripts |
| testbench mutants | 26 of 30 and 14 of 20 | 22 of 30 and 14 of 20: open | R004 |

Figures rest on the kit's SRAM Liberty views, whose fast view is characterized at -55 C and stands in for -40 C.

## RTL freeze

The RTL is frozen at commit 5b07203 (the one-bit divider).
A change to `rtl/` now needs a reason from a report, a review or a failing test.
Since the freeze it has changed once, for review findings R20 and R21 (`doc/design_review.rst`): the macro wrappers' assertions are disabled in reset, and each reset tree starts at a kit multiplexer.
The outline is fixed in the flow settings at the die of R004, 2091.84 x 1742.58 um (core 2071.68 x 1719.90 um), which gives 52% utilization at 1.2:1 for its 750,931 um2 of standard cells and 1,097,924 um2 of SRAMs.

## Using the repository

| Command | What it does |
|---|---|
| `make check` | the test command, which CI runs: model tests, sign-off of the sources and the testbench with mutants, synthesis, the flow through detailed placement with its checks, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage of the flow, redone when the content of its inputs changes; `eco` repairs the routed database |
| `make signoff` | the layout to GDS, the whole sign-off run and the netlist simulations |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make views` | the hand-off views in `build/views`: GDS, DEF, netlist, LEF, Liberty (slow, fast), SPEF, constraints |

The tools behind each step, their versions and their settings are in `tools/README.rst`.
The build needs the machine's sign-off command (`signoff`), the synthesis, place-and-route, simulation and equivalence tools named there, OpenROAD-flow-scripts with its `ihp-sg13g2` platform, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, and Python 3 with pytest (and matplotlib for the IR maps).
Build results go to `build/`, which may be a link to a folder elsewhere.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | the plan: units, sizing, floorplan, clocks, budgets, power grid |
| `doc/interface.rst` | the interface specification: ports, words, arithmetic, timing, resets, BIST, ring |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | notes for chip integration |
| `rtl/` | the RTL, one module per file (`rtl/files.f`) |
| `tb/` | the self-checking testbench of the top level |
| `model/` | the Python reference model and the generator of the testbench's replay case |
| `tests/` | model tests, the floorplan check's tests, netlist simulations and the cases they read |
| `constraints/` | constraints for the modes func, mbist and shift |
| `flow/` | flow settings, floorplan, pin, grid, scan, clock tree and routing scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | make includes, scripts and notes for the synthesis, place-and-route, simulation and equivalence tools |
