Trial placement and clock tree
==============================

The full RTL at LANES = 1 was taken through the flow to a trial clock tree with ``make cts`` on four
threads, in 9 minutes, on the outline that the flow derives from the synthesized area (die 1599.84 x
2082.78 um). Figures are at the slow corner with placement-estimated parasitics.

============================== ================ ================
Figure                         Placement        Clock tree
============================== ================ ================
cells                          37,429           41,521
utilization                    48.9%            53.0%
worst setup slack, slow        -5.32 ns         -0.920 ns
total negative slack, slow     -                -26.1 ns
worst setup slack, fast        -0.36 ns         +1.835 ns
worst hold slack, slow / fast  -0.59 / -0.48 ns +0.035 / +0.025 ns
clk insertion, slow / fast     -                2.220 / 1.049 ns
clk skew, slow / fast          -                0.478 / 0.262 ns
axi_clk insertion, slow        -                0.945 ns
============================== ================ ================

The clock report over all 4,345 clk sinks, port registers and SRAM clock pins included, reads::

    clk      slow  sinks  4345  insertion 2.220 ns  earliest 1.741 ns  skew 0.478 ns
    clk      fast  sinks  4345  insertion 1.049 ns  earliest 0.787 ns  skew 0.262 ns
    largest clock net fanout 8 (clk_balance_310649), limit 8

So the planned trunk up the column boundary meets the 2.7 ns insertion cap and the 0.6 ns skew cap
(review finding 9). An earlier tree built with the platform's clock wire estimate read 2.50 ns, and a
tree without the trunk read 2.86 ns, over the cap.

Setup is not closed. The two worst paths after the tree are both set by the RTL::

    Startpoint: s_axi_araddr[5] (input port clocked by axi_clk)
    Endpoint: u_axi_regs.s_axi_rdata[12]$_SDFF_PN0_
               -0.920   slack (VIOLATED)
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_vertex_chain.gen_entry[1].value[125]$_DFF_P_
               -0.802   slack (VIOLATED)

The AXI read address is decoded straight from the pins into the read multiplexer, and the 8.7 ns
outside budget with the 0.6 ns axi_clk window leaves too little for it. The fix is to register the
read address and decode it one axi_clk cycle later. rst_n arrives at half the period and reaches about
2,800 loads, reset gates and clock-gate enables. The fix is one reset register at the pin for the core,
with the port registers left on the raw reset so that a transfer in the first cycle after a reset is
still taken. An earlier placement showed rst_n also running through the FIFO pop into the FIFO count
adder at -6.0 ns. That term served nothing and was removed from the RTL (commit 757095a).

The placed count of 41,521 cells is well above the planned 31,000, at the lowest lane count. Of
these, 3,081 are fanout-tree buffers for rst_n and scan_en and 552 are leaf copies of the 100 RTL
clock gates. The hold margin of 0.3 ns built into every chain port puts about 1.3 ns of delay cells on
each chain input at the slow corner, which leaves the inside input path at 1.74 ns of its 3.3 ns.

A trial global route of the clock-tree database (a scratch script, Metal2 to Metal5, layer
adjustments 0.65, 0.5, 0.15 and 0.15) ended with congestion after its extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          203414         68655           33.75%             0 /  1 /  2
    Metal3          364365        115959           31.82%             1 /  0 /  6
    Metal4          498887         88844           17.81%             0 /  2 /  8
    Metal5          585655        108628           18.55%             2 /  0 / 28
    Total          1652321        382086           23.12%             3 /  3 / 44
    [ERROR GRT-0116] Global routing finished with congestion.

Average use is low, and the overflow sits in a strip along the south edge of the logic column, between
y = 0 and 175 um, where the AXI slave, its 17-entry elevation table and read multiplexer meet the south
pins. The router also dropped the double-width rule from some clock nets there. The next run spreads
that logic, for example with a soft blockage along the south edge or a lower density there, and is
judged again at global route before detailed routing.

Both fixes went in (commit adcd302), and the flow was run again from synthesis on four threads:

============================== ================ ================
Figure                         Trial 1, e712f09 Trial 2, adcd302
============================== ================ ================
cells after the tree           41,521           41,658
utilization                    53.0%            53.0%
worst setup slack, slow        -0.920 ns        -0.902 ns
total negative slack, slow     -26.1 ns         -4.52 ns
worst hold slack, slow / fast  +0.035 / +0.025  +0.133 / +0.022 ns
clk insertion / skew, slow     2.220 / 0.478 ns 2.222 / 0.453 ns
============================== ================ ================

The AXI and reset paths now meet (rst_n to s_axi_arready has +0.004 ns). The worst path is inside the
lane, from the stage-2 beam register through the elevation-table select into the stage-3 trig
difference::

    Startpoint: gen_lane[0].u_vertex_lane.s2_beam[1]$_SDFF_PN0_
    Endpoint: gen_lane[0].u_vertex_lane.s3_second_delta[15]$_SDFF_PN0_
       0.784    3.805 v _45930_/Y (sg13g2_nand2_1)
       1.371    5.176 ^ _46004_/Y (sg13g2_inv_1)
               -0.902   slack (VIOLATED)

The select decode is driven by single-strength cells into the 17-entry, 32-bit multiplexer, whose
table sits in the AXI block at the south edge. The next fix decodes the beam one stage earlier, so the
table select starts from a registered one-hot word. The target of -0.43 ns is not reached yet.

Not run: detailed routing, extraction, sign-off timing, power and drop.
