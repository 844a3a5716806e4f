include = ["signoff/cauca_vse.limits.toml", "signoff/feed_points.toml"]
# release 1.3: the change of eco/ on the final layout of release 1.2, which build/flow rebuilds
design = "eco/design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# A metal-only change: the same cells in the same places, and the layers named here unchanged.
# The change's wires and the metal fill drawn again around them lie on Metal1 to Metal5 and Via1
# to Via4, which are therefore left out.
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the change's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the kit's density rules on the filled layout, and its extra rules on every run, not only at a
# release
[decks]
density = true
extra_rules = true

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface reference ignores address bits [1:0]"

[[rebuilt]]
committed = "views/cauca_vse.lef"
built = "build/views/cauca_vse.lef"

[[rebuilt]]
committed = "views/cauca_vse_*.lib"
built = "build/views/cauca_vse_*.lib"

[[rebuilt]]
committed = "views/pin_order.cfg"
built = "build/views/pin_order.cfg"
