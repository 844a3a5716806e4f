Metal-only change for release 1.3
=================================

Release 1.3 makes DROP_COUNT hold at 0xFFFF_FFFF and ID read 0x56534502, as a change in the metal
and via layers of release 1.2 alone. The frozen RTL, benches and flow rebuild release 1.2 in
build/flow; the change (eco/) connects spare cells of release 1.2 on its final database in
build/eco. Run 20 is the record run of release 1.3.

The start
---------

Run 20 rebuilt release 1.2 with the frozen flow from an empty build folder. Its final DEF and
database have the checksums of run 19's, which eco/release_1_2.sha256 holds (``make
check-start``), so the change starts from the released cells, places and wires. The frozen flow
needs no committed copy of the released layout, since it repeats at fixed thread counts.

Why 53 spare cells
------------------

The RTL change is one term, ``drop_counted = ev_cube_dropped & ~(&drop_count)``. Release 1.2's
incrementer is a 31-stage ripple whose carries all start from the drop event, so the netlist holds
no AND of the count without the event. A search by simulation of the netlist found none of two or
more counter bits. The spare groups supply the 32-bit AND, and the event reaches the ripple through
a spare mux that passes it unless the count is full and no write clears it in the same cycle.

That AND in series with the whole ripple does not fit the cycle. The ripple takes 5.8 ns from its
base to bit 31 at the slow corner, which leaves 2.27 ns for the event at the base, while a 32-input
AND from groups up to 500 um apart takes over 4 ns. Three carry skips feed the ripple at bits 12,
16 and 24 from the AND of the lower bits and the counted event, so no path crosses more than ten
stages after the mux. Each skip carries the same function as the ripple node that it replaces as
input of the next stage.

The layout of the AND was chosen at placement estimates (``estimate_parasitics -placement`` after
the change on run 19's database; worst slack of the counter's D pins at the slow corner):

================================================================ ================
Structure                                                        Worst slack (ns)
================================================================ ================
greedy tree, no skip                                             -1.79
greedy tree, skips at bits 9, 16 and 24                          -0.63
greedy tree with buffered long nets and the counted event        -0.10
five other greedy variants: a serial chain of prefixes, AND-type -1.55 to -0.51
cells, muxes held for the skips, nodes drawn toward the base
eight 4-bit ANDs in outer groups, upper tree in the three        +0.19
nearest groups, skips at bits 12, 16 and 24
================================================================ ================

The last is the change list. It uses 50 cells of 10 groups for DROP_COUNT: the upper tree, the mux,
its buffer, the skips and the write decode's AND in groups 19, 20 and 27, 145 to 204 um from the
counter's centre, and the 4-bit ANDs in groups 12, 13, 21, 26, 28, 29 and 35, 307 to 501 um away.
ID takes two muxes beside the read data register (groups 4 and 5) and a buffer (group 12) on the
inverted decode of word 0. One unused input of group 28 moves onto its tie net, whose other loads
the change all takes.

Trials on run 19's database
---------------------------

Three trials of the change stage ran on run 19's database before run 20, and the sign-off command
ran on the second. Each fault is fixed in the stage or the configuration.

================================ ============================================ =========================================
Trial                            Fault                                        Fix
================================ ============================================ =========================================
1                                frozen failed: cells_removed 1 (the tie of   an unused input of group 28 moves onto
                                 group 28 left driving nothing), and every    its tie net; [frozen] layers lists the
                                 routed layer listed as changed               layers held unchanged
1                                clk_trunk_2 rewritten by detailed routing,   the trunk's wide-rule nets are routed
                                 antenna ratio 626 against 200, jumpers on    again whole, and a net that jumpers
                                 the kept wire did nothing                    repair is routed again
2                                parasitics failed: 53 new nets had no wire   the list goes in after
                                 (the list went in before                     ``global_route -start_incremental``, and
                                 ``global_route -start_incremental``); equiv, the stage fails on a net without a
                                 frozen and slack had passed                  wire
3                                the new nets routed; eco_count_half1, 300 an unused spare inverter's input joins a
                                 um on Metal3 and Metal4 into a NAND input,   net over the ratio, and the net is
                                 stayed at a cumulative antenna ratio of 237  routed again
                                 against 200, and jumpers inserted none in
                                 three rounds
================================ ============================================ =========================================

Sign-off of trial 2 also passed coverage, mutants (survivor 90 as before), rtl, ir and bench on the
patched RTL and its netlists.

Run 20
------

Run 20 ran ``make final`` on a clean checkout of 58c0426 from an empty build folder, which rebuilt
release 1.2 with the frozen flow. The change's commits up to ca162dc were pulled into the checkout
once that ended, before any stage of build/eco ran. ``make eco-synth eco-final views feed-points``
then built the change, its views were committed (05e7579), and ``make signoff
SIGNOFF_FLAGS=--record`` ran sign-off and the project's checks on that commit. Every stage ran
once, from empty.

Sign-off ended SIGNOFF OPEN with 29 checks passed and drc open on TM2.c alone, whose row in
signoff/pending now gives the command as its cause. ``signoff run --release`` on the record commit
9f26dae, with its own output folder, ended SIGNOFF FAIL with 30 checks passed, the record included,
and drc failed on TM2.c, since a release allows nothing pending. The figures against release 1.2:

