First routed layout and first full sign-off
============================================

Three runs took the macro from the trial clock tree to a routed, streamed layout and the first full
``signoff run``. Timing figures are at the slow corner unless a line says otherwise.

Run 3: the lane fix and the first routed layout
-----------------------------------------------

The elevation-table select moved one stage earlier in the lane, and clock gates of at most 8
registers lost the tree of their own (commit a983bf9). After the tree, setup went from -0.902 to
-0.368 ns and TNS from -4.52 to -0.60 ns, with 39,401 cells in place of 41,658. About 200 clock
buffers left the AXI block at the south pins, and global routing, which overflowed by 44 there in the
trial, ended clean::

    Metal2          201916         67866           33.61%             0 /  0 /  0
    Metal3          365551        107565           29.43%             0 /  0 /  0
    Total          1649810        338769           20.53%             0 /  0 /  0

Detailed routing on eight threads ended with no router marker, and one round of antenna repair
cleared eight nets (0ebdaa2, 16 minutes). The GDS streamed once the kit's layer map was named and
the SRAM bit-cell tiles that the kit's own GDS leaves empty were allowed (01594a9).

The full ``signoff run`` on this layout took 26 minutes, most of it in drc. Placement, macros, grid,
antenna, routing, drc, lvs, equiv, crossings, power, ir, gatesim, bench, coverage and mutants passed.
These failed::

    FAIL  structure    constant_output: s_axi_bresp[0], s_axi_rresp[0]; unread_input: s_axi_araddr[0], ...
    FAIL  electrical   slew/func/slow_1p08V_125C: 188 pins over; worst _29544_/C 4.686 ns (at most 2.507)
    FAIL  clocks       slew/func/typ_1p20V_25C: 369.87 ps (at most 150), u_cube_fifo.write_data[66]$_SDFFE_PN0P_/CLK
    OPEN  slack        setup/func/slow_1p08V_125C: -2.8743 ns, u_cube_classifier.corner_range[2] to cube_case[2]
                       hold/func/fast_1p32V_m40C: -0.14596 ns, 7 of 10151 endpoints miss

The setup path ran from a register in the pb2/pb3 channel up to the pb0/pb1 channel, back down, and
on to the FIFO channel. The placer had filled the channels between the SRAMs with the classifier's
logic, and single-strength gates drove wires around the SRAMs (an o21ai_1 at 1.84 ns, an a221oi_1 at
2.75 ns). The clock slew came from the gates that drove up to 8 registers alone, which also put the
routed clk skew at 0.891 ns against 0.6. The two constant response bits and the four unread address
bits follow from the interface reference and are now listed with their reasons.

Run 4: counters and the axi_clk tree
------------------------------------

The remaining paths after the tree crossed between the clocks: rst_n into s_axi_awready at -0.37 ns
and the AXI write decode into the 32-bit counters at +0.33 ns. axi_clk's own tree was 1.2 ns shorter
than clk's. The counters now apply the clear after the adder, and 12 buffers at the axi_clk pin put
its mean latency within 0.1 ns of clk's (318a413). After the tree, setup was +0.020 ns. The run was
stopped at detailed routing, since the channel placement of run 3 held in it too.

Run 5: channel blockages and the ECO stage
-------------------------------------------

Each channel is blocked for placement but for five rows along each pin edge, global placement is
timing-driven with scan_en held inactive, each directly driving gate gets one sg13g2_buf_8, and an
ECO stage repairs the routed layout on extracted parasitics (0954a63).

=========================================== =========== =========== ===========
Figure, slow corner unless stated           Run 3       Run 5       Run 6
=========================================== =========== =========== ===========
commit                                      01594a9     0954a63     4cfa702
outline, die (um)                           1603.2 x    1604.64 x   1573.44 x
                                            2086.56     2086.56     2044.98
cells, routed                               39,722      40,704      40,807
utilization                                 50.3%       51.0%       53.2%
setup, flow extraction, functional mode     -2.033 ns   -0.235 ns   -0.019 ns
setup at sign-off                           -2.874 ns   -0.820 ns   -0.663 ns
hold at sign-off, slow / fast               -0.055 /    -0.313 /    +0.212 /
                                            -0.146 ns   -0.238 ns   +0.013 ns
