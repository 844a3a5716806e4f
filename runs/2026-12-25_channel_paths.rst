Channel paths fixed before routing
==================================

Run 9 ended with setup at -0.685 ns and 29 slew and 24 capacitance misses at the slow corner, all on
the wires between the SRAM channels, the classifier and the plane buffer's request registers. The
ECO could only resize the gates on them (RSZ-0075 on extracted parasitics). Runs 10 and 11 take on
the three causes before routing: the estimates, the weak drivers and the distance. Timing figures
are at the slow corner in functional mode (scan_en held at 0) unless a line says otherwise.

Estimates
---------

Every stage before routing estimated wires with the platform's nominal layer RC for both corners.
``make rc-fit`` (flow/scripts/rc_fit.tcl and rc_fit.py) compares, net by net on the routed layout
of run 9 (5_2_route, commit 9000f2c), the placement and global-route estimates with the SPEF
extracted from the same wires, and fits each layer's capacitance and resistance and each via's
resistance to the routed lengths by least squares, over all 41,038 nets. A fit to the 5,363 nets
with a pin in an SRAM channel alone differs from it by under 9%. The fit, typical corner::

    all nets: capacitance rms error 4.72 fF, resistance rms error 1.0 ohm
      Metal2       562.7 mm  C 0.1425 fF/um  R 0.4391 ohm/um
      Metal3       880.7 mm  C 0.1633 fF/um  R 0.4415 ohm/um
      Metal4       594.5 mm  C 0.1606 fF/um  R 0.4363 ohm/um
      Metal5       671.8 mm  C 0.1861 fF/um  R 0.4401 ohm/um
      Via1        123015 cuts  R 20.080 ohm
      Via2        107844 cuts  R 20.058 ohm
      Via3         23365 cuts  R 20.016 ohm
      Via4         12069 cuts  R 20.120 ohm
    placement, signal nets (38893): per um of Steiner length C 0.1994 fF/um (nominal 0.1731), R 1.3669 ohm/um
    placement, clock nets (2145): per um of Steiner length C 0.1428 fF/um (nominal 0.1261), R 1.8544 ohm/um

The platform gives Metal5 0.0857 fF/um, half the fitted value, and wire resistance of 0.63 to
2.5 ohm/um where extraction gives 0.44, with 2 ohm a via where extraction gives 20.
flow/scripts/layer_rc.tcl holds the fit at each corner (capacitance times 1.12 at slow and 0.88 at
fast, as sign-off extracts) and is read by every stage. Against the slow corner's extraction of the
same wires::

    estimate / extraction            all nets C  channel nets C  all nets R
    nominal placement                0.812       0.636           0.784
    nominal global route             0.884       0.785           0.824
    fitted placement                 1.048       0.822           0.911
    fitted global route              1.052       0.996           1.292

By net length the fitted global-route estimate is within 3% on nets over 50 um and reads nets under
25 um 23 to 65% high. The 20 worst endpoints at global route on the fitted estimates, against the
extracted slack of the same layout::

    endpoint                                                 global route  extracted  difference
    u_cube_classifier.cube_case[2]$_SDFFE_PN0P_/D            -1.427  -1.709   0.282
    u_cube_classifier.cube_case[5]$_SDFFE_PN0P_/D            -1.390  -1.616   0.226
    u_plane_buffer.pack[24]$_SDFFE_PN0P_/D                   -1.274  -1.389   0.115
    u_plane_buffer.pack[31]$_SDFFE_PN0P_/D                   -1.262  -1.315   0.053
    u_plane_buffer.pack[26]$_SDFFE_PN0P_/D                   -1.192  -1.288   0.096
    u_cube_classifier.cube_case[1]$_SDFFE_PN0P_/D            -1.013  -1.363   0.350
    u_cube_fifo.read_pointer[8]$_SDFFE_PN0P_/D               -1.009  -0.523  -0.486
    u_cube_fifo.read_pointer[7]$_SDFFE_PN0P_/D               -0.996  -0.484  -0.512
    u_cube_fifo.read_pointer[6]$_SDFFE_PN0P_/D               -0.936  -0.470  -0.466
    u_cube_fifo.read_pointer[5]$_SDFFE_PN0P_/D               -0.742  -0.289  -0.453
    gen_lane[0].u_vertex_lane.s7_cos_low[25]$_SDFF_PN0_/D    -0.727   0.020  -0.747
    u_plane_buffer.request_write[0]$_SDFF_PN0_/D             -0.638  -1.085   0.447
    u_cube_classifier.cube_corners[20]$_SDFFE_PN0P_/D        -0.594  -0.783   0.189
    u_plane_buffer.pack[25]$_SDFFE_PN0P_/D                   -0.593  -0.678   0.085
    u_cube_fifo.u_fq2.u_macro/B_MEN                          -0.566  -0.299  -0.267
    u_cube_classifier.cube_corners[18]$_SDFFE_PN0P_/D        -0.532  -0.890   0.358
    u_cube_fifo.read_pointer[4]$_SDFFE_PN0P_/D               -0.528  -0.058  -0.470
    gen_lane[0].u_vertex_lane.s7_cos_high[24]$_SDFF_PN0_/D   -0.516  -0.619   0.103
    u_vertex_chain.merge_data[51]$_SDFF_PN0_/D               -0.506  -0.266  -0.240
    u_vertex_chain.merge_data[53]$_SDFF_PN0_/D               -0.503  -0.431  -0.072

