First synthesis and the lane count
==================================

The full RTL was synthesized by the flow's synthesis stage (``make synth``, ABC_AREA = 1,
REMOVE_ABC_BUFFERS = 1, slow-corner mapping) once at each lane count. The LANES = 2 run set the
parameter through VERILOG_TOP_PARAMS. Buffers are counted apart because the floorplan stage removes
those that ABC inserts.

============================ ============ ============
Figure                       LANES = 1    LANES = 2
============================ ============ ============
cells, all                   32,247       87,083
buffers from ABC             5,889        45,835
cells without those buffers  26,358       41,248
flip-flops (sg13g2_dfrbpq_1) 4,418        5,537
clock gates (sg13g2_slgcp_1) 100          102
area with SRAMs (um2)        1,442,627    2,039,359
============================ ============ ============

One lane is about 14,500 cells against the 5,000 of the plan. Its six products are built from
plain gates, since the library has no full-adder cell, and the elevation table select and the
synchronous reset of every register add about 3,400 more. Scan replacement, the clock tree and timing
repair have added 15 to 20% to such designs on this kit, which puts LANES = 1 at about 30,000 to
31,600 placed cells and LANES = 2 at about 47,000 to 49,000. LANES = 1 comes nearest the planned
31,000 placed cells and is the default of the top.

With one lane the macro turns out one vertex a cycle, half the planned peak. The cube FIFO absorbs
the bursts of the test scenes, and a denser surface drops the rest of a plane by the specified drop
rule.

Not run: a placed count at LANES = 2. The placed figure for LANES = 1 is in the placement record.
