# cauca_vse

`cauca_vse` is the volumetric surface extractor of an underwater 3D imaging sonar, hardened as
one macro on IHP SG13G2 at 115 MHz. The beamformer stream enters on the west edge and leaves on the
east edge three cycles later. Each instance turns its band of 16 elevation beams into marching-cubes
vertices and adds them to a credit-based vertex chain that also runs west to east, so four instances
abut in a row. The design holds eight SRAM macros (plane buffers, seam buffer, cube FIFO), one vertex
lane and an AXI4-Lite register block.

![routed macro: SRAMs, pins and cells coloured by unit](runs/layout.png)

Release 1.3 is release 1.2 with a metal-only change from its spare cells: DROP_COUNT holds at
0xFFFF_FFFF instead of wrapping, and ID reads 0x56534502. The frozen RTL, benches and flow rebuild
release 1.2 (build/flow), and the change (eco/) connects 53 spare cells on its final database
(build/eco); every cell and place of release 1.2 stays, and so do its Activ and GatPoly fill. `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout, from an empty build folder (run 20, record
commit 9f26dae), ends SIGNOFF OPEN: 29 checks pass and drc is open on TM2.c alone, the kit's global
TopMetal2 density of 25%. TopMetal2 is the chip's by the specification, so the macro draws none, and
the sign-off command runs the density deck on the macro as if it were the chip, with no setting for
a layer that the block must not draw. The item stands in signoff/pending as a fault of the command,
and the stand-in is density-report's TopMetal2 figure with the integration notes' rule that the
chip's straps and fill over the row meet the rule. Every other check passes, so one item is open and
the macro is not signed off. The table gives each target with the figure of run 20 unless the row
names another run. Release 1.2's figures are in its run record, runs/2026-12-26_fill_timing.rst.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function: self-checking bench, nine runs on the changed RTL and its netlists | every run passes | pass (bench, gatesim) | run 20 sign-off, 9f26dae |
| DROP_COUNT holds at 0xFFFF_FFFF; a clear with a drop gives 1; ID 0x56534502 | as specified | pass on the changed RTL and on the final netlist: DROP_COUNT held 0xFFFF_FFFF through at least 534 drops, a clear that met a drop counted it, the other counters wrapped, ID read 0x56534502; the frozen release 1.2 netlist fails the same bench | make drop-count-rtl and drop-count-gate in run 20 |
| Equivalence of the changed layout with the changed RTL's netlist and with the RTL | proved | pass (equiv, rtl) | run 20 sign-off, 9f26dae |
| Metal-only change on release 1.2's layout | no cell added, removed, resized or moved; Cont and TopVia1 to TopMetal2 unchanged | 0, 0, 0 and 0; those layers unchanged (frozen), 164 nets routed again | run 20 sign-off, 9f26dae |
| Mask list against release 1.2 | front-end layers identical | only Metal1 to Metal5 and Via1 to Via4 differ | make mask-list in run 20 |
| Start of the change | release 1.2's layout | DEF and database equal run 19's checksums | make check-start in run 20 |
| Sustained stream rate (bench_sample_rate_pct) | at least 100 | 100 | run 20 sign-off, 9f26dae |
| Vertex rate per lane in a burst (bench_vertex_rate_pct) | at least 100 | 100 | run 20 sign-off, 9f26dae |
| Stream pass-through (bench_stream_latency_cycles) | at most 3 | 3 | run 20 sign-off, 9f26dae |
| Idle vertex pass-through (bench_vertex_latency_cycles) | at most 3 | 3 | run 20 sign-off, 9f26dae |
| Four instances in a row, RTL and final netlist | seams, settings and chain order match the model | pass on the changed RTL (CI) and on the final netlist (13,740 slots) | make row-sim (CI) and make row-sim-gate in run 20 |
| Line and branch coverage | at least 90% | 99.5% lines, 99.3% branches | run 20 sign-off, 9f26dae |
| Mutants caught, all and control | 85% and 70% | 100% and 95.0% (survivor 90: tb/README.rst, Mutants) | run 20 sign-off, 9f26dae |
| Vertex lanes | 1 or 2 | 1 | runs/2026-12-24_synthesis_lanes.rst, 8629d89 |
| Placed cells | about 31,000 planned; about 38,000 after correction | 39,289 placed, as release 1.2, 1,148 of them spare cells (53 now in use); 26,493 logic cells synthesized from the changed RTL | run 20 sign-off, 9f26dae |
| Outline | height 1.3 x width, 53% utilization, fixed at RTL freeze | 1573.44 x 2044.98 um, 53.2% | make check-floorplan-final in run 20 |
| Spare cell groups | every row point within about 150 um of a group | 82 groups, every row point within 139 um of one; the change uses 53 cells of 12 groups | make check-floorplan-final in run 20 |
| Setup at 115 MHz, slow corner, both modes | no negative slack | +0.271 ns in func (+0.417 ns in release 1.2), +13.66 ns in shift | run 20 sign-off, 9f26dae |
| Hold, every corner and mode | no negative slack | +0.026 ns (fast), +0.175 ns (typical), +0.240 ns (slow) | run 20 sign-off, 9f26dae |
| Slew and capacitance | Liberty's limits | no pin over, every corner and mode | run 20 sign-off, 9f26dae |
| Timing with the fill grounded, every corner and mode | setup, hold, slew and capacitance met | met: setup +0.184 ns at slow in func (+0.272 ns without fill), hold +0.085 ns at fast, no slew or capacitance pin over | make fill-timing in run 20 |
| Clock-pin slew, typical corner | at most 150 ps | 72.8 ps | run 20 sign-off, 9f26dae |
| Port registers against the mean clock arrival | within 500 ps | 87 ps | run 20 sign-off, 9f26dae |
| Clock insertion delay and skew over every register and SRAM, slow corner | at most 2.7 and 0.6 ns | 2.318 and 0.307 ns (0.126 ns at fast), as release 1.2 | make clock-report-final in run 20 |
| Chain port paths inside the macro, each corner | at most 3.3 ns | 2.405 ns slow, 1.471 ns typical, 0.974 ns fast | make check-ports in run 20 |
| Liberty models against the routed macro, each corner | within 250 ps | within 35 ps on 418 arcs at each corner | make check-ports in run 20 |
| Four-instance row from the models, slow and fast | setup and hold met, 0.4 ns skew both ways | worst setup +4.139 ns (slow), worst hold +0.692 ns (fast) | make row-timing in run 20 |
| Pin mirror on the LEF and the routed DEF | east mirrors west; north free | 155 pairs mirrored, 127 south, none north | make check-pins in run 20 |
| Static IR drop, fed at the chip's TopMetal2 crossings | at most 3% per rail | 0.125% (1.49 mV, VSS) | run 20 sign-off, 9f26dae |
| DC current density | the kit's limits | worst 0.724 of the limit (VSS Metal1, at minimum width) | make check-current-density in run 20 |
| Power, sustained workload | - | 32.8 mW | run 20 sign-off, 9f26dae |
| DRC: the kit's main rules, extra rules and density rules, with the fill | clean | clean but TM2.c (TopMetal2 density 0%; the command's fault, listed) | run 20 sign-off, 9f26dae |
| LVS, antennas, routing | clean | clean | run 20 sign-off, 9f26dae |
| Density by layer, global and lowest 800 um window | the kit's: Activ 35 to 55%, window 25 to 65%; metals 35 to 60%, window 25 to 75%; TopMetal1 25 to 70% | Activ 38.5% (window 34.5%), GatPoly 25.7%, Metal1 to Metal5 38.9 to 45.1% (lowest window 27.4%), TopMetal1 47.4%, TopMetal2 0% | make density-report in run 20 |
| Scan shift through eight chains, axi_clk at 40 and 80 ns | every bit | pass | make scan-shift in run 20 |
| No unknown control output after reset (four-state) | none | pass, ID read 0x56534502 | make four-state in run 20 |
| Chain protocol models | no error or deadlock | both pass | make model, e47b98c |

## Release 1.3

The change request: the firmware reads DROP_COUNT over long acquisitions to detect overload, and a
count that wraps at 2^32 reads as a small one after the wrap. DROP_COUNT (0x028) therefore holds at
0xFFFF_FFFF, a write still clears it, and a write that meets a drop leaves 1. The other counters
keep wrapping. ID (0x000) reads 0x56534502. Ports, pins, pin order, outline, the stream, the chain,
every other register, the latency and the port budgets are those of release 1.2 (Change record in
the specification).

How it is built:

- `eco/rtl.patch` and `eco/bench.patch` change copies of the frozen RTL and benches in
  build/eco/src (`make eco-src`), and `eco/design.json` names the copies. `make eco-synth`
  synthesizes the changed RTL for sign-off's equivalence check.
- `eco/change_list.txt`, written by `eco/spare_map.py` from release 1.2's final DEF, names every
  pin connection of the change: 53 spare cells of 12 groups, the nets they join and the pins they
  cut. The incrementer of release 1.2 forms no AND of the count without the drop event, so the
  change builds the 32-bit AND from spare gates and feeds the carry chain at its base and at bits
  12, 16 and 24 (runs/2026-12-26_metal_eco.rst).
- `make eco-change` applies the list to release 1.2's final database, routes only the changed nets
  and the clock trunk's nets, gives a net over the antenna ratio the input of an unused spare
  inverter (one net in run 20), and draws the metal fill again with the kit's rules. `make
  eco-final` writes the DEF, netlist, SPEF and GDS by the flow's own final stage.
- signoff/cauca_vse.toml judges the change's layout, with `[frozen]` against release 1.2's
  database (the same cells in the same places, Cont and TopVia1 to TopMetal2 unchanged) and goals
  of no cell added, removed, resized or moved.

The mask list (`make mask-list`, an XOR of each GDS layer against release 1.2's, run 20): Metal1
to Metal5 and Via1 to Via4 differ, with the change's wires and the metal fill drawn again around
them; Activ, GatPoly, Cont and every other front-end layer, TopVia1 and TopMetal1 are identical,
fill included. doc/integration.rst gives the XOR areas. On a GDS with one cell moved by one site,
the same check reports Activ, GatPoly, Cont and pSD and fails.

| View | File | Made by |
|---|---|---|
| GDS, with fill | build/views/cauca_vse.gds | `make views` (not committed) |
| LEF abstract, equal to release 1.2's | views/cauca_vse.lef | `make views copy-views` |
| Liberty, slow, typical and fast | views/cauca_vse_slow.lib, _typ.lib, _fast.lib | `make views copy-views` |
| netlist | build/views/cauca_vse.v | `make views` (not committed) |
| SPEF, one per corner | build/views/cauca_vse_slow.spef, _typ, _fast | `make views` (not committed) |
| SDC, one per mode | build/views/cauca_vse_func.sdc, _shift.sdc | `make views` (not committed) |
| pin order, equal to release 1.2's | views/pin_order.cfg | `make views copy-views` |

The committed views equal the rebuilt ones (sign-off's rebuilt check in run 20). Against release
1.2, the Liberty models' clock-to-output delays moved by at most 6 ps and their port constraints
by at most 21 ps, but for axi_resetn's setup constraint, which grew by 338 ps at the slow corner
since that input now reaches read data bit 1 through a spare mux (doc/integration.rst, Release
1.3 masks).

| Exit criterion | Result, run 20 |
|---|---|
| The macro signs off | not met: SIGNOFF OPEN on TM2.c alone, the command's fault |
| The pin-mirror check passes | pass: 155 pairs mirrored on the LEF and the routed DEF, no pin on the north edge |
| The models agree with the routed macro within 250 ps at each corner, and the row meets setup and hold at slow and fast | pass: the models agree within 35 ps at each corner, and the row meets setup (+4.139 ns at slow) and hold (+0.692 ns at fast) with 0.4 ns of skew both ways |
| The bench measures the three-cycle pass-through and sustains one sample per cycle with bursts of one vertex per lane per cycle | pass: 3 and 3 cycles, 100% sample rate, 100% vertex rate |

`signoff run --release` on the record commit 9f26dae, with its own output folder, ends SIGNOFF FAIL
with 30 checks passed, the record included, and drc failed on TM2.c, since a release allows
nothing pending. CI (.ci/run with an empty HOME) passed on clean clones of ca162dc, whose flow
inputs are those of the record, in 19 minutes, and of f435527 in 16 minutes.

What stays open:

- TM2.c. The macro cannot meet a global TopMetal2 density of 25% while TopMetal2 is the chip's, and
  the sign-off command has no setting for a layer that the block must not draw. The chip's
  TopMetal2 straps and fill over the row meet the rule.
- The saturation is checked by an own bench (`make drop-count-rtl`, `make drop-count-gate`), not
  by the sign-off command's bench, whose rules forbid a bench that reaches inside the design, and
  no counter in the command's bench can reach 2^32 events. The own bench preloads the counters by a
  deposit of one clock edge (tb/README.rst, Release 1.3).
- The change's own path is now the slowest of the macro: +0.271 ns at the slow corner from the
  DROP_COUNT write decode through the change's mux into the counter's ripple, against +0.417 ns
  for release 1.2's worst path.

## Release 1.2

Release 1.2 (run 19, record commit 0f3ef2c) is the routed and filled macro with 82 groups of spare
cells, metal fill on Metal1 to TopMetal1, Activ and GatPoly fill and decap cells. Its run records
are runs/2026-12-25_fill_and_spares.rst and runs/2026-12-26_fill_timing.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface reference, integration notes, design review record |
| rtl/ | SystemVerilog RTL, one module per file, with release 1.3's change to DROP_COUNT and ID |
| tb/ | self-checking top-level testbench, the saturation bench of DROP_COUNT, and the gate-level scan shift, four-state and row runs |
| model/ | Python reference model, test-case generator, Murphi models of the chain protocol |
| tests/ | model tests and the generated test cases |
| flow/ | constraints by mode, synthesis settings, the OpenROAD stages, views and own checks |
| eco/ | the stage and checks of a metal-only change on the released layout: change stage, change-list reader, start check, mask list |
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
| `make power-breakdown` | power by class of cell and the clock network's by unit, on sign-off's workload activity (`POWER_DB`, `POWER_SPEF`; an empty `POWER_SPEF` estimates a placed stage) |
| `make drop-count-rtl`, `drop-count-gate` | the saturation bench on the RTL and on a netlist (`DROP_NETLIST`, default the final one) |
| `make eco-src`, `eco-synth`, `eco-change`, `eco-final`, `check-start`, `mask-list` | a later metal-only change on build/flow's final layout, in build/eco: patched copies of the RTL and benches (`eco/*.patch`), their synthesis, the change list (`ECO_CHANGE_LIST`) applied to the final database, its final stage, the start's checksums (`ECO_START_SUMS`) and the XOR of each GDS layer against the start's |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and pin order in build/views |
| `make signoff` | everything from a clean checkout: the flow, views, the sign-off command and every own check (`check-floorplan-final`, `scan-shift`, `four-state`, `check-pins`, `check-current-density`, `clock-report-final`, `check-ports`, `row-timing`, `fill-timing-final`, `clock-report-filled`, `density-report-final`, `drop-count-rtl`, `drop-count-gate`), with `row-sim-gate` beside the sign-off command (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make fill-timing`, `fill-timing-final` | a final layout (`FLOW_BUILD`) timed at each corner and mode with its metal fill grounded and without it; fails where the filled layout misses setup, hold, slew or capacitance |
| `make clock-report-final`, `clock-report-filled` | insertion delay, skew and clock-pin slew of every register and SRAM clock pin on the final layout's extraction, and on fill-timing's extraction with the fill grounded |
| `make density-report`, `density-report-final` | a final GDS's density by layer, global and lowest and highest 800 um window |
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
