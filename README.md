# cauca_vse

`cauca_vse` is the volumetric surface extractor of an underwater 3D imaging sonar, hardened as
one macro on IHP SG13G2 at 115 MHz. The beamformer stream enters on the west edge and leaves on the
east edge three cycles later. Each instance turns its band of 16 elevation beams into marching-cubes
vertices and adds them to a credit-based vertex chain that also runs west to east, so four instances
abut in a row. The design holds eight SRAM macros (plane buffers, seam buffer, cube FIFO), one vertex
lane and an AXI4-Lite register block.

![routed macro](runs/layout.png)

The design is not signed off. RTL and outline are frozen, and the macro is routed, streamed and
checked in full by `make signoff` (runs/2026-12-25_first_routed.rst, runs/signoff.csv), but the misses
listed in signoff/pending remain: setup at the slow corner, slew and capacitance, the slew of four
clock pins and the routed clock skew. The placed count is a third above
the planned 31,000 cells even at one lane, the lower of the two lane counts the plan allows. This is
a single hardened level, so there is no flat timing across levels. The table gives each target with
the figure measured on the frozen layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function: self-checking bench, nine runs on RTL and netlists | every run passes | pass (bench, gatesim) | run 6 sign-off, 4cfa702 |
| Sustained stream rate (bench_sample_rate_pct) | at least 100 | 100 | run 6 sign-off, 4cfa702 |
| Vertex rate per lane in a burst (bench_vertex_rate_pct) | at least 100 | 100 | run 6 sign-off, 4cfa702 |
| Stream pass-through (bench_stream_latency_cycles) | at most 3 | 3 | run 6 sign-off, 4cfa702 |
| Idle vertex pass-through (bench_vertex_latency_cycles) | at most 3 | 3 | run 6 sign-off, 4cfa702 |
| Line and branch coverage | at least 90% | 99.5% lines, 99.3% branches | run 6 sign-off, 4cfa702 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | run 6 sign-off, 4cfa702 |
| Vertex lanes | 1 or 2 | 1 | runs/2026-12-24_synthesis_lanes.rst, 8629d89 |
| Placed cells | about 31,000, at most 62,000 | 40,807 placed; 26,407 logic cells synthesized | run 6 sign-off, 4cfa702 |
| Setup after the clock tree, slow corner, placement parasitics | no worse than -0.43 ns | -0.150 ns (40,151 cells, 52.9%) | run 6 clock tree, 0fbe906 |
| Clock insertion and skew after the tree, slow corner | at most 2.7 and 0.6 ns | 2.065 and 0.439 ns | run 6 clock tree, 0fbe906 |
| Outline | height 1.3 x width, 53% utilization, fixed at RTL freeze | 1573.44 x 2044.98 um, 53.2% | run 6 sign-off, 4cfa702 |
| Setup at 115 MHz, slow corner, both modes | no negative slack | -0.663 ns in func (10 endpoints), +14.4 ns in shift | run 6 sign-off, 4cfa702 (open) |
| Hold, every corner and mode | no negative slack | +0.013 ns (fast), +0.212 ns (slow) | run 6 sign-off, 4cfa702 |
| Slew and capacitance | Liberty's limits | 42 slew and 21 capacitance misses at the slow corner | run 6 sign-off, 4cfa702 (open) |
| Clock-pin slew, typical corner | at most 150 ps | 481 ps on 4 of 4,488 pins | run 6 sign-off, 4cfa702 (open) |
| Clock insertion delay, slow corner | at most 2.7 ns | 2.378 ns | make clock-report-final, 4cfa702 |
| Clock skew over every register, each corner and mode | at most 0.6 ns | 0.751 ns at slow, 0.473 ns at fast | make clock-report-final, 4cfa702 (open) |
| Chain port paths inside the macro, each corner | at most 3.3 ns | 2.297 ns slow, 1.444 ns typical, 0.977 ns fast | make check-ports, 4cfa702 |
| Liberty models against the routed macro, each corner | within 250 ps | within 1 ps | make check-ports, 4cfa702 |
| Four-instance row from the models, slow and fast | setup and hold met, 0.4 ns skew both ways | worst hold +0.463 ns (fast), worst setup +4.20 ns (slow) | make row-timing, 4cfa702 |
| Pin mirror on the LEF and the routed DEF | east mirrors west; north free | 155 pairs mirrored, 127 south, none north | make check-pins, 4cfa702 |
| Static IR drop, fed at the chip's TopMetal2 crossings | at most 3% per rail | 0.24% (2.9 mV) | run 6 sign-off, 4cfa702 |
| DC current density | the kit's limits | worst 0.98 of the limit (VSS Metal1, at minimum width) | make check-current-density, 4cfa702 |
| Power, sustained workload | - | 32.7 mW | run 6 sign-off, 4cfa702 |
| DRC, LVS, antennas, routing | clean | clean | run 6 sign-off, 4cfa702 |
| Scan shift through eight chains, axi_clk at 40 and 80 ns | every bit | pass | make scan-shift, 4cfa702 |
| No unknown control output after reset (four-state) | none | pass | make four-state, 4cfa702 |
| Chain protocol models | no error or deadlock | both pass | make model, e47b98c |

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the Murphi models of the chain protocol (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages; each saves its database under build/flow and runs again only when its inputs' content changes |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and pin order in build/views |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and every own check: `check-floorplan-final`, `scan-shift`, `four-state`, `check-pins`, `check-current-density`, `clock-report-final`, `check-ports`, `row-timing` (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make feed-points` | writes the drop analysis' feed points into signoff/feed_points.toml from the routed layout |
| `make layout-image` | draws runs/layout.png from the routed layout |

build/ is a link to a folder under /var/cache on the development machine. The flow recreates it
as a plain folder elsewhere.