The nominal estimate put the worst endpoint at -0.194 ns, and the channel paths were not among its
20 worst. With the fit every channel path is among them, but the goal of 0.15 ns is not met: 6 of
the 20 come within it, and the mean difference is 0.30 ns. Three things remain. The clock tree reads
about 0.2 ns later at launch than extracted (read_pointer[8]: 2.188 against 2.019 ns), since the
trunk's double spacing and the clock nets' sparse neighbours extract lower than the layer fit, and
the estimate takes one RC a layer for every net. Short nets read high, which makes the FIFO
pointer and lane paths pessimistic by up to 0.75 ns. Single channel wires read up to 23% low
(_46122_ drives 0.223 pF estimated, 0.255 pF extracted), which leaves the classifier paths up to
0.35 ns optimistic.

Repair before routing and units at the channel mouths
------------------------------------------------------

Placement now repairs setup after repair_design, the tree stage runs repair_design after hold
repair, and the channel blockages are lifted after global placement so that the channel wires'
buffers can be legalized inside the channels. Run 10 has these changes with the units placed free.
Run 11 also holds the plane buffer's write and request registers at the column boundary between the
two pb channel mouths, and the classifier's registers between the lower pb mouth and the upper fq
mouth, during global placement.

===================================== ================ ================
Functional setup, worst / total (ns)  run 10           run 11
===================================== ================ ================
placed, placement estimate            -0.192 / -0.89   -0.013 / -0.01
clock tree, placement estimate        -0.108 / -0.14   -0.055 / -0.06
global route, after repair            -0.347 / -0.53   -0.117 / -0.36
hold at global route, fast            -0.282           -0.146
cells after global route              42,241           41,754
===================================== ================ ================

Repair at global route reached +0.014 ns in both runs, and antenna repair and fill gave some of it
back. In run 10 the worst paths left were the lane's (s7_cos_low[25]), in run 11 a lane path,
cube_case[2] and a request address at -0.117 to -0.080 ns. Run 10 was stopped in detailed routing,
since run 11 was better in every figure at global route.

Register-to-register path lengths between units on the placed design (``make crossings``,
Manhattan distance pin to pin along the worst path to each endpoint)::

    run 10  plane buffer channels to classifier        30 endpoints, median 1650 um, longest 2163 um, 26 over 1 mm
    run 10  return detector to plane buffer requests   44 endpoints, median  534 um, longest 1315 um,  1 over 1 mm
    run 10  classifier to cube FIFO                   127 endpoints, median 1737 um, longest 2534 um, 102 over 1 mm
    run 11  plane buffer channels to classifier        30 endpoints, median 1295 um, longest 1612 um, 28 over 1 mm
    run 11  return detector to plane buffer requests   45 endpoints, median  628 um, longest  683 um,  0 over 1 mm
    run 11  classifier to cube FIFO                   103 endpoints, median  884 um, longest 1181 um,  3 over 1 mm

The paths from the capture registers to the classifier still run over 1 mm, since the pb0/pb1
channel's mouth is 900 um above the classifier's point and a capture register can sit 800 um west of
its mouth. They close at global route, so no register stage was added at the channel mouth.

Channel rows
------------

Density of the five open rows along each SRAM pin edge and of the channel interiors, placed
(``make crossings``, which also writes it)::

    run 9   rows along the SRAM edges   40 to 69%, 272 to 309 tie cells of 460 to 755 cells a strip
    run 10  rows along the SRAM edges   38 to 65%, interiors 0.2 to 2.2% (repair buffers)
    run 11  rows along the SRAM edges   41 to 61%, interiors 0.0 to 1.3%