clock-pin slew at typical (limit 150 ps)    369.9 ps    136.9 ps    481.2 ps
slew / capacitance misses at slow           188 / 32    117 / 36    42 / 21
=========================================== =========== =========== ===========

In run 5 the classifier path closed to -0.14 ns in the flow, and the clock slew and structure checks
passed. Setup at sign-off read the same worst path 0.585 ns worse than the flow's extraction, and
sign-off found slew and capacitance misses that the flow did not see. After one ECO round the SRAM
data inputs still missed hold by up to 0.34 ns, since the hold buffers lost delay once routed.

Run 6: RTL freeze and the frozen outline
----------------------------------------

The outline was computed from run 5's routed layout (669,731 um2 of cells and 977,691 um2 of SRAM at
53%, height 1.3 times width) and fixed at 1573.44 x 2044.98 um (c830e51). The ECO now runs in two
rounds with setup repaired at 0.6 ns of margin and slew and capacitance at 20%, and hold at 0.05 ns
(a first try at 0.2 ns put 3,563 hold buffers in and was stopped). Global routing ended without
overflow, detailed routing with no marker, and the two ECO rounds took 17 and 14 minutes. The ECO's
own before-figures include the scan-enable paths, which the flow leaves free, so they read lower than
the functional figures.

``make signoff SIGNOFF_FLAGS=--record`` ran on this layout. Its stages were built from synthesis in
an empty build folder of a second checkout with the same flow inputs, and each reported "inputs
unchanged" here, so only the views, the feed points, the sign-off command and the own checks ran in
this checkout. Sign-off took 29 minutes, drc again most of it::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.6629 ns, u_cube_classifier.corner_range[2] to cube_case[2]; 10 of 10167 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 42 pins over; worst _43805_/A1 4.244 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 21 pins over; worst _38503_/Y 434.2 fF (at most 300)
    FAIL  clocks       slew/func/typ_1p20V_25C: 481.18 ps (at most 150), u_plane_buffer.read_done[0]/CLK; 4 of 4488 pins over
    PASS  drc, lvs, routing, antenna, ir (0.24%), power (32.7 mW), equiv, crossings, gatesim, bench, coverage, mutants
    SIGNOFF FAIL cauca_vse (not signed off): 26 passed; failed: clocks, electrical; open: slack

Hold passes at every corner and mode. Of the project's own checks, check-floorplan-final (53.2%),
scan-shift, four-state, check-pins, check-current-density (worst 0.98 of the limit on VSS Metal1,
with every wire taken at its minimum width), check-ports (2.297 ns inside at the slow corner, models
within 1 ps of the layout) and row-timing (worst hold +0.463 ns at the fast corner) pass.
clock-report-final fails::

    clock: func clk      slow  sinks  4404  insertion 2.378 ns  earliest 1.626 ns  skew 0.751 ns
    clock: FAIL func clock net clknet_6_47_0_clk_root_regs drives 13 loads, over 8

The tree measured 0.439 ns of skew and a fanout of at most 8 after it was built. The net
clknet_6_47_0_clk_root_regs has 4 loads in the clock-tree database and 13 from global routing on,
where timing repair reported one buffer removed (RSZ-0059). Its slow clock pins are the clocks
check's misses. The next run keeps the clock nets out of repair. The setup, slew and capacitance misses sit on long wires that
the flow's extraction reads about 0.6 ns and 20% lighter than sign-off does, so the ECO, although
it repairs with those margins, stops short. The next step is to read sign-off's own parasitics into
the ECO, as its per-corner SPEF files allow.

The model-against-layout check compares two timings of one database and one set of constraints, so
it finds corner mix-ups, constraint errors and interpolation errors, not extraction differences.

Not run: metal density (the GDS has no fill), a functional simulation of the four-instance row, and
the kit's stricter antenna deck.
