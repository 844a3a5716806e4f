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

The layout picture runs/layout.png is drawn by flow/scripts/layout_image.py (`make layout-image`).

Records:

- [2026-12-24_synthesis_lanes.rst](2026-12-24_synthesis_lanes.rst): first synthesis and the lane count
- [2026-12-25_trial_clock_tree.rst](2026-12-25_trial_clock_tree.rst): trial placement and clock tree
