Timing with the fill, and GatPoly fill
======================================

Run 18 (release 1.2) missed setup by 9 ps at the slow corner once its metal fill was timed as
grounded metal, and its GDS carried no GatPoly fill. Run 19 repairs the first in the ECO and adds
the second in the front-end fill. Function, RTL, pins, outline and port budgets are unchanged.

Cause of the miss
-----------------

``make fill-timing`` on run 18 failed in functional mode at the slow corner::

    fill-timing: slow func, without fill and with grounded fill: setup 0.411 -0.009, ...
    fill-timing: FAIL slow func

The path runs from the plane buffer's corner register to the classifier's case register. With
the fill grounded, three of its stages drive wires across the classifier's channel::

     2    0.138    1.320    1.087    5.930 v _45877_/Y (sg13g2_o21ai_1)
     2    0.084    0.784    0.762    6.996 v _45914_/Y (sg13g2_nand2_1)
     3    0.097    1.484    1.491    8.487 ^ _45955_/Y (sg13g2_o21ai_1)
                                    -0.009   slack (VIOLATED)

The kit has sg13g2_o21ai at one drive strength only, and the ECO's repair_timing cannot rebuffer
on extracted parasitics (``RSZ-0075 makeBufferedNet failed for driver _45955_/Y``), so it sized
other gates, reached its 0.1 ns margin at +0.109 ns on its own extraction, and stopped. Its second
round repaired hold alone, and the rerouted nets and the final fill took the rest.

Fix
---

The ECO now gives every logic gate whose stage takes over 0.5 ns, on a path with less than 0.3 ns
of setup slack, a sg13g2_buf_8 beside it that drives the gate's old net (9d692c9). Both ECO rounds
now repair slew, capacitance, setup and hold, the second on the extraction of the first, so a
buffer's rerouted nets are seen before the fill. In run 19 the first round buffered seven gates
and the second the three above::

    eco: _45877_/Y (sg13g2_o21ai_1) took 1.087 ns and drives net _14143_ through a new sg13g2_buf_8
    eco: _45914_/Y (sg13g2_nand2_1) took 0.634 ns and drives net _14180_ through a new sg13g2_buf_8
    eco: _45955_/Y (sg13g2_o21ai_1) took 1.409 ns and drives net _14221_ through a new sg13g2_buf_8

The trial on run 18's routed database (the same scripts, thread counts and input) gave databases
equal to run 19's, byte for byte, after each ECO round and after the fill stage.

GatPoly fill
------------

Activ squares of 4 um at 1 um spacing took every margin in run 18, and GatPoly fill, held 1.1 um
from them, found no room. The front-end fill now draws tiles of 5 um, each a 3.4 um Activ square,
the size of the kit's own Activ fill, and a 0.8 by 3.4 um GatPoly bar 0.4 um beside it (826efde).
On run 18's GDS the tiles gave 43,345 um2 of Activ fill and 7,823 um2 of GatPoly fill, against
53,005 um2 and none, and ``signoff run --only drc,lvs`` on that GDS passed lvs and every drc rule
but TM2.c.

Runs
----

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 9d692c9 from an empty
build folder. The front-end fill (826efde) was pulled into its checkout during detailed routing,
before the final stage had run, and its views were committed (0be1503) before its sign-off step
read them, so every stage ran once, from empty, on the flow inputs of the record commit 0f3ef2c.
Up to detailed routing its databases equal run 18's.

Results
-------

============================================= =================== ===================
Figure                                        run 18              run 19
============================================= =================== ===================
sign-off                                      OPEN, drc TM2.c     OPEN, drc TM2.c
setup, slow, func                             +0.411 ns           +0.417 ns
setup, slow, func, fill grounded              -0.009 ns           +0.184 ns
classifier path, fill grounded                -0.009 ns           +0.327 ns
hold, fast / typical / slow                   +0.024 / +0.175 /   +0.024 / +0.175 /
                                              +0.240 ns           +0.240 ns
hold, fast, fill grounded                     +0.087 ns           +0.087 ns
placed cells                                  39,274              39,289
Activ fill / GatPoly fill                     53,005 / 0 um2      43,345 / 7,823 um2
IR drop, power                                0.124%, 32.8 mW     0.125%, 32.8 mW
============================================= =================== ===================

Every project check passed in run 19. fill-timing reads +0.184 ns of setup at the slow corner and
+0.087 ns of hold at the fast corner with the fill grounded, and no slew or capacitance pin over.
check-floorplan-final (53.2%, every row point within 139 um of a spare group), scan-shift,
four-state, check-pins, check-current-density (0.724 of the limit), clock-report-final (2.318 ns
insertion, 0.307 ns skew at slow), check-ports (models within 35 ps), row-timing (+4.139 ns setup,
+0.692 ns hold) and row-sim-gate (ROW PASS) passed as well.

``signoff run --release`` on the record commit 0f3ef2c ended SIGNOFF FAIL with 29 checks passed,
the record included, and drc failed on TM2.c, since a release allows nothing pending.

After the record, the grid of the front-end fill script became one function for the squares and
the tiles. On run 19's GDS it gives the same Activ and GatPoly shapes (an empty XOR of each layer
against run 19's).

What was not run: no extraction that models the fill as floating metal, so grounded fill stands
as the bound.
