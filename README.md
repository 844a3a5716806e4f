# cauca_vse

`cauca_vse` is the volumetric surface extractor of an underwater 3D imaging sonar, hardened as
one macro on IHP SG13G2 at 115 MHz. The beamformer stream enters on the west edge and leaves on the
east edge three cycles later. Each instance turns its band of 16 elevation beams into marching-cubes
vertices and adds them to a credit-based vertex chain that also runs west to east, so four instances
abut in a row. The design holds eight SRAM macros (plane buffers, seam buffer, cube FIFO), one vertex
lane and an AXI4-Lite register block.

![routed macro: SRAMs, pins and cells coloured by unit](runs/layout.png)

Release 1.2 is the filled layout of run 19. `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout, from an empty build folder (run 19, record commit 0f3ef2c), ends SIGNOFF OPEN: 28 checks
pass and drc is open on one rule, TM2.c, the kit's global TopMetal2 density of 25%. TopMetal2 is the
chip's by the specification, so the macro draws none, and the item stands in signoff/pending. Every
other density rule and every extra rule of the kit passes. The macro is therefore not signed off.
Every project check passed in run 19, fill-timing included, with the metal fill modelled as
grounded metal. This is a single hardened level, so there is no flat timing across levels. The
table gives each target with the figure of run 19 unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function: self-checking bench, nine runs on RTL and netlists | every run passes | pass (bench, gatesim) | run 19 sign-off, 0f3ef2c |
| Sustained stream rate (bench_sample_rate_pct) | at least 100 | 100 | run 19 sign-off, 0f3ef2c |
| Vertex rate per lane in a burst (bench_vertex_rate_pct) | at least 100 | 100 | run 19 sign-off, 0f3ef2c |
| Stream pass-through (bench_stream_latency_cycles) | at most 3 | 3 | run 19 sign-off, 0f3ef2c |
| Idle vertex pass-through (bench_vertex_latency_cycles) | at most 3 | 3 | run 19 sign-off, 0f3ef2c |
| Four instances in a row, RTL and final netlist | seams, settings and chain order match the model | pass on RTL and on the final netlist (13,740 slots) | make row-sim and make row-sim-gate in run 19 |
| Line and branch coverage | at least 90% | 99.5% lines, 99.3% branches | run 19 sign-off, 0f3ef2c |
| Mutants caught, all and control | 85% and 70% | 100% and 95.0% (survivor 90: tb/README.rst, Mutants) | run 19 sign-off, 0f3ef2c |
| Vertex lanes | 1 or 2 | 1 | runs/2026-12-24_synthesis_lanes.rst, 8629d89 |
| Placed cells | about 31,000 planned; about 38,000 after correction | 39,289 placed, 1,148 of them spare cells; 26,655 logic cells synthesized | make cell-count on run 19 |
| Outline | height 1.3 x width, 53% utilization, fixed at RTL freeze | 1573.44 x 2044.98 um, 53.2% | make check-floorplan-final in run 19 |
| Spare cell groups | every row point within about 150 um of a group | 82 groups, every row point within 139 um | make check-floorplan-final in run 19 |
| Setup at 115 MHz, slow corner, both modes | no negative slack | +0.417 ns in func, +13.88 ns in shift | run 19 sign-off, 0f3ef2c |
| Hold, every corner and mode | no negative slack | +0.024 ns (fast), +0.175 ns (typical), +0.240 ns (slow) | run 19 sign-off, 0f3ef2c |
| Slew and capacitance | Liberty's limits | no pin over, every corner and mode | run 19 sign-off, 0f3ef2c |
| Timing with the fill grounded, every corner and mode | setup, hold, slew and capacitance met | met: setup +0.184 ns at slow in func (+0.417 ns without fill), hold +0.087 ns at fast, no slew or capacitance pin over | make fill-timing in run 19 |
| Clock-pin slew, typical corner | at most 150 ps | 72.8 ps | run 19 sign-off, 0f3ef2c |
| Port registers against the mean clock arrival | within 500 ps | 87 ps | run 19 sign-off, 0f3ef2c |
| Clock insertion delay and skew over every register and SRAM, slow corner | at most 2.7 and 0.6 ns | 2.318 and 0.307 ns (0.126 ns at fast) | make clock-report-final in run 19 |
| Chain port paths inside the macro, each corner | at most 3.3 ns | 2.405 ns slow, 1.470 ns typical, 0.974 ns fast | make check-ports in run 19 |
| Liberty models against the routed macro, each corner | within 250 ps | within 35 ps on 418 arcs at each corner | make check-ports in run 19 |
| Four-instance row from the models, slow and fast | setup and hold met, 0.4 ns skew both ways | worst setup +4.139 ns (slow), worst hold +0.692 ns (fast) | make row-timing in run 19 |
| Pin mirror on the LEF and the routed DEF | east mirrors west; north free | 155 pairs mirrored, 127 south, none north | make check-pins in run 19 |
| Static IR drop, fed at the chip's TopMetal2 crossings | at most 3% per rail | 0.125% (1.49 mV, VSS) | run 19 sign-off, 0f3ef2c |
| DC current density | the kit's limits | worst 0.724 of the limit (VSS Metal1, at minimum width) | make check-current-density in run 19 |
| Power, sustained workload | - | 32.8 mW | run 19 sign-off, 0f3ef2c |
| DRC: the kit's main rules, extra rules and density rules, with the fill | clean | clean but TM2.c (TopMetal2 density 0%, listed) | run 19 sign-off, 0f3ef2c |
| LVS, antennas, routing | clean | clean | run 19 sign-off, 0f3ef2c |
| Density by layer, global and lowest 800 um window | the kit's: Activ 35 to 55%, window 25 to 65%; metals 35 to 60%, window 25 to 75%; TopMetal1 25 to 70% | Activ 38.5% (window 34.5%), GatPoly 25.7%, Metal1 to Metal5 39.0 to 45.2% (lowest window 27.6%), TopMetal1 47.4%, TopMetal2 0% | make density-report in run 19 |
| Scan shift through eight chains, axi_clk at 40 and 80 ns | every bit | pass | make scan-shift in run 19 |
| No unknown control output after reset (four-state) | none | pass | make four-state in run 19 |
| Chain protocol models | no error or deadlock | both pass | make model, e47b98c |

## Release 1.2

Release 1.2 is the routed and filled macro of run 19. It carries metal fill on Metal1 to TopMetal1
in the database and the GDS, Activ and GatPoly fill in the GDS where no cell lies, decap cells in
the wide row gaps, and 82 groups of spare cells for metal-only changes. Its outline, pins (offsets,
layers and order), pin order file and port timing budgets are those of release 1.1. The run
records are runs/2026-12-25_fill_and_spares.rst (runs 14 to 18) and runs/2026-12-26_fill_timing.rst
(run 19).

| View | File | Made by |
|---|---|---|
| GDS, with fill | build/views/cauca_vse.gds | `make views` (not committed) |
| LEF abstract, with antenna areas and TopMetal1 obstructions between the straps | views/cauca_vse.lef | `make views copy-views` |
| Liberty, slow, typical and fast | views/cauca_vse_slow.lib, _typ.lib, _fast.lib | `make views copy-views` |
| netlist | build/views/cauca_vse.v | `make views` (not committed) |
| SPEF, one per corner | build/views/cauca_vse_slow.spef, _typ, _fast | `make views` (not committed) |
| SDC, one per mode | build/views/cauca_vse_func.sdc, _shift.sdc | `make views` (not committed) |
| pin order | views/pin_order.cfg | `make views copy-views` |

The committed views equal the rebuilt ones (sign-off's rebuilt check). The integration notes
(doc/integration.rst) give each view's corner and conditions and the rules of the row. Each
Liberty model is written in an OpenROAD session that loads its own corner alone. The SPEFs and
models do not see the fill. The fill's effect is bounded by `make fill-timing` (Fill and timing
in the specification), and sign-off's figures keep that difference as margin.

| Exit criterion | Result, run 19 |
|---|---|
| The macro signs off | not met: SIGNOFF OPEN on TM2.c alone |
| The pin-mirror check passes | pass: 155 pairs mirrored on the LEF and the routed DEF, no pin on the north edge |
| The models agree with the routed macro within 250 ps at each corner, and the row meets setup and hold at slow and fast | pass: the models agree within 35 ps at each corner, and the row meets setup (+4.139 ns at slow) and hold (+0.692 ns at fast) with 0.4 ns of skew both ways |
| The bench measures the three-cycle pass-through and sustains one sample per cycle with bursts of one vertex per lane per cycle | pass: 3 and 3 cycles, 100% sample rate, 100% vertex rate |

`signoff run --release` on the record commit 0f3ef2c, with its own output folder, ends SIGNOFF FAIL
with 29 checks passed, the record included, and drc failed on TM2.c, since a release allows
nothing pending. CI (.ci/run with an empty HOME) passed on a clean clone of edf408e in 16 minutes.

Changes since release 1.1 (run 13, 6e20621, SIGNOFF PASS without density and extra rules):

- Spare cells: 82 groups, each of two NAND2, two NOR2, two inverters, a mux, an AND-OR, a buffer,
  a scan flop with reset and a tie-high, inputs tied low (Spare cells in the specification).
- Fill: metal fill by a fill stage after the ECO, Activ and GatPoly fill in the GDS, and decap
  cells in row gaps of 12 sites and more. The ECO repairs against an extraction with the fill
  grounded.
- Sign-off runs the kit's density and extra rules on every run.
- The ECO buffers weak gates that drive long wires on near-critical paths, and both of its rounds
  repair setup and hold. It removes buffers that drive only antenna diodes; the layout has none,
  and its only cells that drive nothing are the tree's 224 dummy loads and the spare cells.
- The clock tree's balance target is capped, antenna repair frees the clock nets at every stage,
  and the abstract obstructs TopMetal1 between the supply straps.
- RTL, function and ports are unchanged.

What stays open:

- TM2.c. The macro cannot meet a global TopMetal2 density of 25% while TopMetal2 is the chip's. The
  rule is the chip's to meet with its own TopMetal2, and it needs a decision at chip level.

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
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `fill`, `final` | the flow stages; each saves its database under build/flow and runs again only when its inputs' content changes |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and pin order in build/views |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and every own check: `check-floorplan-final`, `scan-shift`, `four-state`, `check-pins`, `check-current-density`, `clock-report-final`, `check-ports`, `row-timing`, `fill-timing` and `density-report`, with `row-sim-gate` beside the sign-off command (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make fill-timing` | the final layout timed at each corner and mode with its metal fill grounded and without it; fails where the filled layout misses setup, hold, slew or capacitance |
| `make density-report` | the final GDS's density by layer, global and lowest and highest 800 um window |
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
