# Runs

Each row is one run of the flow or of sign-off. Timing figures are from OpenSTA in the flow at the
slow corner (1.08 V, 125 C) with placement parasitics estimated, not extracted, unless the row says
otherwise. Area is standard-cell area without fill.

| Date | Run | Commit | Stage reached | Cells | Util. | WNS (ns) | TNS (ns) | Hold WNS slow / fast (ns) | Overflow | DRC | Area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 2026-12-24 | synthesis, LANES = 1 | 8629d89 | synthesis | 32,247 (26,358 without ABC buffers) | - | - | - | - | - | - | 464,936 |
| 2026-12-24 | synthesis, LANES = 2 | 8629d89 | synthesis | 87,083 (41,248 without ABC buffers) | - | - | - | - | - | - | 1,061,668 |
| 2026-12-25 | trial, detailed placement | e712f09 | 3_place | 37,429 | 48.9% | -5.32 | - | -0.59 / -0.48 | not run | not run | - |
| 2026-12-25 | trial, clock tree | e712f09 | 4_cts | 41,521 | 53.0% | -0.920 | -26.1 | +0.035 / +0.025 | not run | not run | 729,200 |
| 2026-12-25 | trial 2, detailed placement | adcd302 | 3_place | 37,556 | 48.7% | -2.146 | - | -0.58 / -0.49 | not run | not run | - |
| 2026-12-25 | trial 2, clock tree | adcd302 | 4_cts | 41,658 | 53.0% | -0.902 | -4.52 | +0.133 / +0.022 | not run | not run | 733,444 |
| 2026-12-25 | trial, global route on the clock-tree database | e712f09 | global route (failed, GRT-0116) | 41,521 | 53.0% | not read | - | - | 44 | not run | 729,200 |
| 2026-12-25 | run 3, clock tree | a983bf9 | 4_cts | 39,401 | 50.2% | -0.368 | -0.60 | +0.057 / +0.003 | - | - | 644,645 |
| 2026-12-25 | run 3, global route | 0ebdaa2 | 5_1_grt | 39,709 | 50.3% | -0.426 | -5.86 | +0.141 / -0.055 | 0 | - | 648,383 |
| 2026-12-25 | run 3, routed (flow extraction) | 0ebdaa2 | 6_final | 39,722 | 50.3% | -2.033 | -22.1 | -0.026 / -0.179 | 0 | 0 router markers | 648,454 |
| 2026-12-25 | run 3, full sign-off | 01594a9 | signoff (FAIL) | 39,722 | 50.3% | -2.874 | - | -0.055 / -0.146 | - | 0 (drc), lvs pass | 648,454 |
| 2026-12-25 | run 4, clock tree (stopped at detailed routing) | 318a413 | 4_cts | 39,970 | 50.5% | +0.020 | 0 | +0.038 / +0.022 | - | - | - |
| 2026-12-25 | run 5, clock tree | 0954a63 | 4_cts | 40,162 | 50.8% | +0.073 | 0 | +0.113 / - | - | - | - |
| 2026-12-25 | run 5, global route | 0954a63 | 5_1_grt | 40,387 | 50.9% | -0.054 | -0.10 | -0.192 / -0.286 | 0 | - | - |
| 2026-12-25 | run 5, after one ECO round (flow extraction, functional mode) | 0954a63 | 6_final | 40,704 | 51.0% | -0.235 | -0.78 | -0.339 / -0.240 | 0 | 0 router markers | 673,950 |
| 2026-12-25 | run 5, full sign-off | 0954a63 | signoff (FAIL) | 40,704 | 51.0% | -0.820 | - | -0.313 / -0.238 | - | 0 (drc) | 673,950 |
| 2026-12-25 | run 6, frozen outline, clock tree | 0fbe906 | 4_cts | 40,151 | 52.9% | -0.150 | -0.20 | +0.048 / +0.011 | - | - | - |
| 2026-12-25 | run 6, global route | 0fbe906 | 5_1_grt | 40,384 | 53.0% | -0.218 | -0.52 | -0.233 / -0.241 | 0 | - | - |
| 2026-12-25 | run 6, two ECO rounds (flow extraction, functional mode) | 0fbe906 | 6_final | 40,807 | 53.2% | -0.019 | -0.02 | +0.178 / +0.021 | 0 | 0 router markers | 674,505 |
| 2026-12-25 | run 6, make signoff | 4cfa702 | signoff (FAIL) | 40,807 | 53.2% | -0.663 | -3.30 | +0.212 / +0.013 | - | 0 (drc), lvs pass | 674,505 |
| 2026-12-25 | run 7, clock tree (old RTL, clock network held, macro clusters) | 8fd5a0c | 4_cts | 40,289 | 53.0% | -0.218 | -0.43 | +0.040 / +0.020 | - | - | 670,145 |
| 2026-12-25 | run 7, two ECO rounds (per-corner extraction) | 52b345c | 6_final | 40,883 | - | -1.014 (classifier path, RSZ-0075; -1.876 before the ECO) | - | +0.186 / +0.050 | 0 | 0 router markers | - |
| 2026-12-25 | run 8, clock tree (byte-select copies, 1,107 balance buffers) | a6bcbc3 | 5_1_grt (stopped) | 41,365 | 53.7% | -1.849 at global route (SRAM read path moved by legalization) | - | - | - | - | 691,056 |
| 2026-12-25 | run 9, clock tree (channel branches) | 9d1c6ed | 4_cts | 40,607 | 52.99% | -0.075 | -0.12 | +0.085 / +0.018 | - | - | 669,359 |
| 2026-12-25 | run 9, global route | 9d1c6ed | 5_1_grt | 40,846 | 53.07% | -0.194 | -0.59 | -0.055 / -0.042 | 0 | - | 671,733 |
| 2026-12-25 | run 9, one ECO round, per-corner extraction | 9000f2c | 6_final | 41,082 | 53.15% | -0.685 | -2.98 | +0.221 / +0.034 | 0 | 0 router markers | 674,255 |
| 2026-12-25 | run 9, make signoff | 9000f2c | signoff (OPEN) | 41,082 | 53.15% | -0.685 | -2.98 | +0.221 / +0.034 | - | 0 (drc), lvs pass | 674,255 |
| 2026-12-25 | run 10, fitted estimates, placement repair, units placed free | 709cf75 without the unit placement | 5_1_grt (stopped in detailed routing) | 42,241 | 53.73% | -0.347 at global route (functional mode) | -0.53 | -0.382 / -0.282 | 0 | - | 692,419 |
| 2026-12-25 | run 11, units at the channel mouths, clock tree | d043f45 | 4_cts | 41,582 | 53.51% | -0.055 (functional mode) | -0.06 | +0.137 / -0.048 | - | - | 685,366 |
| 2026-12-25 | run 11, global route | d043f45 | 5_1_grt | 41,754 | 53.55% | -0.117 (functional mode) | -0.36 | -0.047 / -0.146 | 0 | - | 686,856 |
| 2026-12-25 | run 11, one ECO round (flow extraction, functional mode) | d043f45 | 6_final | 41,957 | 53.64% | +0.186 after the ECO's buffers were limited to sg13g2_buf_8 and _16 | 0 | -0.060 / -0.037 | 0 | 0 router markers | 689,427 |
| 2026-12-25 | run 11, `signoff run --only slack,clocks,electrical` | d043f45 | signoff (FAIL, ECO with sg13g2_buf_1) | 41,957 | 53.64% | -0.864 (core reset tree) | -20.45 | - / +0.006 | - | - | 689,427 |
| 2026-12-25 | run 12, shared tie cells, clock tree | 9e21f5b | 4_cts | 37,778 | 52.60% | -0.084 (functional mode) | -0.09 | +0.146 / -0.026 | - | - | 657,199 |
| 2026-12-25 | run 12, global route | 9e21f5b | 5_1_grt | 38,028 | 52.71% | -0.057 (functional mode) | -0.10 | -0.088 / -0.154 | 0 | - | 660,523 |
| 2026-12-25 | run 12, `signoff run --only slack,clocks,electrical` | 9e21f5b | signoff (FAIL on 3 slew and 1 capacitance pins) | - | 52.9% | +0.148 | 0 | +0.013 (fast) | - | - | - |
| 2026-12-25 | run 13, make signoff from an empty build folder, global route | 6e20621 | 5_1_grt | 38,028 | 52.71% | -0.057 (functional mode, same as run 12) | -0.10 | -0.088 / -0.154 | 0 | - | 660,523 |
| 2026-12-25 | run 13, make signoff from an empty build folder | 6e20621 | signoff (PASS) | 38,424 | 52.9% | +0.153 | 0 | +0.299 / +0.100 | 0 | 0 (drc), lvs pass | 666,643 |
| 2026-12-25 | run 13, `signoff run --release` on the record commit | a0bcb7e | release (PASS) | 38,424 | 52.9% | +0.153 | 0 | +0.299 / +0.100 | - | 0 (drc), lvs pass | 666,643 |
| 2026-12-25 | run 13 layout, `signoff run --only drc` with density and extra rules | 7c5013f | drc (FAIL on density rules only) | 38,424 | 52.9% | - | - | - | - | AFil.g, M1.j to M5.j, TM1.c, TM2.c, M1Fil.h to M5Fil.h; extra rules clean | 666,643 |
| 2026-12-25 | run 14, spare groups by greedy cover | 7eed711 | 4_cts (FAIL: spare clock pins counted unreached; a row point 187 um from a group) | 35,071 | 50.46% | -0.525 (placement, scan_en free) | -23.99 | -0.342 / -0.483 | - | - | 590,600 |
| 2026-12-25 | run 15, spare lattice, first clock tree | 41a67dd | 4_cts (FAIL: insertion 2.721 ns) | 38,695 | 52.94% | - | - | - | - | - | - |
| 2026-12-25 | run 15, decap cells at global route | 218bdce | 5_1_grt (FAIL: DPL-0033, fill over decap cells) | 38,945 | 53.06% | - | - | - | - | - | - |
| 2026-12-25 | run 15, ECO with the fill grounded | d706f96 | 5_3_eco (FAIL: DPL-0036, no room for 29 buffers) | - | - | - | - | - | - | - | - |
| 2026-12-25 | run 18, make signoff from an empty build folder, clock tree | 7614101 | 4_cts | 38,695 | 52.94% | -0.913 (scan_en free) | -76.18 | +0.109 / -0.081 | - | - | 667,814 |
| 2026-12-25 | run 18, global route | 7614101 | 5_1_grt | 38,945 | 53.06% | -1.011 (scan_en free) | -33.41 | -0.209 / -0.158 | 0 | - | 671,366 |
| 2026-12-25 | run 18, make signoff from an empty build folder | 7614101 | signoff (OPEN: drc TM2.c; own checks fill-timing and scan-shift failed) | 39,274 | 53.2% | +0.411 (-0.009 with fill grounded) | 0 | +0.240 / +0.024 | 0 | TM2.c only, with main, extra and density rules; lvs pass | 676,392 |
| 2026-12-25 | run 18, `signoff run --release` on the record commit | 7614101 | release (FAIL: drc TM2.c, nothing may be pending) | 39,274 | 53.2% | +0.411 | 0 | +0.240 / +0.024 | - | TM2.c only; lvs pass | 676,392 |
| 2026-12-26 | run 18 layout, tiled Activ and GatPoly fill, `signoff run --only drc,lvs` | 826efde | drc, lvs | 39,274 | 53.2% | - | - | - | - | TM2.c only; lvs pass | 676,392 |
| 2026-12-26 | trial on run 18's routed database, ECO with drive buffers | 9d692c9 | 5_5_fill | 39,289 | - | +0.417 (+0.184 with fill grounded) | 0 | +0.240 / +0.024 | - | - | - |
| 2026-12-26 | run 19, make signoff from an empty build folder | 0f3ef2c | signoff (OPEN: drc TM2.c; every own check passed) | 39,289 | 53.2% | +0.417 (+0.184 with fill grounded) | 0 | +0.240 / +0.024 | 0 | TM2.c only, with main, extra and density rules; lvs pass | 676,739 |
| 2026-12-26 | run 19, `signoff run --release` on the record commit | 0f3ef2c | release (FAIL: drc TM2.c, nothing may be pending) | 39,289 | 53.2% | +0.417 | 0 | +0.240 / +0.024 | - | TM2.c only; lvs pass | 676,739 |
| 2026-12-26 | change of release 1.3 on run 19's database, placement estimates (four structures of the spare-cell AND) | 969ebba | change applied, not routed | 39,289 | 53.2% | counter D pins: -1.79, -0.63, -0.10, +0.19 | - | - | - | - | 676,739 |
| 2026-12-26 | change trial 1 on run 19's database | 969ebba | change routed, `signoff run --only frozen,structure,goals` | 39,289 | 53.2% | +0.335 (flow extraction) | - | - | - | 0 router markers; clk_trunk_2 antenna ratio 626; frozen FAIL (cells_removed 1, routed layers listed) | 676,739 |
| 2026-12-26 | change trial 2 on run 19's database | 1ce3771 | full sign-off (FAIL: routing, lvs, parasitics on 53 unrouted new nets; rebuilt on stale views) | 39,289 | 53.2% | +0.417 (new nets without wires) | 0 | +0.240 / +0.028 | - | TM2.c only | 676,739 |
| 2026-12-26 | change trial 3 on run 19's database (stopped) | 21f151a | change routed, antenna rounds | 39,289 | 53.2% | - | - | - | - | 0 router markers; one new net at antenna ratio 237 after three jumper rounds | - |
| 2026-12-26 | run 20, release 1.2 rebuilt by the frozen flow from an empty build folder | 58c0426 | 6_final of build/flow | 39,289 | 53.2% | - | - | - | 0 | DEF and database equal to run 19's | 676,739 |
| 2026-12-26 | run 20, the change of release 1.3 and make signoff (record) | 9f26dae | signoff (OPEN: drc TM2.c, the command's row; every own check passed) | 39,289 | 53.2% | +0.271 (+0.184 with fill grounded) | 0 | +0.240 / +0.026 | 0 | TM2.c only, with main, extra and density rules; lvs pass | 676,739 |
| 2026-12-26 | run 20, `signoff run --release` on the record commit | 9f26dae | release (FAIL: drc TM2.c, nothing may be pending; 30 passed) | 39,289 | 53.2% | +0.271 | 0 | +0.240 / +0.026 | - | TM2.c only; lvs pass | 676,739 |
| 2026-12-26 | trial A on run 20's placement: sg13g2_buf_4 and _8 below the root, no dummy loads | before 914e49c | 4_cts | 38,622 | 52.5% | -0.916 (scan_en free) | -80.9 | +0.074 / -0.079 | - | - | 654,211; 26.40 mW estimated |
| 2026-12-26 | trial C on run 20's placement: A, and register trees delayed at their roots | 914e49c | 4_cts | - | - | -0.914 (scan_en free) | - | +0.084 / -0.102 | - | - | 24.82 mW estimated |
| 2026-12-26 | run 21, release 1.4 from an empty build folder | 914e49c | 4_cts (FAIL: insertion 2.727 ns at u_pb0's clock pin, estimate) | - | - | - | - | - | - | - | - |
| 2026-12-26 | trial D on run 21's placement: balance buffers at their sink's pin | 7ab2388 | 4_cts | - | - | -0.023 with scan_en at 0 (-1.022 free) | -0.02 | +0.135 / +0.028 | - | - | 23.50 mW estimated |
| 2026-12-26 | run 22, release 1.4 from an empty build folder, make signoff (record) | 8c9054c | signoff (FAIL: electrical, 3 hold buffers up to 317.9 fF; drc TM2.c open) | 38,431 | 52.5% | +0.700 (+0.349 with fill grounded) | 0 | +0.362 / +0.120 | 0 | TM2.c only; lvs pass | 652,609; 23.28 mW |
| 2026-12-26 | run 22, `signoff run --release` on the record commit | 8c9054c | release (FAIL: drc TM2.c, electrical; 28 passed) | 38,431 | 52.5% | +0.700 | 0 | +0.362 / +0.120 | - | TM2.c only | 652,609 |
| 2026-12-26 | trial of the 5_4_drive stage on run 22's database | c3207ba | 5_4_drive | - | - | - | - | - | - | 0 router markers, 0 antenna violations | 9 drivers buffered |
| 2026-12-26 | run 23, run 22's build continued with 5_4_drive, make signoff (record) | 500f12e | signoff (OPEN: drc TM2.c) | 38,444 | 52.5% | +0.703 | 0 | +0.292 / +0.058 | 0 | TM2.c only; lvs pass | 652,843; 23.29 mW |
| 2026-12-27 | run 24, release 1.5 from an empty build folder, clock tree | d623ad7 | 4_cts | 37,220 | 51.9% | -0.849 (scan_en free) | -74.8 | +0.154 / +0.016 | - | - | 635,403 |
| 2026-12-27 | run 24, global route | d623ad7 | 5_1_grt | 37,385 | 52.0% | -1.174 (scan_en free) | -27.3 | -0.224 / -0.150 | 0 | - | 637,455 |
| 2026-12-27 | run 24, routed; flow extraction with the fill grounded (without fill in parentheses) | d623ad7 | 5_2_route | 37,414 | 52.0% | -1.191 (-0.883), scan_en free | -18.9 | -0.214 / -0.186 (fast -0.219) | 0 | 0 router markers | 637,613 |
| 2026-12-27 | run 24, first ECO round; flow extraction as above | d623ad7 | 5_3_eco | 38,155 | 52.3% | -1.220 (-0.926), scan_en free | -230.1 | +0.047 / +0.025 (+0.038 / +0.017) | - | trunk check: 23 nets connected | 649,058 |
| 2026-12-27 | run 24, second ECO round; flow extraction as above (session ended in 5_4_drive's routing) | d623ad7 | 5_4_hold | 38,193 | 52.4% | -1.189 (-0.884), scan_en free | -231.0 | +0.341 / +0.115 (+0.347 / +0.114) | - | trunk check: 23 nets connected | 649,671 |
| 2026-12-27 | run 25, release 1.5 from an empty build folder, 13 threads for routing and the ECO; every stage to 5_4_hold gave run 24's figures | da040f1 | 5_4_drive | - | - | - | - | - | 0 | 0 router markers; trunk check: 23 nets connected; 1 antenna violation left | - |
| 2026-12-27 | run 25, first final layout, `signoff run --only antenna` | da040f1 | antenna (FAIL: u_cube_classifier.voxel_range[8], Metal2 ratio 214.66 against 200) | - | - | - | - | - | - | - | - |
| 2026-12-27 | run 25 with stage 5_4_antenna, make signoff (record) | 6cf644a | signoff (OPEN: drc TM2.c; own checks floorplan utilization and drop-in failed) | 38,201 | 52.4% | +0.517 (+0.302 with fill grounded) | 0 | +0.347 / +0.105 | 0 | TM2.c only; lvs pass | 649,787; 23.02 mW |
| 2026-12-27 | run 25, `signoff run --release` | 578f036 | release (FAIL: drc TM2.c, nothing may be pending; 30 passed) | 38,201 | 52.4% | +0.517 | 0 | +0.347 / +0.105 | - | TM2.c only; lvs pass | 649,787 |
| 2026-12-28 | run 26, release 1.5 rebuilt from an empty build folder with the twelve-run bench, make signoff | 08df71c | signoff (OPEN: drc TM2.c; own checks floorplan utilization and drop-in failed) | 38,201 | 52.4% | +0.517 (+0.302 with fill grounded) | 0 | +0.347 / +0.105 | 0 | TM2.c only; lvs pass | 649,787; 23.02 mW |

The layout picture runs/layout.png is drawn by flow/scripts/layout_image.py (`make layout-image`).
runs/signoff.csv is written by `signoff run --record` and holds the figures of the recorded sign-off.

Records:

- [2026-12-24_synthesis_lanes.rst](2026-12-24_synthesis_lanes.rst): first synthesis and the lane count
- [2026-12-25_trial_clock_tree.rst](2026-12-25_trial_clock_tree.rst): trial placement and clock tree
- [2026-12-25_first_routed.rst](2026-12-25_first_routed.rst): first routed layouts, the first full sign-off, and the frozen outline
- [2026-12-25_closure.rst](2026-12-25_closure.rst): parasitics per corner, the clock network, the channel branches, the byte-select change and the sign-off of run 9
- [2026-12-25_channel_paths.rst](2026-12-25_channel_paths.rst): fitted estimates, units at the channel mouths, shared tie cells and the sign-off of run 13
- [2026-12-25_fill_and_spares.rst](2026-12-25_fill_and_spares.rst): spare cells, decap cells, fill, the kit's density and extra rules, and the record run 18
- [2026-12-26_fill_timing.rst](2026-12-26_fill_timing.rst): drive buffers in the ECO for timing with the fill, tiled GatPoly fill, and the record run 19
- [2026-12-26_metal_eco.rst](2026-12-26_metal_eco.rst): the metal-only change of release 1.3 on the spare cells, its trials, and the record run 20
- [2026-12-26_power.rst](2026-12-26_power.rst): power recovery of release 1.4: release 1.3's power by class, the clock tree trials, run 22 and the record run 23
- [2026-12-27_tap_reset.rst](2026-12-27_tap_reset.rst): the stream tap's repair for trig words before a reset, the trunk guard of 5_4_drive, the diode stage 5_4_antenna, run 24 and the record run 25 of release 1.5
- [2026-12-27_volume_start.rst](2026-12-27_volume_start.rst): the bench run for an accepted plane 0 entry, the planted-fault check, and the rebuild and sign-off run 26
