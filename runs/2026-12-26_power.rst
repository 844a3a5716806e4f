Power recovery for release 1.4
==============================

Release 1.3 drew 32.8 mW in sign-off's power check (run 20), on the testbench's sustained workload
at 115 MHz and the typical corner. Release 1.4 keeps its function, ports and outline and aims at
27.9 mW, 15% less. The processor places four instances, so each milliwatt counts four times.

Where release 1.3's power went
------------------------------

``make power-breakdown`` reads run 20's final database, sign-off's typical SPEF and the pin
activity of sign-off's gate-level run of the workload, and gives each cell's power by class. Its
total, 32.798 mW, equals sign-off's 32.795 mW to the rounding. Sign-off's own split:

======================= ============= ======================= =============
Figure, run 20          Power (mW)    Figure, run 20          Power (mW)
======================= ============= ======================= =============
internal                25.24         clock network           21.78
switching               7.47          sequential              10.36
leakage                 0.08          combinational           0.62
total                   32.80         macro (SRAMs)           0.04
======================= ============= ======================= =============

By class of cell:

=================== ======= ============= ============== ============ ============
Class, run 20       Cells   Internal (mW) Switching (mW) Leakage (mW) Total (mW)
=================== ======= ============= ============== ============ ============
tree buffers        545     8.647         4.423          0.001        13.071
dummy loads         224     0.986         0             0            0.987
balance buffers     805     2.240         1.525          0            3.765
clock gates         684     1.457         0.251          0            1.709
gate drive buffers  684     1.398         0.824          0.001        2.223
flip-flops          4,579   10.273        0.081          0.003        10.357
SRAMs               8       0.037         0              0.002        0.039
other logic         31,590  0.201         0.369          0.005        0.575
decap and fill      127,385 0             0              0.073        0.073
=================== ======= ============= ============== ============ ============

The tree buffers are 501 sg13g2_buf_16 that the tree builder chose when offered sg13g2_buf_8 and
sg13g2_buf_16, the four trunk buffers, four channel buffers and the delay buffers of the channel
branches and of axi_clk. Each draws 25 uW. The clock nets' switching, 7.0 mW, is 2.8 mW in their
wires and 4.2 mW in the pins that they drive. With every flip-flop pin but the clock held at 0 the
flip-flops draw 11.0 mW, so their power is that of their clock pins. 519 of the 684 gate copies
open in under 2% of the cycles, and the other 165, the vertex lane's and the dispatcher's advance
gates, in over 99%.

The clock network by the unit whose registers and SRAMs it clocks (each cell's power shared by the
count of sinks below it):

================= ============ ================= ============
Unit              Clock (mW)   Unit              Clock (mW)
================= ============ ================= ============
vertex lane       9.80         vertex dispatch   2.16
vertex chain      6.50         cube classifier   1.62
AXI slave         3.61         return detector   0.33
stream tap        2.88         seam buffer       0.08
cube FIFO         2.47         dummy loads       0.99
plane buffer      2.34
================= ============ ================= ============

Every class that the plan touches is a clock class. The flip-flops' 10.4 mW would fall only with
fewer clocked registers in a cycle, and the workload keeps the free registers and the lane's
gated ones busy in every cycle, so no gate or RTL change was made.

Trials at the clock tree stage
------------------------------

Each trial ran the clock tree stage on run 20's placement and was judged by ``make
power-breakdown`` on its placement estimate with the same activity. On run 20's own clock tree
database the estimate reads 32.86 mW, within 0.2% of the routed figure.

=========================================== ====== ====== ======= ====== ========= ========= =======
Trial                                       Tree   Dummy  Balance Drive  Total     Insertion Skew
                                            (mW)   (mW)   (mW)    (mW)   (mW)      (ns)      (ns)
=========================================== ====== ====== ======= ====== ========= ========= =======
run 20's tree                               12.94  0.99   3.87    2.32   32.86     2.594     0.317
A: sg13g2_buf_4 and _8 below the root,      6.91   0      4.59    2.17   26.40     2.668     0.279
no dummy loads (927 balance buffers)
B: A, register trees delayed against every  7.07   0      3.48    2.17   25.43     2.664     0.280
gated register (16 buffers, 707 balance)
C: A, and each register tree delayed at its 7.37   0      2.56    2.17   24.82     2.664     0.279
root (14 buffers, 599 balance buffers)
=========================================== ====== ====== ======= ====== ========= ========= =======

Insertion and skew are estimates at the slow corner. Setup at the clock tree stage read -0.914 ns
for C against -0.913 ns for run 20's tree, on the same pessimistic estimate that routing and the ECO
have closed in every run since run 9. Trial A's balance buffers grew from 805 to 927, since the free
registers now came 0.23 ns before the gated ones of their branch, and C's root delay took that
difference out: 0.232 ns before it and 0.026 ns after, on clk's root branch. B compared each
register tree with the gated registers of the whole clock, which put up to six buffers on the
channels' small register trees. C compares each with the gated registers of its own branch, and is
the release 1.4 tree.

Run 21: the tree stage stopped
------------------------------

Run 21 built release 1.4 from an empty build folder on 914e49c and stopped at its clock tree stage,
whose own clock report holds the estimate to the cap::

    cts: balance round 0, latest sink 2.547 ns against 2.547 ns, early sinks on 40 nets
    cts: balance round 1, latest sink 2.770 ns against 2.697 ns, early sinks on 340 nets
    cts: 534 buffers balance early sinks
    clock: FAIL clk insertion delay 2.727 ns at slow over 2.7 ns

The latest sink was u_pb0's clock pin, driven by its own balance buffer. The balance rounds placed
each buffer at the lower left corner of the first sink's cell, which for an SRAM is the corner of
its outline at the core's west edge, 386 um west of the clock pin on the SRAM's bottom edge. The
buffer's wires to the tree and to the pin took the pin from early to 0.22 ns past the latest sink,
and the next round delayed 340 nets of registers after it. Run 20's tree had the same buffer at the
same place, and its 805 balance buffers came mostly from this climb. Trials A to C climbed the same
way (2.549 to 2.697 ns).

The balance buffers now stand at the first sink's pin. On run 21's placement the tree stage (trial
D) then ended with 72 balance buffers, 2.552 ns of insertion and 0.403 ns of skew, the earliest
sink being u_fq2's clock pin, which the SRAM window lets come 0.4 ns early. With scan_en at 0 the
worst functional setup slack at that stage read -0.023 ns, against -0.201 ns for run 20's tree, and
the power estimate 23.50 mW:

=================== ======= ============
Class, trial D      Cells   Total (mW)
=================== ======= ============
tree buffers        568     7.833
dummy loads         0       0
balance buffers     72      0.328
clock gates         687     1.763
gate drive buffers  687     2.582
flip-flops          4,579   10.383
SRAMs               8       0.039
other logic         30,765  0.575
total                       23.503
=================== ======= ============

Run 21's placement is that of the merged RTL, whose logic cells have other names than run 20's, so
only the registers, gates and ports take run 20's activity and the rest take sta's propagated
activity. Run 22 started from an empty build folder on 7ab2388, and its tree stage repeated trial D
exactly.