Nearly half the cells in these rows are tie cells for the scan flops' reset pins. The rows had room
for the repairs, so no partial blockage was needed.

Clock wires in the ECO
----------------------

The ECO of run 9 routed every clock net again, since kept clock wires had come out open. On run 9's
routed database with the clock wires kept, a connectivity check of every net after each step found
nothing open before detailed routing: 2,141 of 2,145 clock nets were kept, and the other four were
routed again because repair resized a flop on each. After the first detailed routing four nets were
open, all on the double-width trunk rule (clk_trunk_2 and three channel delay nets). The router had
rewritten each and left a Metal4 or Metal5 segment missing where the rewritten part ended, with no
error. It rewrote 164 other kept nets, on other rules or none, and all came out connected. The
cut-off gates were the trunk's antenna violations, and one net (clk_channel_delay_11) stayed open to
the end, the DRT-0206 of run 9's second round. The ECO now routes again only the nets on a rule
that widens wires (the 25 trunk nets) and keeps every other clock wire. On run 9's database::

                                      before ECO   every clock net rerouted   trunk rerouted
    clk skew / insertion (ns)         0.620 / 2.431   0.591 / 2.399            0.589 / 2.400
    axi_clk skew / insertion (ns)     0.053 / 2.060   0.048 / 2.053            0.053 / 2.059
    setup worst / total (ns)          -1.718 / -27.37 -0.685 / -2.98           -0.700 / -2.44
    hold, fast (ns)                   -0.087          +0.034                   +0.032
    nets routed again                 -               2,538                    422

The skew is set by the SRAM clock pins of u_pb3 (latest) and u_pb2 (earliest) in every column, not
by the kept wires, so keeping them gains no skew margin. The run took as long as before.

Run 11 after routing
--------------------

On the flow's extraction of run 11's routed layout the ECO found no functional setup path under its
0.1 ns margin, and routed skew at the slow corner was 0.338 ns with 2.345 ns of insertion (0.591 and
2.399 ns in run 9). ``signoff run --only slack,clocks,electrical`` on the ECO's result still failed::

    FAIL  slack        29 of 30 items passed, 45 s
            fail setup/func/slow_1p08V_125C: -0.86449 ns (at least 0), core_rst_n$_DFF_P_/Q to u_vertex_dispatch.lane_az_sin_inside[0]$_SDFF_PN0_/D; 54 of 10189 endpoints miss, by 20.45 ns in all
    FAIL  electrical   11 of 19 items passed, 45 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_cube_fifo.u_fq2.u_macro/B_ADDR[4] 0.6608 ns (at most 0.5952), u_cube_fifo.u_fq2.u_macro/A_ADDR[6] 0.6364 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst fanout26190/X 373.7 fF (at most 300), hold26050/X 316 fF (at most 300)
    PASS  clocks       16 of 16 items passed, 88 s

Antenna diodes count as loads, so they had put 14 nets over the fanout limit of 8 (load_slew23442
drove 5 loads and 5 diodes), most of them in the core reset's tree. The ECO's repair_design split
them with sg13g2_buf_1 buffers, whose new nets carry no parasitics until routed, and after routing
fanout26192 drove 299 fF at 1.47 ns a stage. Barring sg13g2_buf_1 and sg13g2_buf_2 made it take
sg13g2_dlygate4sd3_1 instead (2.14 ns a stage, -2.148 ns). With only sg13g2_buf_8 and sg13g2_buf_16
allowed, functional setup on the flow's extraction was +0.186 ns, but hold at the fast corner was
-0.037 ns at u_fq2's A_DIN[4]: a net split by a new buffer keeps the whole old net's parasitics on its
first part until routed, so the hold repair saw that path slower than it routed. The five SRAM
address pins over the slew limit and five hold buffers at 300 to 316 fF had been repaired at global
route just to the limit. Run 12 repairs slew and capacitance at global route with 15% margin and
hold in the ECO with 0.1 ns.

Tie cells
---------

The floorplan gives every tied pin a tie cell of its own: 6,220 in run 11 (45,142 um2, 1.45% of the
core), mostly sg13g2_tiehi on the reset pins of scan flops without a reset. With the fitted
estimates the tree and repairs had grown, and run 11's routed utilization was 53.64%, outside the
0.5-point band of check-floorplan-final. The placement stage now lets each tie cell drive up to 8
pins within 20 um, which removes 3,725 of them.

