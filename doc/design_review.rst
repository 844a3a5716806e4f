Cauca-VSE design review record
==============================

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the abutted edge and the corners, the clock and power
plans, and the design's own hazards. Each fault below was shown with a failing case, and the plan was
corrected. A second review of the corrected plan added findings 10 to 13. Findings 14 to 20 come
from the closure of the routed macro (runs 9 to 12), where they kept setup, slew and capacitance
open, left an ECO wire open or kept two mutants alive. Findings 21 to 23 come from reading release
1.1 as a layout for tape-out (runs 13 to 18), and findings 24 and 25 from the checks of run 18.
Findings 26 and 27 come from the change of release 1.3 and its trials on run 19's layout. Findings 28
to 34 come from the review of release 1.4's power plan (specification, Power and Floorplan and clock
structure), given only the requirements and the plan. Findings 35 and 36 come from reading release 1.4's
tap and its last ECO stage against the specification.
The last column names the test or run that
covers each finding. Bench runs are those of the top-level testbench, named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plane entry was due at the stream header. Band 3 ends on the plane's last sample, so a
       FIFO filled late in plane p refused the entry of plane p+1 and lost all of its cubes, about
       25,000 cycles before the first of them formed. A switch at the header could also give the
       last cubes of beam 63 the next plane's azimuth and iso.
     - high
     - A plane marker travels with the samples, and the entry is pushed when the band starts. Cubes
       see the FIFO full one entry early.
     - Bench run drop (band 3, sink stalled across plane ends, last cubes compared bit for bit).
   * - 2
     - The credit count was tested at the merge and decremented two registers later. A stalled
       neighbour received seven or eight words into a six-entry buffer, and its west register lost
       one or two.
     - high
     - The counter sits beside the merge and counts a word when it is committed there. The buffer
       has seven entries.
     - Protocol models (make model), bench run chain (stalled sink, continuous upstream traffic).
   * - 3
     - After rst_n in mid-plane, cubes were formed against a previous plane that was never buffered,
       and unknown SRAM contents reached the chain.
     - high
     - After a reset the tap waits for a plane header. Cubes need both planes captured since the
       reset, with consecutive plane numbers.
     - Bench run restart. Four-state Icarus run on the final netlist with unknown SRAM contents
       (``make four-state``).
   * - 4
     - Each side of the abutment was allowed 4.9 ns from port to register, so an abutted pair formed
       a 9.8 ns path against about 8.0 ns.
     - medium
     - Every chain and stream port is registered at its pin, and each inside port path is held to
       3.3 ns.
     - Inside port-path check at every corner (``make check-ports``) and the four-instance row timed
       from the models (``make row-timing``).
   * - 5
     - axi_clk reaches its pin up to 0.5 ns after clk, and the plan timed the crossings at zero
       offset. A divider left in during shift runs axi_clk at 80 ns.
     - medium
     - The SDC gives axi_clk a source-latency window of 0 to 0.6 ns. Shift timing at 40 ns covers
       80 ns, and the axi_clk chain is at most half as long as a clk chain.
     - Sign-off timing of both modes. Scan shift simulation at 40 and 80 ns (``make scan-shift``).
   * - 6
     - The configuration registers were gated by the write pulse, which cannot occur while rst_n
       holds the AXI ready signals low, so their reset never reached them.
     - medium
     - Every clock gate is opened while its domain's reset is asserted.
     - Bench runs axi (reset values) and resets (resets at minimum length from a random state).
       Four-state Icarus run (``make four-state``).
   * - 7
     - Plane entries never left the FIFO, so a receiver could not find plane or volume boundaries
       or see a dropped plane tail.
     - medium
     - Each plane entry becomes a marker slot with the plane number, volume start and drop bit.
     - Bench runs workload, drop and workload on the drop case (marker slots against the model).
   * - 8
     - Thresholds and shift took effect when written, so two instances written a few cycles apart
       converted the shared seam beam with different settings.
     - medium
     - Settings are sampled at the plane header. Finding 11 completes this fix.
     - Bench run settings.
   * - 9
     - The farthest sinks are 2.5 to 2.9 mm of wire from a south-edge clock pin, which estimates 2.3
       to 3.0 ns of insertion against the 2.7 ns cap.
     - medium
     - clk at the middle of the south edge, a trunk up the column boundary to a root at band level,
       and leaf-level gates for the capture registers.
     - Trial clock tree on the trial floorplan, and the routed tree in both modes at both corners
       (``make clock-report-final``).
   * - 10
     - Port minimum delays of 0 ns leave about 0.1 ns of hold margin across the abutted edge, so a
       neighbour whose clk arrives 0.4 ns later captures the next word.
     - medium
     - The integration rules limit the clk-pin skew between neighbours to 0.4 ns. Every chain and
       stream port carries a minimum delay of -0.3 ns, so each side holds 0.3 ns of extra hold
       margin.
     - Sign-off hold timing at the fast corner. Row timing from the models with the skew in both
       directions (``make row-timing``).
   * - 11
     - Sampling at the header does not make all instances change on the same plane. A header that
       passes between the writes to two instances, or between the high and low thresholds of one,
       gives the shared seam beam different voxels for a whole plane.
     - medium
     - Settings go to shadow registers and are loaded at the header of the plane named in APPLY.
       Software arms all four instances well before that plane.
     - Bench run settings. Row simulation (``make row-sim``, ``make row-sim-gate``): settings armed
       for one plane at different cycles in each of four instances apply at that plane in each, and
       every seam vertex matches the model on both sides.
   * - 12
     - No port or register tells a hardened instance which band it owns, so four identical macros
       would all extract beams 0 to 15.
     - high
     - The BAND register with a VALID bit, cleared by rst_n. Nothing is extracted until it is
       written, and it is sampled at each plane header.
     - Bench runs with bands 0, 1 and 3, and the idle run with VALID clear. Row simulation of four
       identical instances given BAND 0 to 3 (``make row-sim`` on RTL, ``make row-sim-gate`` on the
       final netlist): each delivers only its band's slots, in order behind the upstream words.
   * - 13
     - A refused plane entry lost the volume-start bit and the report of the previous plane's loss,
       and plane 0 pushed no entry.
     - medium
     - Every captured plane pushes an entry. Volume start and drop stay pending until an entry is
       accepted, and drop means any loss since the last accepted entry.
     - Bench runs drop (volume boundary, refused entry) and workload on the drop case (volume boundary,
       every entry accepted).
   * - 14
     - Every stage before routing estimated wires with the platform's nominal RC, which read the
       channel nets of run 9 at 0.79 of their extracted capacitance at the slow corner (Metal5 at
       half) and wire resistance up to 5.8 times high. Global route saw -0.194 ns where extraction
       of the same wires gave -1.709 ns, and the long channel wires reached routing unbuffered.
     - high
     - Layer, via and wire RC of each corner fitted to the extraction of run 9 (``make rc-fit``),
       with sign-off's capacitance scale.
     - ``make rc-fit`` on run 9: channel nets at 1.00 of their extracted capacitance, nets over 50 um
       within 3%. Sign-off of run 13 (``make signoff``).
   * - 15
     - Placement repaired only slew, capacitance and fanout, and hold buffers went in after the last
       slew repair. Single-strength buffers and gates drove the channel wires (1.35 ns and 1.93 ns a
       stage at the slow corner), and a hold buffer drove 367 fF against 300.
     - high
     - Setup repair at placement and repair_design after hold repair, both on the fitted estimates.
     - Sign-off slack and electrical checks of run 13, which also cover the ECO's buffers and
       hold round.
   * - 16
     - The plane buffer's write and request registers and the classifier sat in the band at
       x = 400 to 500 um, west of the channel mouths, so a corner byte from the pb0/pb1 channel and
       a write request each crossed up to 2.5 mm in one cycle.
     - medium
     - Both are held at the column boundary between the channel mouths during global placement.
     - ``make crossings`` before and after (runs 10 and 11): longest path from a capture register to
       the classifier 2163 to 1612 um, classifier to FIFO 2534 to 1181 um.
   * - 17
     - Mutant 15 (the core reset's term of the dispatcher's lane gate enable stuck at 0) survived: no
       bench check read a register behind that gate in the first cycle of a reset while a local
       word waited for a credit, which is the case of finding 6.
     - low
     - The resets run asserts rst_n in each cycle of a STATUS read with a local word waiting.
     - Mutant check, mutant 15 caught (tb/README.rst, Mutants).
   * - 18
     - Mutant 90 (the beam-0 term of the plane buffer's read-ahead stuck at 1) survives. It adds a
       read-ahead at local beam 0 whose captures no cube uses, for any stream in the specified
       format.
     - low
     - None in the design. The reason is given beside the bench's list of mutants.
     - tb/README.rst, Mutants.
   * - 19
     - With the clock wires kept, detailed routing in the ECO rewrote four kept nets of the
       double-width clock trunk and left each open, a Metal4 or Metal5 segment missing where its
       rewritten part ended, without an error. One stayed open to the end, and a second round
       stopped on it (DRT-0206). The ECO therefore routed every clock net again.
     - medium
     - The ECO routes again only the nets on a rule that widens wires (the 25 trunk nets), and keeps
       every other clock wire. The 164 other kept nets that the router rewrote came out connected.
     - ECO on run 9's routed database with a connectivity check of every net: no open net, routed
       skew 0.589 ns against 0.591 ns with every clock net routed again. LVS at sign-off (run 13).
   * - 20
     - The ECO times new buffers' nets without parasitics, and a split net keeps the old net's
       parasitics on its first part. Its sg13g2_buf_1 fanout buffers on the core reset's nets (put
       over the fanout limit by antenna diodes) drove up to 374 fF after routing (-0.864 ns, run
       11), and a path through a new buffer routed faster than its hold repair saw (-0.018 ns at
       u_fq2 A_DIN[8], run 12).
     - high
     - The ECO buffers only with sg13g2_buf_8 and sg13g2_buf_16, upsizes the drivers of pins left
       over a limit and of SRAM inputs over 0.5 ns, and repairs hold a second time on the
       extraction of its own result.
     - Sign-off slack and electrical checks of run 13.
   * - 21
     - Release 1.1 had no fill, and the chip was to fill over the macro after its sign-off. The
       extraction behind sign-off's timing and the views does not see fill: run 13's layout gave
       the same SPEF with a trial fill and without it. With that fill on a grounded net, the same
       layout read -0.371 ns of setup at the slow corner against +0.153 ns, one capacitance pin
       over its limit and 7 ps less hold at the fast corner.
     - high
     - The macro carries its fill on Metal1 to TopMetal1, Activ and GatPoly, and the chip places
       none inside the outline but on TopMetal2. The ECO repairs on an extraction with the fill
       grounded, and the fill keeps up to 1.0 um from wires on the routing layers.
     - ``make fill-timing`` at every corner and mode (run 19: met, worst setup +0.184 ns at the slow
       corner with the fill grounded), and the density rules at sign-off (run 19).
   * - 22
     - The layout had no spare gates or flops, so any change of the function needed new base
       layers. A first placement of spare groups by a greedy cover left a row point 187 um from the
       nearest group (run 14), and the tree's clock report counted the spare flops' tied clock pins
       as unreached.
     - medium
     - Groups of two NAND2, two NOR2, two inverters, a mux, an AND-OR, a buffer, a scan flop with
       reset and a tie cell on a 230 um hexagonal lattice, with a group added wherever a row point
       is over 140 um from one. Spare clock pins are left out of the clock report.
     - ``make check-floorplan-final`` in run 19: 82 groups, every row point within 139 um of one.
   * - 23
     - Sign-off left the kit's extra rules out of a release of over 10,000 cells, and no run had
       checked density. On run 13's GDS the density rules failed AFil.g (Activ 32.3% against 35%),
       M1.j to M5.j, TM1.c, TM2.c and the 800 um window rules of Metal1 to Metal5, while the extra
       rules passed.
     - high
     - Metal fill, decap cells in the wide row gaps and Activ fill outside the cells. Sign-off runs
       the density and extra rules on every run. TM2.c stays open, since TopMetal2 is the chip's.
     - drc at sign-off with density and extra rules (run 19): every rule met but TM2.c, which
       stands in signoff/pending.
   * - 24
     - The gate-level scan shift simulation of run 18 missed 35,359 bits on chain 1. Its cell models
       switch Q in the same time step as CLK, and u_cube_fifo.write_pointer[0] sits behind two
       balance buffers more than its scan predecessor, so with zero-delay buffers it took the
       predecessor's new bit in the same edge. Sign-off's shift-mode hold is met (+0.024 ns at fast).
     - medium
     - The shift simulation wraps every scan flop to drive Q 100 ps after its model.
     - ``make scan-shift`` on run 18's netlist after the change, and in run 19: every chain, every
       bit.
   * - 25
     - With the fill grounded, run 18 missed setup by 9 ps at the slow corner on the path from the
       plane buffer's corner register to the classifier's case register. Two sg13g2_o21ai_1, which
       the kit has at one drive strength only, drove 97 and 138 fF across the channel, and the ECO
       could neither rebuffer on extracted parasitics (RSZ-0075) nor see its own reroute, since
       its second round repaired hold alone.
     - high
     - The ECO puts a sg13g2_buf_8 beside every logic gate whose stage takes over 0.5 ns on a path
       under 0.3 ns of slack, and both rounds repair setup, the second on the first one's
       extraction.
     - ``make fill-timing`` in run 19: the path at +0.327 ns and the worst at +0.184 ns with the
       fill grounded.
   * - 26
     - Release 1.3's saturating DROP_COUNT needs the AND of its 32 bits without the drop event, and
       release 1.2's incrementer forms none: its 31-stage ripple starts from the event. Put before
       the ripple's base, a spare-cell AND leaves 2.27 ns at the slow corner where its gates, up to
       500 um apart, take over 4 ns (placement estimate -1.79 ns).
     - high
     - 53 spare cells of 12 groups (change list, eco/). DROP_COUNT takes 50 of 10 groups: eight
       4-bit ANDs from groups 12, 13, 21, 26, 28, 29 and 35 (307 to 501 um from the counter), and
       the upper tree, a mux that passes the event unless the count is full and not cleared, and
       carry skips into bits 12, 16 and 24 from groups 19, 20 and 27 (145 to 204 um). ID takes two
       muxes in groups 4 and 5 at the read data register and a buffer in group 12. One more spare
       inverter (group 27) is an antenna load. The paths that the new gates sit on are the counter's D inputs and read data bits 0
       and 1. Masks: Metal1 to Metal5 and Via1 to Via4 change, every other layer is identical.
     - Run 20 sign-off: equiv, rtl, frozen (no cell added, removed, resized or moved) and slack;
       ``make drop-count-gate`` and ``make mask-list`` in run 20.
   * - 27
     - The kit's global TopMetal2 density rule (TM2.c, 25%) reads 0% on the macro, since TopMetal2
       is the chip's and the macro draws none. The sign-off command runs the density deck on the
       macro's GDS as if it were the chip, with no setting for a layer that the block must not
       draw.
     - low
     - None in the macro. The chip's TopMetal2 straps and fill over the row meet the rule
       (integration notes). The item stays in signoff/pending as a fault of the command.
     - ``make density-report`` in run 20 (TopMetal2 0%, every other layer within its limits).
   * - 28
     - The balance windows (0.3 ns for registers, 0.4 ns for SRAM clock pins) did not say against
       which latest sink they are taken, and the channel branches are not aligned again after the
       register-tree delay. Taken per branch, every rule can hold with a register at L-0.69 ns and
       SRAM pins at L-0.79 ns against a root branch register at L: 0.7 to 0.8 ns of skew.
     - medium
     - The windows are taken against the latest clk sink of the whole macro, as the flow does, and
       the skew over every register, port register and SRAM clock pin is read on the routed layout.
     - ``make clock-report-final`` and ``make clock-report-filled`` in run 23:
       insertion 2.508 ns and skew 0.515 ns, and 2.615 and 0.488 ns with the fill grounded.
   * - 29
     - Insertion was estimated at 2.664 ns at the clock tree stage, 36 ps under the 2.7 ns cap, and
       the plan gave no routed figure, none with the fill grounded, and no word on the 1.05 late
       derate. The clock-net estimate (0.1428 fF/um) is below Metal4's and Metal5's extracted
       values.
     - medium
     - Insertion is read on the routed layout's extraction, without fill and with it grounded. The
       clock report's arrivals are late arrivals with the constraints' derate, so the 1.05 is in
       every figure. Run 20's tree read 2.594 ns at the same stage and 2.318 ns routed, and 2.395 ns
       with the fill grounded.
     - The same runs as finding 28.
   * - 30
     - A sg13g2_buf_4 leaf that misses the clock-pin slew limit after routing, or with the fill
       grounded, cannot be mended: the ECO's upsizing skips the clock drivers, which are held out of
       repair, and every later stage stops if a clock driver changes.
     - medium
     - The plan states the limit (150 ps at typical) and that such a miss sends the layout back to
       the clock tree stage with that cluster on sg13g2_buf_8.
     - Sign-off's clock-pin slew (71.2 ps) and electrical checks in run 23, and ``make
       fill-timing`` there (slew with the fill grounded). No clock leaf missed.
   * - 31
     - Grounded fill loads every wire at once. Floating fill can load a hold path's capture clock
       fully and its data not at all, which is worse for hold than either extraction that the ECO
       times, and the mirror case for setup. Smaller leaf buffers make the clock's share larger.
     - low
     - None in release 1.4. No extraction here models floating fill, and a mixed extraction (clock
       nets from one SPEF, data nets from the other) was not built. The bound of the grounded
       extraction stays a bound for each net alone.
     - Not covered; listed as a weakness in the run record. ``make clock-report-filled`` gives the
       clock latency change with the fill grounded in run 23.
   * - 32
     - The spare-flop procedure still offered a dummy load's pin, and its count of leaves with room
       came from run 18's tree. Release 1.4 has no dummy loads. At the farthest group, 703 um of
       clock wire adds about 73 ps, twice the estimated insertion margin.
     - low
     - The dummy-load option is removed from the procedure, and the leaves with room are counted
       again on the final layout.
     - ``make check-floorplan-final`` in run 22: 843 leaf nets with room, at a median 53 um from
       a group and at most 679 um.
   * - 33
     - The expected savings added up to 8.3 mW where the trial that they came from measured 8.1 mW.
     - low
     - The table gives the trial's figures class by class (8.0 mW in all).
     - Specification, Power; ``make power-breakdown`` on the trial's clock tree database.
   * - 34
     - The plan said that 519 gate copies never open in the workload, but the plane buffers'
       capture gates open whenever the SRAMs are read for cubes.
     - low
     - The figure is that of the gate-level run: 519 copies open in fewer than 2% of the cycles (the
       capture gates about 1.5%), and 165 in every cycle.
     - ``make power-breakdown`` on run 20 and run 23 (518 copies under 2%, 169 over 99%).
   * - 35
     - rst_n fell in a pause after header index 0 (or indices 0 and 1) of plane n. The tap captured
       plane n with the reset value 0 in the azimuth sine (and cosine), so the cubes of plane n+1
       used that zero azimuth for every corner with k = 0, and no flag or counter showed it.
     - high
     - The tap keeps a flag for each of header indices 0 and 1, cleared by the core reset, and
       captures a plane only with both set. Plane n is then opened but not captured, plane n+1 only
       fills the plane buffers, and plane n+2 is the first to form cubes.
     - Bench runs restart_sine and restart_cosine, which fail on the tap without the flags.
   * - 36
     - The 5_4_drive stage routed again over the kept wires of the double-width trunk, without the
       guard of finding 19, and ran up to three more detailed routes after diode repair. Nothing
       after it checked that a trunk net was connected, so an open trunk net would show only in LVS
       at the end of sign-off.
     - medium
     - Every stage that routes a routed database again routes the nets on a widening rule again
       whole, by one shared procedure, and stops unless each of them joins all its pins.
     - The stages 5_3_eco, 5_4_hold and 5_4_drive of run 24. The check fails on a routed layout
       whose trunk sink was moved off its wire.
