# cauca_vse

`cauca_vse` is the volumetric surface extractor of an underwater 3D imaging sonar, hardened as
one macro on IHP SG13G2 at 115 MHz. The beamformer stream enters on the west edge and leaves on the
east edge three cycles later. Each instance turns its band of 16 elevation beams into marching-cubes
vertices and adds them to a credit-based vertex chain that also runs west to east, so four instances
abut in a row. The design holds eight SRAM macros (plane buffers, seam buffer, cube FIFO), one vertex
lane and an AXI4-Lite register block.

![routed macro: SRAMs, pins and cells coloured by unit](runs/layout.png)

The macro is signed off. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
6e20621, from an empty build folder (run 13), ends SIGNOFF PASS with 30 checks passed, and every
project check in it passes. `signoff run --release` passes on the record commit. signoff/pending is
empty. This is a single hardened level, so there is no flat timing across levels. The table gives
each target with the figure of run 13 unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function: self-checking bench, nine runs on RTL and netlists | every run passes | pass (bench, gatesim) | run 13 sign-off, 6e20621 |
| Sustained stream rate (bench_sample_rate_pct) | at least 100 | 100 | run 13 sign-off, 6e20621 |
| Vertex rate per lane in a burst (bench_vertex_rate_pct) | at least 100 | 100 | run 13 sign-off, 6e20621 |
| Stream pass-through (bench_stream_latency_cycles) | at most 3 | 3 | run 13 sign-off, 6e20621 |
| Idle vertex pass-through (bench_vertex_latency_cycles) | at most 3 | 3 | run 13 sign-off, 6e20621 |
| Four instances in a row, RTL and final netlist | seams, settings and chain order match the model | pass on RTL and on the final netlist (13,740 slots, 174 seam vertex pairs) | make row-sim and make row-sim-gate in run 13, 6e20621 |
| Line and branch coverage | at least 90% | 99.5% lines, 99.3% branches | run 13 sign-off, 6e20621 |
| Mutants caught, all and control | 85% and 70% | 100% and 95.0% (survivor 90: tb/README.rst, Mutants) | run 13 sign-off, 6e20621 |
| Vertex lanes | 1 or 2 | 1 | runs/2026-12-24_synthesis_lanes.rst, 8629d89 |
| Placed cells | about 31,000 planned; about 38,000 after correction | 38,424 placed; 26,655 logic cells synthesized | make cell-count on run 13, 6e20621 |
| Setup after the clock tree, slow corner, placement parasitics | no worse than -0.43 ns | -0.084 ns in functional mode (37,778 cells, 52.60%) | run 13 clock tree, 6e20621 |
| Outline | height 1.3 x width, 53% utilization, fixed at RTL freeze | 1573.44 x 2044.98 um, 52.9% | make check-floorplan-final in run 13, 6e20621 |
| Setup at 115 MHz, slow corner, both modes | no negative slack | +0.153 ns in func, +13.87 ns in shift | run 13 sign-off, 6e20621 |
| Hold, every corner and mode | no negative slack | +0.100 ns (fast), +0.178 ns (typical), +0.299 ns (slow) | run 13 sign-off, 6e20621 |
| Slew and capacitance | Liberty's limits | no pin over, every corner and mode | run 13 sign-off, 6e20621 |
| Clock-pin slew, typical corner | at most 150 ps | 76.6 ps | run 13 sign-off, 6e20621 |
| Port registers against the mean clock arrival | within 500 ps | 111 ps | run 13 sign-off, 6e20621 |
| Clock insertion delay and skew over every register and SRAM, slow corner | at most 2.7 and 0.6 ns | 2.476 and 0.449 ns (0.234 ns at fast) | make clock-report-final in run 13, 6e20621 |
| Chain port paths inside the macro, each corner | at most 3.3 ns | 2.362 ns slow, 1.452 ns typical, 0.961 ns fast | make check-ports in run 13, 6e20621 |
| Liberty models against the routed macro, each corner | within 250 ps | within 37 ps on 418 arcs at each corner | make check-ports in run 13, 6e20621 |
| Four-instance row from the models, slow and fast | setup and hold met, 0.4 ns skew both ways | worst setup +3.882 ns (slow), worst hold +0.708 ns (fast) | make row-timing in run 13, 6e20621 |
| Pin mirror on the LEF and the routed DEF | east mirrors west; north free | 155 pairs mirrored, 127 south, none north | make check-pins in run 13, 6e20621 |
| Static IR drop, fed at the chip's TopMetal2 crossings | at most 3% per rail | 0.153% (1.84 mV, VSS) | run 13 sign-off, 6e20621 |
| DC current density | the kit's limits | worst 0.674 of the limit (VSS Metal1, at minimum width) | make check-current-density in run 13, 6e20621 |
| Power, sustained workload | - | 33.1 mW | run 13 sign-off, 6e20621 |
| DRC, LVS, antennas, routing | clean | clean | run 13 sign-off, 6e20621 |
| Scan shift through eight chains, axi_clk at 40 and 80 ns | every bit | pass | make scan-shift in run 13, 6e20621 |
| No unknown control output after reset (four-state) | none | pass | make four-state in run 13, 6e20621 |
| Chain protocol models | no error or deadlock | both pass | make model, e47b98c |

