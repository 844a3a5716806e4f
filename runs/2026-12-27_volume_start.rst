Volume-start bit of an accepted plane 0 entry
=============================================

A one-line fault in the cube classifier passed every test that CI runs:

::

   rtl/cube_classifier.sv
   old: assign volume_start = plane_number == 16'd0 || start_pending;
   new: assign volume_start = plane_number == 16'd1 || start_pending;

Cause
-----

Only the drop case crosses a volume boundary (planes 61, 62, 63, 0, 1 and 2), and its only full
playback with local slots checked was the drop run. That run stalls the sink from the band of plane
62 to past the band start of plane 0, so plane 0's entry is refused. The volume-start bit is then
held pending and set in the marker of plane 1, the next accepted entry. With the fault, the refused
entry sets nothing pending, but plane 1's own number sets the bit, so the marker of plane 1 is the
same. The axi run plays only planes 61 to 63, and the row case holds planes 30 to 33. The RTL was
therefore never seen with plane 0's entry accepted.

Fix
---

The bench is locked, so the missing check is a twelfth run of its existing workload test on the
drop case (``+test=workload +case=drop`` in design.json). It plays all six planes with an
always-ready sink and compares every local slot with ``expect.hex``, which has the marker of plane
0 with the volume-start bit set and that of plane 1 with it clear. The fault is kept as a patch in
tests/faults with a ``[[fault]]`` entry, so the sign-off command's faults check plants it in a copy
and requires that run to fail. ``make mutants``, which CI runs, now includes the faults check. The
model's own test gains the rule with plane 0's entry accepted (``test_volume_start_accepted``).

Results
-------

Sign-off command's bench check with the fault planted (the new run's log):

::

   ERROR cycle 123122: local slot 12319: expected fc03002800010000 (marker plane 0 volume_start 1
     drop 0 iso 40), seen fc03002800000000 (marker plane 0 volume_start 0 drop 0 iso 40)
   ERROR cycle 155893: local slot 12320: expected fc03002800000001 (marker plane 1 volume_start 0
     drop 0 iso 40), seen fc03002800010001 (marker plane 1 volume_start 1 drop 0 iso 40)

Every other run passed with the fault, as before. The model's test fails on a copy of the model
that marks plane 1 (``assert (0, 0) == (1, 0)``), and the other twelve model tests pass there.

================================== ====================== =======================================
Check                              Before (f38a769)       After (8f8868c, 08df71c)
================================== ====================== =======================================
bench runs on the RTL              11, 15 of 15 items     12, 16 of 16 items, 42.6 s of runs
faults check                       no entry               1 of 1, caught by test=workload,case=drop
coverage, lines and branches       99.5 / 99.3%           99.5 / 99.3%
mutants, all and control           30 of 30, 19 of 20     30 of 30, 19 of 20, survivor 90
CI (.ci/run, clean clone)          passed in 1277 s       passed in 2086 s, beside the flow
================================== ====================== =======================================

The figures after the change come from ``signoff run --only lock,design,bench,coverage,mutants,faults``
on 8f8868c and from CI's command on a clean clone of 08df71c, which ran at low priority beside
detailed routing.

Run 26, rebuild and sign-off
----------------------------

No RTL or flow input changed, so run 26 rebuilt release 1.5 from an empty build folder
(``make final``, 2.6 hours) and ran the command and the own checks of ``make signoff`` on 08df71c,
without ``--record``. Every main figure equals run 25's, and the record check passed:

::

   PASS  gatesim      24 of 24 items passed, 3210 s
   PASS  faults       1 of 1 items passed, 336 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN cauca_vse (not signed off): 31 passed; open: drc; not applicable: frozen, levels

============================== ====================== ======================
Figure                         Run 25 (6cf644a)       Run 26 (08df71c)
============================== ====================== ======================
checks passed                  29, drc open           31, drc open
setup, slow, func              +0.517 ns              +0.517 ns
hold, fast                     +0.105 ns              +0.105 ns
power, of which clock          23.02, 11.99 mW        23.02, 11.99 mW
cell area                      649,787 um2            649,787 um2
clk insertion and skew, slow   2.357, 0.522 ns        2.357, 0.522 ns
fill-timing setup, slow        +0.302 ns              +0.302 ns
current density, worst         0.407 (VSS Metal1)     0.407 (VSS Metal1)
row-sim-gate                   ROW PASS, 133,364      ROW PASS, 133,364
============================== ====================== ======================

The two further checks are faults, which had no entry before, and record, which run 25 wrote
rather than checked. drc is open on TM2.c alone, the 'tool:' row, which signoff 1.6d still reports
at 0% TopMetal2 density. The own checks check-floorplan-final (utilization 52.4%) and check-drop-in
(antenna areas) fail as in run 25 and stay listed. Scan shift, four-state, pins, ports, row timing,
fill timing, density and both saturation benches passed. ``signoff run --release`` was not run.
