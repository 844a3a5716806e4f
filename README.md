# cauca_vse

`cauca_vse` is the volumetric surface extractor of an underwater 3D imaging sonar, hardened as
one macro on IHP SG13G2 at 115 MHz. The beamformer stream enters on the west edge and leaves on the
east edge three cycles later. Each instance turns its band of 16 elevation beams into marching-cubes
vertices and adds them to a credit-based vertex chain that also runs west to east, so four instances
abut in a row. The design holds eight SRAM macros (plane buffers, seam buffer, cube FIFO), one vertex
lane and an AXI4-Lite register block.

![routed macro: SRAMs, pins and cells coloured by unit](runs/layout.png)

Release 1.5 is release 1.4 with one repair in the stream tap and two in the flow's last stages.
After rst_n a plane is captured only once header indices 0, 1 and 2 of one plane have been seen,
so no plane takes an azimuth that was latched before a reset (specification, Stream tap). The bench
runs restart_sine and restart_cosine cover it: they fail on release 1.4's tap and pass on the
repaired one. The 5_4_drive stage now routes the double-width clock trunk again whole, as the ECO
rounds do, and every ECO stage stops unless each trunk net joins all of its pins. A new stage,
5_4_antenna, puts a diode beside each gate pin still over an antenna rule. Release 1.5 was built
from an empty build folder (run 25) and `make signoff SIGNOFF_FLAGS=--record` (record commit
6cf644a) ends SIGNOFF OPEN: 29 checks pass and drc is open on TM2.c alone, the command's fault
listed since release 1.2. So the macro is not signed off. The project's floorplan check and drop-in
check fail, as in release 1.4, and stay listed (What stays open, below). The table gives each
target with the figure of run 25 unless the row names another run.