## Release 1.1

Release 1.1 is the routed macro of run 13, built by `make signoff SIGNOFF_FLAGS=--record` on commit
6e20621 from an empty build folder. `signoff run --release` on the record commit a0bcb7e, whose flow
inputs are those of 6e20621, ends SIGNOFF PASS with 31 checks passed
(runs/2026-12-25_channel_paths.rst).

| View | File | Made by |
|---|---|---|
| GDS | build/views/cauca_vse.gds | `make views` (not committed) |
| LEF abstract, with antenna areas | views/cauca_vse.lef | `make views copy-views` |
| Liberty, slow, typical and fast | views/cauca_vse_slow.lib, _typ.lib, _fast.lib | `make views copy-views` |
| netlist | build/views/cauca_vse.v | `make views` (not committed) |
| SPEF, one per corner | build/views/cauca_vse_slow.spef, _typ, _fast | `make views` (not committed) |
| SDC, one per mode | build/views/cauca_vse_func.sdc, _shift.sdc | `make views` (not committed) |
| pin order | views/pin_order.cfg | `make views copy-views` |

The committed views equal the rebuilt ones (sign-off's rebuilt check). The integration notes
(doc/integration.rst) give each view's corner and conditions and the rules of the row.

| Exit criterion | Result, run 13 at 6e20621 |
|---|---|
| The macro signs off | pass: SIGNOFF PASS, 30 checks, nothing pending; `signoff run --release` passes |
| The pin-mirror check passes | pass: 155 pairs mirrored on the LEF and the routed DEF, no pin on the north edge |
| The models agree with the routed macro within 250 ps at each corner, and the row meets setup and hold at slow and fast | pass: the models agree within 37 ps at each corner, and the row meets setup (+3.882 ns at slow) and hold (+0.708 ns at fast) with 0.4 ns of skew both ways |
| The bench measures the three-cycle pass-through and sustains one sample per cycle with bursts of one vertex per lane per cycle | pass: 3 and 3 cycles, 100% sample rate, 100% vertex rate |

Changes since release 1.0 (run 9, 9000f2c, SIGNOFF OPEN on setup, slew and capacitance):

- The outline, the pins (offsets, layers and order) and the ports of the views are unchanged. The
  LEF differs only in antenna areas, and the Liberty models in their figures.
- The flow estimates wires with layer and wire RC fitted to extraction, repairs setup at placement,
  and places the plane buffer's request logic and the classifier at the SRAM channel mouths.
- Tie cells are shared (up to 8 pins within 20 um each), which takes the macro from 41,082 to
  38,424 cells.
- The ECO keeps routed clock wires except the double-width trunk, buffers only with sg13g2_buf_8 and
  sg13g2_buf_16, upsizes the drivers of pins left over a limit, and repairs hold a second time.
- The bench kills mutant 15. The RTL is unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface reference, integration notes, design review record |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench, and the gate-level scan shift and four-state runs |
| model/ | Python reference model, test-case generator, Murphi models of the chain protocol |
| tests/ | model tests and the generated test cases |
| flow/ | constraints by mode, synthesis settings, the OpenROAD stages, views and own checks |
| signoff/ | sign-off configuration, locked limits, feed points and the list of open items |
| runs/ | run table, run records, sign-off record and the layout picture |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, jq, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Rumur (Debian package
`rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the RTL row simulation, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the Murphi models of the chain protocol (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `final` | the flow stages; each saves its database under build/flow and runs again only when its inputs' content changes |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and pin order in build/views |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and every own check: `check-floorplan-final`, `scan-shift`, `four-state`, `check-pins`, `check-current-density`, `clock-report-final`, `check-ports`, `row-timing`, with `row-sim-gate` beside the sign-off command (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make feed-points` | writes the drop analysis' feed points into signoff/feed_points.toml from the routed layout |
| `make layout-image` | draws runs/layout.png from the routed layout: SRAMs, pins and cells coloured by unit |
| `make cell-count` | the placed cells by the step that added them, after placement, the tree and on the final layout |
| `make correlation` | the flow's timing of the final layout against sign-off's reports of it |
| `make rc-fit` | the placement and global-route estimates of a routed layout against its extraction, net by net; `FIT_TCL=flow/scripts/layer_rc.tcl` writes a new fit of each corner's layer and wire RC |
| `make crossings` | path lengths between units and the density of the SRAM channels' rows on a stage (`LAYOUT_STAGE`, default 3_place) |
| `make row-sim`, `make row-sim-gate` | four abutted instances on RTL (in CI) and on the final netlist (in `make signoff`) |
| `make copy-views` | copies the LEF, the three Liberty models and the pin order from build/views to views/ |

build/ is a link to a folder under /var/cache on the development machine. The flow recreates it
as a plain folder elsewhere.