=============================================== ======================== ========================
Figure                                          Release 1.2, run 19      Release 1.3, run 20
=============================================== ======================== ========================
Setup, func, slow corner (ns)                   +0.417                   +0.271
Setup, shift, slow corner (ns)                  +13.88                   +13.66
Hold, fast, typical and slow corners (ns)       +0.024, +0.175, +0.240   +0.026, +0.175, +0.240
Fill grounded: setup slow, hold fast (ns)       +0.184, +0.087           +0.184, +0.085
Clock insertion and skew, slow (ns)             2.318, 0.307             2.318, 0.307
Chain port inside delay, slow, typ, fast (ns)   2.405, 1.470, 0.974      2.405, 1.471, 0.974
Models against the layout                       within 35 ps             within 35 ps
Row from the models, setup and hold (ns)        +4.139, +0.692           +4.139, +0.692
IR drop, power                                  0.125%, 32.8 mW          0.125%, 32.8 mW
Placed cells, utilization                       39,289, 53.2%            39,289, 53.2%
Wire length (um)                                2,639,600                2,656,700
Cells added, removed, resized, moved            -                        0, 0, 0, 0
=============================================== ======================== ========================

Every project check passed: check-start, check-change-list, check-floorplan-final, scan-shift,
four-state (ID 0x56534502), check-pins, check-current-density (0.724), clock-report-final,
check-ports, row-timing, fill-timing, density-report, drop-count-rtl, drop-count-gate and
mask-list, and row-sim-gate ran beside sign-off and ended ROW PASS (13,740 slots). Density moved little: Metal1 to Metal5 read 38.90 to 45.10% against 38.95
to 45.15% in run 19, and the lowest 800 um window 27.38% (Metal3) against 27.56%; Activ, GatPoly
and TopMetal1 are unchanged.

The worst setup path is now the change's: from the DROP_COUNT write decode (axi_clk), through the
AND of the event and the write (spare_19_nor2_1) and the mux's input 1, into the ripple's base
and up to bit 12::

     2.8131 ^ u_axi_regs.write_request$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     6.4748 v _51115_/Y (sg13g2_nand2_1)
     6.7201 ^ spare_19_nor2_1/Y (sg13g2_nor2_1)
     6.9416 ^ spare_19_mux2_0/X (sg13g2_mux2_1)
     7.2735 ^ spare_19_buf_0/X (sg13g2_buf_2)
     7.5803 v _51134_/Y (sg13g2_nand3_1)
     9.7624 ^ u_axi_regs.drop_count[12]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
     0.2715   slack (MET)

Release 1.2 took the write decode into the clear term alone, after the adder. The change needs it
in the saturation too, where a write that meets a drop at the top must still count the drop. The
path meets timing with 0.27 ns, so the stage made no repair.


The change stage routed 147 nets again: the new ones, those whose pins changed and the clock
trunk's nets. One new net broke the antenna ratio and took spare_27_inv_0's input as an antenna
load (``change: antenna round 1: eco_count_half1_35_buffered (spare_27_nand2_0/B) also drives
spare_27_inv_0/A``); the check then found no violation. The metal fill drawn again differs from
release 1.2's in 9,813 removed and 9,543 new shapes on Metal2 to Metal5, of 575,716.

Mask list
---------

``make mask-list`` in run 20 compared the GDS of release 1.3 with the rebuilt GDS of release 1.2
layer by layer::

    8/0 Metal1: changed, 1.0 um2 of XOR
    10/0 Metal2: changed, 757.1 um2 of XOR
    10/22 Metal2 fill: changed, 5309.5 um2 of XOR
    30/0 Metal3: changed, 2308.4 um2 of XOR
    ...
    67/22 Metal5 fill: changed, 5393.2 um2 of XOR
    mask-list: PASS, changed: Metal1, Metal2, Metal2 fill, Via1, Via2, Metal3, Metal3 fill, Via3,
    Metal4, Metal4 fill, Via4, Metal5, Metal5 fill

Activ, GatPoly, Cont, pSD, NWell, TopVia1 and TopMetal1 are identical, fill included. Before that,
the check ran once on run 19's GDS against itself with one sg13g2_nor2_1 moved by one site
(``-rd move_one=1``), and failed as it must::

    1/0 Activ: changed, not allowed, 1.8 um2 of XOR
    5/0 GatPoly: changed, not allowed, 1.6 um2 of XOR
    6/0 Cont: changed, not allowed, 0.6 um2 of XOR
    14/0 pSD: changed, not allowed, 0.6 um2 of XOR
    mask-list: FAIL, Activ, GatPoly, Cont, pSD changed

Fast-corner hold
----------------

Release 1.2's fast-corner hold slack of +0.024 ns (run 19) is on the path from
u_axi_regs.vertex_count[25] (clk) to u_axi_regs.s_axi_rdata[25] (axi_clk)::

      0.8518 ^ u_axi_regs.vertex_count[25]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      1.5521 ^ hold25544/X (sg13g2_dlygate4sd3_1)
      1.5529   data arrival time
      1.5826 ^ u_axi_regs.s_axi_rdata[25]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     -0.1041    1.5285   library hold time
      0.0244   slack (MET)

The read data register is clocked by axi_clk behind its clock gate, 0.73 ns after the counter at
the fast corner, and one hold buffer covers that. In release 1.1 the worst such path (run 13, to
s_axi_rdata[8]) read +0.105 ns with the same clock arrivals within 20 ps. Since release 1.2 the
ECO rounds repair hold on an extraction with the metal fill grounded, and the fill's capacitance
slows the data paths there: run 19's fill-timing read the fast-corner hold at +0.087 ns with the
fill grounded and +0.024 ns without it. Repair that reached its 0.1 ns margin on the filled
extraction therefore left less on the extraction that sign-off reads, which has no fill.

The change leaves this path's cells and pins alone. In run 20 the same path reads +0.026 ns, 1.6 ps more than in run 19: the
launch clock arrives 0.8 ps later and the data 1.3 ps later, with the clock trunk routed again. It
is still the macro's worst hold path, and the change did not lower it.