The bench has had a twelfth run since 8f8868c: its workload test on the drop case, which accepts
plane 0's entry and so checks the volume-start bit of plane 0's and plane 1's markers
(tb/README.rst, Planted faults). Run 26 rebuilt release 1.5 from an empty build folder on 08df71c,
whose RTL and flow are run 25's, in 2.6 hours. `make signoff` gave run 25's figures, and the
command's record check passed against runs/signoff.csv. It ends SIGNOFF OPEN with 31 checks passed,
now including the faults check, and drc open on TM2.c alone.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function: self-checking bench, twelve runs on the RTL and its netlists | every run passes | pass (bench 16 of 16 items, gatesim 24 of 24) | run 26 sign-off, 08df71c |
| Planted faults (tests/faults) | each fails its named run | 1 of 1 caught: the volume-start fault fails the workload run on the drop case | run 26 sign-off, 08df71c |
| Stream tap after a reset between header words (restart_sine, restart_cosine) | plane not captured, as the model | pass; both runs fail on release 1.4's tap (`make bench` on d623ad7 with the old tap) | run 25 sign-off, 6cf644a |
| DROP_COUNT holds at 0xFFFF_FFFF; a clear with a drop gives 1; ID 0x56534502 | as specified (release 1.3) | pass on the RTL and on the final netlist: DROP_COUNT held 0xFFFF_FFFF through at least 534 drops, a clear that met a drop counted it | make drop-count-rtl and drop-count-gate in run 25 |
| Equivalence of the layout with the RTL and its synthesized netlist | proved | pass (equiv, rtl) | run 25 sign-off, 6cf644a |
| Power, sustained workload at 115 MHz, typical corner | at most 27.9 mW (release 1.4) | 23.02 mW, of which the clock network 11.99 mW (release 1.4: 23.29 and 12.23 mW) | run 25 sign-off, 6cf644a |
| Drop-in: abstract and pin order of release 1.3 | equal | pin order equal; the LEF differs in the antenna areas of 29 pins (listed) | make check-drop-in in run 25 |
| Sustained stream rate (bench_sample_rate_pct) | at least 100 | 100 | run 25 sign-off, 6cf644a |
| Vertex rate per lane in a burst (bench_vertex_rate_pct) | at least 100 | 100 | run 25 sign-off, 6cf644a |
| Stream pass-through (bench_stream_latency_cycles) | at most 3 | 3 | run 25 sign-off, 6cf644a |
| Idle vertex pass-through (bench_vertex_latency_cycles) | at most 3 | 3 | run 25 sign-off, 6cf644a |
| Four instances in a row, RTL and final netlist | seams, settings and chain order match the model | pass on the RTL (CI) and on the final netlist (ROW PASS, 133,364 cycles) | make row-sim (CI) and make row-sim-gate in run 25 |
| Line and branch coverage | at least 90% | 99.5% lines, 99.3% branches | run 25 sign-off, 6cf644a |
| Mutants caught, all and control | 85% and 70% | 100% (30 of 30) and 95.0% (19 of 20; survivor 90: tb/README.rst, Mutants) | run 25 sign-off, 6cf644a |
| Vertex lanes | 1 or 2 | 1 | runs/2026-12-24_synthesis_lanes.rst, 8629d89 |
| Placed cells | about 31,000 planned; about 38,000 after correction | 38,201 placed, 1,148 of them spare cells; 26,385 logic cells synthesized | run 25 sign-off, 6cf644a |
| Outline | height 1.3 x width, 53% utilization, fixed at RTL freeze | 1573.44 x 2044.98 um, as release 1.3; utilization 52.4%, under the floorplan check's 53% within 0.5 points (listed) | run 25 sign-off and make check-floorplan-final |
| Spare cell groups | every row point within about 150 um of a group | 82 groups, every row point within 139 um of one; 787 leaf clock nets with room for a spare flop, at most 634 um from a group | make check-floorplan-final in run 25 |
| Setup at 115 MHz, slow corner, both modes | no negative slack | +0.517 ns in func, +13.41 ns in shift | run 25 sign-off, 6cf644a |
| Hold, every corner and mode | no negative slack; at least +0.1 ns at fast (release 1.4) | +0.105 ns (fast, east_st_mag[10] output), +0.199 ns (typical), +0.347 ns (slow) | run 25 sign-off, 6cf644a |
| Slew and capacitance | Liberty's limits | no pin over, every corner and mode | run 25 sign-off, 6cf644a |
| Timing with the fill grounded, every corner and mode | setup, hold, slew and capacitance met | met: setup +0.302 ns at slow in func (+0.517 ns without fill), hold +0.115 ns at fast, no slew or capacitance pin over | make fill-timing in run 25 |
| Clock-pin slew, typical corner | at most 150 ps | 67.9 ps | run 25 sign-off, 6cf644a |
| Port registers against the mean clock arrival | within 500 ps | 210 ps | run 25 sign-off, 6cf644a |
| Clock insertion delay and skew over every register and SRAM, slow corner | at most 2.7 and 0.6 ns | 2.357 and 0.522 ns, the same before and after 5_4_drive (release 1.4: 2.508 and 0.515 ns); 2.477 and 0.509 ns with the fill grounded | make clock-report-final and clock-report-filled in run 25 |
| Chain port paths inside the macro, each corner | at most 3.3 ns | 2.539 ns slow, 1.551 ns typical, 1.016 ns fast | make check-ports in run 25 |
| Liberty models against the routed macro, each corner | within 250 ps | within 28 ps at each corner | make check-ports in run 25 |
| Four-instance row from the models, slow and fast | setup and hold met, 0.4 ns skew both ways | worst setup +3.704 ns (slow), worst hold +0.726 ns (fast), with 0.4 ns of skew both ways | make row-timing in run 25 |
| Pin mirror on the LEF and the routed DEF | east mirrors west; north free | 155 pairs mirrored on the LEF and the routed DEF, 127 south, none north | make check-pins in run 25 |
| Static IR drop, fed at the chip's TopMetal2 crossings | at most 3% per rail | 0.066% (0.79 mV) | run 25 sign-off, 6cf644a |
| DC current density | the kit's limits | worst 0.407 of the limit (VSS Metal1) | make check-current-density in run 25 |
| DRC: the kit's main rules, extra rules and density rules, with the fill | clean | clean but TM2.c (TopMetal2 density 0%; the command's fault, listed) | run 25 sign-off, 6cf644a |
| LVS, antennas, routing | clean | clean | run 25 sign-off, 6cf644a |
| Density by layer, global and lowest 800 um window | the kit's: Activ 35 to 55%, window 25 to 65%; metals 35 to 60%, window 25 to 75%; TopMetal1 25 to 70% | Activ 38.4% (window 34.5%), GatPoly 25.9%, Metal1 to Metal5 38.9 to 46.0% (lowest window 27.5%), TopMetal1 47.4%, TopMetal2 0% | make density-report in run 25 |
| Scan shift through eight chains, axi_clk at 40 and 80 ns | every bit | pass | make scan-shift in run 25 |
| No unknown control output after reset (four-state) | none | pass | make four-state in run 25 |
| Chain protocol models | no error or deadlock | both pass | make model, e47b98c |

