include = ["signoff/cauca_vse.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# release 1.4's power target on the bench's workload: 15% below release 1.3's 32.8 mW
[[goal]]
figure = "power_mw"
max = 27.9

[[goal]]
figure = "clock_power"
value = "clock_power_mw"

# two bench runs play the workload test, so the one whose activity gives power is named
[power]
workload = "test=workload,case=workload"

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

# plane 0 marked as a volume start, checked with every plane entry accepted
[[fault]]
patch = "tests/faults/volume_start_plane_one.patch"
fails = "bench:run/test=workload,case=drop"
