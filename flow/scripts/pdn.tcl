source [file dirname [info script]]/common.tcl

load_stage 2_2_scan.odb

# supplies: the SRAMs' periphery and array both take VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, horizontal Metal5 straps and the vertical TopMetal1 straps that are the pins
# each Metal5 strap covers a rail of its own net with its top edge flush with the rail's (VDD
# rails lie at odd row edges, VSS at even ones); with straps placed otherwise pdngen left the
# rails beside them unconnected (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 60.48 -spacing 24.46 -offset 2.0
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -spacing 34.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sRAMs: Metal5 straps cross the vertical Metal4 supply bars; a VDD strap every 20.16 um
# reaches both the periphery bars (38.8 um tall) and the array bars
define_pdn_grid -name sram -macro -voltage_domains CORE -orient {R0 MX} -halo $macro_halo \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -spacing 8.08 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# cells are not placed yet, so the grid is checked alone here and with the cells after placement
require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

keep_clock_gates
report_stage 2_3_pdn
save_stage 2_3_pdn
