# cauca_vse

`cauca_vse` is the volumetric surface extractor of an underwater 3D imaging sonar, hardened as
one macro on IHP SG13G2 at 115 MHz. The beamformer stream enters on the west edge and leaves on the
east edge three cycles later. Each instance turns its band of 16 elevation beams into marching-cubes
vertices and adds them to a credit-based vertex chain that also runs west to east, so four instances
abut in a row. The design holds eight SRAM macros (plane buffers, seam buffer, cube FIFO), one vertex
lane and an AXI4-Lite register block.

![placed macro](runs/layout.png)

The design is not signed off. It is placed with a trial clock tree and not yet routed, and the open
items stand in signoff/pending. The placed count is a third above the planned 31,000 cells even at
one lane, the lower of the two lane counts the plan allows. The table gives each target with the
figure measured so far.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function: self-checking bench, nine runs | every run passes | 9 of 9 pass | sign-off bench, adcd302 |
| Sustained stream rate (bench_sample_rate_pct) | at least 100 | 100 | sign-off bench, adcd302 |
| Vertex rate per lane in a burst (bench_vertex_rate_pct) | at least 100 | 100 | sign-off bench, adcd302 |
| Stream pass-through (bench_stream_latency_cycles) | at most 3 | 3 | sign-off bench, adcd302 |
| Idle vertex pass-through (bench_vertex_latency_cycles) | at most 3 | 3 | sign-off bench, adcd302 |
| Line and branch coverage | at least 90% | 99.5% lines, 99.3% branches | sign-off coverage, adcd302 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95.0% | sign-off mutants, adcd302 |
| Vertex lanes | 1 or 2 | 1 | runs/2026-12-24_synthesis_lanes.rst, 8629d89 |
| Placed cells | about 31,000, at most 62,000 | 41,658 after the trial tree | trial 2 clock tree, adcd302 |
| Utilization | 53% | 53.0% after the trial tree | trial 2 clock tree, adcd302 |
| Setup at 115 MHz, slow corner | no negative slack | -0.902 ns, TNS -4.52 ns (estimated parasitics) | trial 2 clock tree, adcd302 |
| Hold, slow and fast corners | no negative slack | +0.133 and +0.022 ns (estimated parasitics) | trial 2 clock tree, adcd302 |
| Clock insertion delay, slow corner | at most 2.7 ns | 2.222 ns | trial 2 clock tree, adcd302 |
| Clock skew, slow corner | at most 0.6 ns | 0.453 ns | trial 2 clock tree, adcd302 |
| Pin mirror, pin sides, macro orientation | east mirrors west; north free | passes on the placed database | flow check-floorplan, e712f09 |
| Chain protocol models | no error or deadlock | both pass | make model, e47b98c |
| Static IR drop | at most 3% per rail | not run | - |
| DRC and LVS | clean | not run | - |
| Routed timing, models against the routed macro, four-instance row | as specified | not run | - |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface reference, design review record |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model, test-case generator, Murphi models of the chain protocol |
| tests/ | model tests and the generated test cases |
| flow/ | constraints by mode, synthesis settings and the OpenROAD stages |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | run table, run records and the layout picture |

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
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages; each saves its database under build/flow |
| `make signoff` | the whole sign-off run |

build/ is a link to a folder under /var/cache on the development machine. The flow recreates it
as a plain folder elsewhere.
