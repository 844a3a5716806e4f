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
dummy loads         224     0.986         0              0            0.987
balance buffers     805     2.240         1.525          0            3.765
clock gates         684     1.457         0.251          0            1.709
gate drive buffers  684     1.398         0.824          0.001        2.223
flip-flops          4,579   10.273        0.081          0.003        10.357
SRAMs               8       0.037         0              0.002        0.039
other logic         31,590  0.201         0.369          0.005        0.575
decap and fill      127385  0             0              0.073        0.073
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

Run 22: the record run, and three overloaded hold buffers
----------------------------------------------------------

Run 22's views stopped once, since the view sessions' own read_libraries took no argument from the
changed load_database; 407c898 mended that and was pulled into the checkout before the views were
built again, with every flow stage unchanged. Its views were committed (ec6445d), and ``make signoff
SIGNOFF_FLAGS=--record`` ran on that commit (record 8c9054c):

::

    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold25173/X 317.9 fF (at most 300), hold25333/X 315.1 fF (at most 300)
    SIGNOFF FAIL cauca_vse (not signed off): 27 passed; failed: electrical; open: drc

Power was 23.28 mW, setup +0.700 ns in func at the slow corner and hold +0.120 ns at the fast one,
with the ECO now repairing hold on the extraction without fill too. ``signoff run --release`` on
8c9054c ended SIGNOFF FAIL with 28 checks passed and drc (TM2.c) and electrical failed. The
project's checks passed but three: check-floorplan-final (utilization 52.5% against 53% within 0.5
points), fill-timing (the same drivers, 3 pins over without fill and 9 with it grounded) and
check-drop-in, which was written after the run (60 pins of the abstract differ in ANTENNADIFFAREA).

The three drivers were sg13g2_dlygate4sd3_1 hold buffers of the ECO's second round, on the plane
buffer's pack nets into the channels. A hold buffer goes in before its nets have wires, and after
the second round nothing reads the wires that routing gives them. The delay cells come at one drive
strength only, so the upsizing of the ECO rounds cannot take them. A stage after the second round
(5_4_drive, c3207ba) extracts the routed layout with the fill grounded and without it and puts a
sg13g2_buf_8 beside every driver still over a slew or capacitance limit. On run 22's database it
found nine (eight hold buffers and one chain register), legalized the nine buffers with 778 decap
cells lifted around them (759 went back), and routed their nets with no violation and, after one
round of diodes, no antenna.

Run 23: release 1.4's record
----------------------------

Run 23 is run 22 continued. Its checkout is c3207ba, and its build folder is run 22's build/flow,
copied. Every stage up to 5_4_hold found its inputs unchanged by checksum and kept run 22's
database, and 5_4_drive, fill, final and the views ran on the record's inputs. The views were
committed (ad11836) and ``make signoff SIGNOFF_FLAGS=--record`` ran on that commit (record
500f12e)::

    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
    OPEN  drc          3 of 4 items passed
    SIGNOFF OPEN cauca_vse (not signed off): 28 passed; open: drc

The 5_4_drive stage found the same nine drivers as on run 22's database and routed their nets
clean. Hold at the fast corner fell from +0.120 ns to +0.058 ns, on a scan link of the dispatcher's
entries (u_vertex_dispatch.g_entry[0].stored[60] to stored[49] SCD). The stage adds no cell on
that path, so the change is in its clock or data wires, which the stage's detailed routing may
rewrite where it clears violations, and the stage repairs no hold after routing. The figure is
still met, but under the 0.1 ns that release 1.4 asks, and stays open.

============================================ ===================== =====================
Figure                                       Release 1.3, run 20   Release 1.4, run 23
============================================ ===================== =====================
Power, workload (mW)                         32.80                 23.29
Clock network, sign-off's split (mW)         21.78                 12.23
Setup, func, slow corner (ns)                +0.271                +0.703
Setup, shift, slow corner (ns)               +13.66                +13.10
Hold, fast, typical and slow corners (ns)    +0.026, +0.175,       +0.058, +0.140,
                                             +0.240                +0.292
Clock-pin slew, typical (ps)                 72.8                  71.2
Port registers against the mean arrival (ps) 87                    172
IR drop                                      0.125%                0.115%
Placed cells, utilization                    39,289, 53.2%         38,444, 52.5%
Wire length (um)                             2,656,700             2,593,633
============================================ ===================== =====================

``signoff run --release`` on 500f12e, with its own output folder, ended SIGNOFF FAIL
with 29 checks passed, the record included, and drc failed on TM2.c, since a release allows
nothing pending.

The project's checks in run 23 passed but check-floorplan-final: scan-shift, four-state (ID
0x56534502), check-pins, check-current-density (0.485 of the limit), clock-report-final (2.508 ns
insertion, 0.515 ns skew), check-ports (2.548, 1.554 and 1.020 ns inside, models within 35 ps),
row-timing (+3.611 ns setup, +0.745 ns hold), fill-timing (+0.343 ns setup at slow and +0.025 ns
hold at fast with the fill grounded), clock-report-filled (2.615 ns, 0.488 ns), density-report,
drop-count-rtl, drop-count-gate and row-sim-gate. check-drop-in, which the record commit does not
yet have, failed when run on run 23's views from the next commit.

Clk's insertion rose from 2.384 ns in run 22 to 2.508 ns, with the same skew, so the common clock
path grew. The ECO rounds route the wide-rule trunk nets whole because detailed routing rewrites
them, and 5_4_drive does not, which points at the stage's routing for both the insertion and the
hold change. This was not traced further before landing.

What failed or went unchecked:

* Hold at the fast corner is +0.058 ns against the release's 0.1 ns (run 22: +0.120 ns, before the
  5_4_drive stage).
* check-drop-in fails: the abstract's ANTENNADIFFAREA differs from release 1.3's on 60 pins.
* check-floorplan-final fails on utilization, 52.5% against 53% within 0.5 points, with the outline
  fixed at RTL freeze and 845 fewer cells than release 1.3.
* Grounded fill is still only a bound, and the mixed case of review finding 31 was not built.
* Release 1.3 was rebuilt from its record commit up to its change's final stage, not through
  sign-off.