Run 25 took 3.4 hours from an empty build folder to the final layout, with detailed routing and
the ECO rounds on 13 threads. Every stage up to 5_4_drive gave the figures of run 24, which had run
them on 8 threads and was cut off in 5_4_drive. The clock tree measured 2.357 ns of insertion and
0.522 ns of skew at the slow corner both before and after 5_4_drive, so the stage no longer moves
it now that it routes the trunk whole. Release 1.4's stage, which kept the trunk's wires, had
raised insertion from 2.384 to 2.508 ns while its buffers sat on data nets alone, and hold at the
fast corner fell from +0.120 to +0.058 ns with it. Run 23's database no longer exists, so that rise
was not traced wire by wire. Sign-off's antenna check failed on run 25's first final layout, on one
gate whose five diodes had been joined to its net above its own Metal2. The 5_4_antenna stage
cured it (runs/2026-12-27_tap_reset.rst).

The Liberty models are those of a new layout. Against release 1.4's (`make liberty-diff
RELEASE_BEFORE=500f12e`), clock-to-output delays moved by up to 1.03 ns at the slow corner
(east_vx_data[101]), setup constraints by up to 0.97 ns (s_axi_awvalid) and hold constraints by up
to 0.85 ns (rst_n), the clock-tree latencies by up to 0.14 ns and output transitions by at most
25 ps. The row from the new models meets setup and hold (table). The pin order, pins, layers and
obstructions are release 1.3's, and the abstract differs from it in the antenna areas of 29 pins.

| Exit criterion | Result, run 25 |
|---|---|
| The macro signs off | not met: SIGNOFF OPEN on TM2.c alone, the command's fault; the project's floorplan and drop-in checks fail on utilization and antenna areas (listed) |
| The pin-mirror check passes | pass: 155 pairs mirrored on the LEF and the routed DEF, 127 pins south, none north |
| The models agree with the routed macro within 250 ps at each corner, and the row meets setup and hold at slow and fast | pass: the models agree within 28 ps at each corner, and the row meets setup (+3.704 ns at slow) and hold (+0.726 ns at fast) with 0.4 ns of skew both ways |
| The bench measures the three-cycle pass-through and sustains one sample per cycle with bursts of one vertex per lane per cycle | pass: 3 and 3 cycles, 100% sample rate, 100% vertex rate |

CI (.ci/run with an empty HOME) passed on clean clones of da040f1 in 23 minutes and of the record
commit 6cf644a in 27 minutes. `signoff run --release` on 578f036, whose flow inputs and views are
the record's, with its own output folder: SIGNOFF FAIL with 30 checks passed, the record included,
and drc failed on TM2.c, since a release allows nothing pending.

What stays open (signoff/pending):

- TM2.c, as in releases 1.2 to 1.4. The macro cannot meet a global TopMetal2 density of 25% while
  TopMetal2 is the chip's, and the sign-off command has no setting for a layer that the block must
  not draw.
- The project's floorplan check reads utilization 52.4% against 53% within 0.5 points. The outline
  is fixed at RTL freeze and kept for the drop-in, and release 1.4's tree has 845 fewer cells than
  release 1.3's, so no cell is added to restore the figure.
- The abstract differs from release 1.3's in the antenna areas of 29 pins (`make check-drop-in`):
  15 pins gained an antenna diode and 7 lost one, 6 chain outputs have smaller port buffers from
  timing repair, and rst_n's gate area is 0.109 instead of 0.725 um2. Pins, layers, places,
  obstructions and pin order are equal. A chip that checks antennas against the abstract reads
  these figures again.

## Release 1.4: power

Release 1.4 (run 23, record commit 500f12e) is release 1.3's design at lower power, with the same
function, registers, ID, ports, pins, pin order and outline. It changes the clock tree alone
(specification, Power). Release 1.3's tree builder, offered sg13g2_buf_8 and sg13g2_buf_16, had used sg13g2_buf_16 for all of its 501 buffers and added
224 dummy loads, and 805 balance buffers held the free registers back to the gated ones. Release
1.4's tree uses sg13g2_buf_8 and sg13g2_buf_4 below its sg13g2_buf_16 root, adds no dummy loads,
and delays each branch's register tree at its root by the clock gate's delay. Its balance buffers
stand at their sink's pin: release 1.3's stood at the first sink's cell corner, which for an SRAM
clock pin is 386 um away at the core's west edge, and most of its 805 came from that. The gates,
their copies and the RTL stay as they were, since the workload keeps the free registers and the
lane's gated ones busy in every cycle. Power by class of cell (`make power-breakdown` on sign-off's
database, SPEF and workload activity):

| Class | Release 1.3, run 20 (mW) | Release 1.4, run 23 (mW) | Change (mW) |
|---|---|---|---|
| tree buffers | 13.07 (545 cells) | 7.85 (568) | -5.22 |
| dummy loads | 0.99 (224) | 0 (0) | -0.99 |
| balance buffers | 3.77 (805) | 0.32 (72) | -3.45 |
| clock gates | 1.71 (684) | 1.71 (687) | +0.00 |
| gate drive buffers | 2.22 (684) | 2.32 (687) | +0.10 |
| flip-flops | 10.36 (4,579) | 10.37 (4,579) | +0.01 |
| SRAMs | 0.04 (8) | 0.04 (8) | +0.00 |
| other logic | 0.58 | 0.61 | +0.03 |
| decap and fill leakage | 0.07 | 0.07 | +0.00 |
| total | 32.80 | 23.29 | -9.51 |

In sign-off's own split for run 23 the clock network draws 12.23 mW (21.78 mW in run 20), the
flip-flops 10.37 mW and the logic 0.65 mW. The clock network's power by unit is in
runs/2026-12-26_power.rst.

Run 23 ended SIGNOFF OPEN on TM2.c alone, with hold at the fast corner +0.058 ns against the
release's 0.1 ns, utilization 52.5% and an abstract that differed from release 1.3's in the antenna
areas of 60 pins. Its figures are in runs/2026-12-26_power.rst.

## Release 1.3

Release 1.3 (run 20, record commit 9f26dae) is release 1.2 with a metal-only change from its spare
cells: DROP_COUNT holds at 0xFFFF_FFFF instead of wrapping, and ID reads 0x56534502. Its figures and
mask list are in runs/2026-12-26_metal_eco.rst and doc/integration.rst. It is built from its own
record commit, in a worktree beside this checkout:

    git worktree add ../cauca_vse-1.3 9f26dae
    cd ../cauca_vse-1.3
    make signoff          # release 1.2's flow, the change in build/eco, views, sign-off

This was run here, without the last step: `make eco-final check-start` in a worktree of 9f26dae
with an empty build folder rebuilt release 1.2 (check-start PASS, run 19's checksums) and then the
change. The change's DEF and database equal run 20's byte for byte, and the XOR of every layer of
the two GDS files is empty (eco/mask_list.py: nothing changed). The sign-off command was not run
on that rebuild.

The change stage of release 1.3 (eco/) stays for a later metal-only change on release 1.4. `make
eco-change` applies a change list (`ECO_CHANGE_LIST`) to build/flow's final database, routes only
the changed nets and draws the metal fill again, `make eco-final` writes its views, `make
check-start` compares the start with the release's checksums (`ECO_START_SUMS`) and `make
mask-list` gives the XOR of each GDS layer against the start's. Release 1.3's change list, spare
map, patches and sign-off configuration were written for release 1.2's netlist and stay in its
record commit: a later change writes its own, and its sign-off configuration takes a `[frozen]`
table as release 1.3's did. These targets have not been run on release 1.4.

## Release 1.2

Release 1.2 (run 19, record commit 0f3ef2c) is the routed and filled macro with 82 groups of spare
cells, metal fill on Metal1 to TopMetal1, Activ and GatPoly fill and decap cells. Its run records
are runs/2026-12-25_fill_and_spares.rst and runs/2026-12-26_fill_timing.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface reference, integration notes, design review record |
| rtl/ | SystemVerilog RTL, one module per file, with release 1.3's change to DROP_COUNT and ID and release 1.5's tap repair |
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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the RTL row simulation, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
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
