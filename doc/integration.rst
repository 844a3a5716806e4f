Cauca-VSE integration notes
===========================

The sonar processor places four instances of the hard macro ``cauca_vse`` in a row, west to east, by
abutment. Every instance is the same layout in orientation R0, so the east pins of one instance meet
the west pins of the next. The stream and the vertex chain run through the row, and the chain leaves
it at the east end. Clocks, resets, AXI4-Lite and scan connect on the south edge of each instance. The
north edge has no pins.

Views
-----

``make views`` writes the views into ``build/views`` from the routed database.

=========================== =================================================================================
File                        Content
=========================== =================================================================================
cauca_vse.gds               layout, standard cells and SRAMs merged, no metal fill
cauca_vse.lef               abstract: size, pins and obstructions on Metal1 to TopMetal1
cauca_vse_slow.lib          timing model at 1.08 V, 125 C
cauca_vse_typ.lib           timing model at 1.20 V, 25 C
cauca_vse_fast.lib          timing model at 1.32 V, -40 C (SRAMs at -55 C)
cauca_vse.v                 gate-level netlist without physical-only cells
cauca_vse.spef              parasitics extracted from the routed layout
cauca_vse.sdc               functional-mode constraints as the layout was timed
pin_order.cfg               pin order of every edge
=========================== =================================================================================

Each timing model is written in a session that loads only its own corner, from the functional-mode
constraints without driving cells at the inputs and with scan_en held at 0. The chip must time the
models with propagated clocks, also before its own clock tree is built. With ideal clocks OpenSTA
moves the model's clock pin by the model's own clock-tree arcs, which put setup, hold and
clock-to-output up to 1 ns off at the fast corner in a trial.

Rules
-----

* rst_n is common to the whole row and to the chain's source and sink, so every credit counter and
  input buffer restarts together.
* axi_clk is clk divided by two at chip level and reaches each instance 0 to 0.6 ns after its clk.
* The clk pins of neighbouring instances are at most 0.4 ns apart at every corner. Each chain and
  stream port path inside the macro carries 0.3 ns more minimum delay than a plain hold check asks,
  which covers that skew in both directions.
* Settings are written to all four instances and armed with one plane number between two plane
  headers.
* The first instance ties its west inputs low, and the row's sink returns one credit for each word it
  frees from its own buffer of 7 entries.
* The chip's TopMetal2 supply straps run east to west over the row at a pitch of 150 um for each net,
  VDD straps 75 um above each VSS strap, the first VSS strap centred 37.5 um above the macro's south
  edge. Each one crosses every TopMetal1 pin of its net, and the macro takes its supply only at those
  crossings. The macro's static drop is analysed with its feed points there.
* Where TopMetal2 lines wider than 5 um run side by side for over 50 um, they are kept 5 um apart
  (the kit's TM2.bR). The macro draws no TopMetal2.
* In scan shift, clk and axi_clk run at 40 ns. A chip that leaves its divider running gives axi_clk
  80 ns, which the chains allow, since the axi_clk chain is at most half as long as a clk chain.

What the views leave out
------------------------

* The paths between clk and axi_clk are inside the macro only. The timing models hide them, and they
  hold only while the chip keeps axi_clk within its window of clk.
* The timing models are for functional mode. Scan shift timing is checked on the layout alone.
* The abstract blocks Metal1 to TopMetal1 over the whole macro apart from the pins, so the chip routes
  over it only on TopMetal2.
* The GDS has no metal fill. Density rules are met at chip level.
* The models carry no power, noise or electromigration data.