Run 12
------

Run 12 adds the shared tie cells, the margins at global route and the ECO's larger buffers to run
11, from the same global placement. Functional setup was -0.084 ns after the tree and -0.057 ns at
global route, and 6 slew and 11 capacitance misses reached the ECO (21 and 23 in run 11). The open
rows along the SRAM edges held 31 to 52% after placement, 82 to 101 of their cells tie cells.
Sign-off's slack and clocks checks passed on the ECO's result, electrical did not::

    FAIL  electrical   15 of 19 items passed, 32 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_cube_fifo.u_fq2.u_macro/B_MEN 0.6229 ns (at most 0.5952), u_cube_fifo.u_fq2.u_macro/B_REN 0.6227 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_plane_buffer.gen_capture[1].word[44]$_SDFF_PN0_/Q 316.7 fF (at most 300)
    PASS  slack        30 of 30 items passed, 32 s
    PASS  clocks       16 of 16 items passed, 70 s

repair_design had left all four unchanged: the two u_fq2 pins hang on one sg13g2_buf_4 over
0.25 pF, and the capture register is a sg13g2_sdfrbpq_1. The ECO now takes the driver of every pin
still over a limit up one drive strength. A second ECO with that step fixed those four, but
B_ADDR[6], at 0.584 ns before the ECO, came out at 0.5977 ns, and hold at the slow corner missed by
0.018 ns at u_fq2's A_DIN[8]::

    FAIL  electrical   17 of 19 items passed, 33 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_cube_fifo.u_fq2.u_macro/B_ADDR[6] 0.5977 ns (at most 0.5952)
    FAIL  slack        28 of 30 items passed, 33 s
            fail hold/func/slow_1p08V_125C: -0.017779 ns (at least 0), u_cube_fifo.write_data[72]$_SDFFE_PN0P_/Q to u_cube_fifo.u_fq2.u_macro/A_DIN[8]; 1 of 10189 endpoints miss, by 0.01778 ns in all

The ECO therefore also upsizes the drivers of SRAM inputs over 0.5 ns, and repairs hold with
0.2 ns.

Run 13, sign-off
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 6e20621 with an empty build
folder. Every stage up to global route gave the same reports as run 12, and the flow took 44 minutes
from synthesis to the final stage (4 threads, 8 for routing). The sign-off command ended::

    PASS  electrical   19 of 19 items passed, 45 s
    PASS  slack        30 of 30 items passed, 45 s
    PASS  clocks       16 of 16 items passed, 93 s
    PASS  lvs          12 of 12 items passed, 434 s
    PASS  gatesim      18 of 18 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1013 s
    SIGNOFF PASS cauca_vse: 30 passed; not applicable: frozen, levels, faults, record

=================================== ================== ==================
Slow corner unless stated           run 9 (9000f2c)    run 13 (6e20621)
=================================== ================== ==================
setup, functional mode              -0.685 ns          +0.153 ns
hold, fast corner                   +0.034 ns          +0.100 ns
slew and capacitance misses         29 and 24          0 and 0
clk skew / insertion (routed)       0.591 / 2.399 ns   0.449 / 2.476 ns
clock-pin slew, typical             67.8 ps            76.6 ps
placed cells                        41,082             38,424
utilization                         53.15%             52.9%
power, sustained workload           31.5 mW            33.1 mW
=================================== ================== ==================

The worst setup path now runs from a pb0 byte-select copy to the classifier's cube_case[5]. The
ECO's first round put in 21 buffers and 317 hold buffers and upsized seven drivers, and its second
round 7 hold buffers. Every project check passed in the same run: check-floorplan-final (52.9%),
scan-shift, four-state, check-pins, check-current-density (0.674 of the limit), clock-report-final,
check-ports (models within 37 ps), row-timing and row-sim-gate.

runs/signoff.csv was then committed (a0bcb7e), and ``signoff run --release`` on a clean checkout of
that commit, reading run 13's build folder, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cauca_vse: 31 passed; not applicable: frozen, levels, faults

Not done: the release run notes that the kit's extra DRC rules were not run, since the macro has
over 10,000 cells. Metal density is not checked and the GDS has no fill, two buffers that the ECO added drive
nothing, and the global-route estimate still misses the extracted slack of run 9's 20 worst
endpoints by 0.30 ns on average (above).
