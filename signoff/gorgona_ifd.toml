include = "signoff/gorgona_ifd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gorgona_ifd.v"
def = "build/flow/9_final.def"
gds = "build/flow/gorgona_ifd.gds"

# the smp_ready fix is a metal-only change on release 1.4's filled layout, with cells of a spare cluster
[frozen]
start = "build/flow/9_filled.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "the base layers, fill and pins stay those of release 1.4; the fix rewires spare cells in metal and vias only"

# release 1.4 targets. The reference layout (run R53: release 1.3's RTL through release 1.4's flow with the spare stage
# skipped, equal to the release layout up to detailed placement) gave 865,131 um2 of cells and 3,574,630 um of routed
# wire. The cell-area bar is that area plus the 11,316 um2 of spare cells that release 1.4's layout places (49 clusters
# and 3 spare gates with their tie cells, make spare-report); routed wire length may lie at most 3% above the reference.
# Earlier references: 868,753 um2 and 3,578,192 um before the downsizing stage took hold buffers out (run R33), and
# 865,423 um2 and 3,575,753 um before it repaired its last limits by sizing (run R47).
[[goal]]
figure = "power_mw"
max = 39.0

[[goal]]
figure = "cell_area_um2"
max = 876447

[[goal]]
figure = "wire_length_um"
max = 3681868

[[goal]]
figure = "synth_cells"
max = 38238

# the chip's guard for its clock arrival at this block, stated in the integration notes
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "bench_snapshot_cycles"
max = 39902

[[goal]]
figure = "bench_eigen_cycles"
max = 8383

[[goal]]
figure = "bench_cov_rmw_cycles"
max = 4

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
# the extra rules run on one core for most of an hour at this size; a release of over 10,000 cells leaves them out too
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/gorgona_ifd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gorgona_ifd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the layout flow, after synthesis"

# the chip feeds the block only where its horizontal TopMetal2 straps cross the block's TopMetal1 straps
# the chip's straps are taken every 120 um for each rail, VDD from y = 60 um and VSS from y = 120 um
# the lists are written by scripts/power_sources.py from the grid's DEF (make power-sources)
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 60.0], ["TopMetal1", 137.08, 60.0], ["TopMetal1", 212.68, 60.0], ["TopMetal1", 288.28, 60.0], ["TopMetal1", 363.88, 60.0], ["TopMetal1", 439.48, 60.0], ["TopMetal1", 515.08, 60.0], ["TopMetal1", 590.68, 60.0], ["TopMetal1", 666.28, 60.0], ["TopMetal1", 741.88, 60.0], ["TopMetal1", 817.48, 60.0], ["TopMetal1", 893.08, 60.0], ["TopMetal1", 968.68, 60.0], ["TopMetal1", 1044.28, 60.0], ["TopMetal1", 1119.88, 60.0], ["TopMetal1", 1195.48, 60.0], ["TopMetal1", 1271.08, 60.0], ["TopMetal1", 1346.68, 60.0], ["TopMetal1", 1422.28, 60.0], ["TopMetal1", 1497.88, 60.0], ["TopMetal1", 1573.48, 60.0], ["TopMetal1", 1649.08, 60.0], ["TopMetal1", 1724.68, 60.0], ["TopMetal1", 1800.28, 60.0], ["TopMetal1", 1875.88, 60.0],
  ["TopMetal1", 61.48, 180.0], ["TopMetal1", 137.08, 180.0], ["TopMetal1", 212.68, 180.0], ["TopMetal1", 288.28, 180.0], ["TopMetal1", 363.88, 180.0], ["TopMetal1", 439.48, 180.0], ["TopMetal1", 515.08, 180.0], ["TopMetal1", 590.68, 180.0], ["TopMetal1", 666.28, 180.0], ["TopMetal1", 741.88, 180.0], ["TopMetal1", 817.48, 180.0], ["TopMetal1", 893.08, 180.0], ["TopMetal1", 968.68, 180.0], ["TopMetal1", 1044.28, 180.0], ["TopMetal1", 1119.88, 180.0], ["TopMetal1", 1195.48, 180.0], ["TopMetal1", 1271.08, 180.0], ["TopMetal1", 1346.68, 180.0], ["TopMetal1", 1422.28, 180.0], ["TopMetal1", 1497.88, 180.0], ["TopMetal1", 1573.48, 180.0], ["TopMetal1", 1649.08, 180.0], ["TopMetal1", 1724.68, 180.0], ["TopMetal1", 1800.28, 180.0], ["TopMetal1", 1875.88, 180.0],
  ["TopMetal1", 61.48, 300.0], ["TopMetal1", 137.08, 300.0], ["TopMetal1", 212.68, 300.0], ["TopMetal1", 288.28, 300.0], ["TopMetal1", 363.88, 300.0], ["TopMetal1", 439.48, 300.0], ["TopMetal1", 515.08, 300.0], ["TopMetal1", 590.68, 300.0], ["TopMetal1", 666.28, 300.0], ["TopMetal1", 741.88, 300.0], ["TopMetal1", 817.48, 300.0], ["TopMetal1", 893.08, 300.0], ["TopMetal1", 968.68, 300.0], ["TopMetal1", 1044.28, 300.0], ["TopMetal1", 1119.88, 300.0], ["TopMetal1", 1195.48, 300.0], ["TopMetal1", 1271.08, 300.0], ["TopMetal1", 1346.68, 300.0], ["TopMetal1", 1422.28, 300.0], ["TopMetal1", 1497.88, 300.0], ["TopMetal1", 1573.48, 300.0], ["TopMetal1", 1649.08, 300.0], ["TopMetal1", 1724.68, 300.0], ["TopMetal1", 1800.28, 300.0], ["TopMetal1", 1875.88, 300.0],
  ["TopMetal1", 61.48, 420.0], ["TopMetal1", 137.08, 420.0], ["TopMetal1", 212.68, 420.0], ["TopMetal1", 288.28, 420.0], ["TopMetal1", 363.88, 420.0], ["TopMetal1", 439.48, 420.0], ["TopMetal1", 515.08, 420.0], ["TopMetal1", 590.68, 420.0], ["TopMetal1", 666.28, 420.0], ["TopMetal1", 741.88, 420.0], ["TopMetal1", 817.48, 420.0], ["TopMetal1", 893.08, 420.0], ["TopMetal1", 968.68, 420.0], ["TopMetal1", 1044.28, 420.0], ["TopMetal1", 1119.88, 420.0], ["TopMetal1", 1195.48, 420.0], ["TopMetal1", 1271.08, 420.0], ["TopMetal1", 1346.68, 420.0], ["TopMetal1", 1422.28, 420.0], ["TopMetal1", 1497.88, 420.0], ["TopMetal1", 1573.48, 420.0], ["TopMetal1", 1649.08, 420.0], ["TopMetal1", 1724.68, 420.0], ["TopMetal1", 1800.28, 420.0], ["TopMetal1", 1875.88, 420.0],
  ["TopMetal1", 61.48, 540.0], ["TopMetal1", 137.08, 540.0], ["TopMetal1", 212.68, 540.0], ["TopMetal1", 288.28, 540.0], ["TopMetal1", 363.88, 540.0], ["TopMetal1", 439.48, 540.0], ["TopMetal1", 515.08, 540.0], ["TopMetal1", 590.68, 540.0], ["TopMetal1", 666.28, 540.0], ["TopMetal1", 741.88, 540.0], ["TopMetal1", 817.48, 540.0], ["TopMetal1", 893.08, 540.0], ["TopMetal1", 968.68, 540.0], ["TopMetal1", 1044.28, 540.0], ["TopMetal1", 1119.88, 540.0], ["TopMetal1", 1195.48, 540.0], ["TopMetal1", 1271.08, 540.0], ["TopMetal1", 1346.68, 540.0], ["TopMetal1", 1422.28, 540.0], ["TopMetal1", 1497.88, 540.0], ["TopMetal1", 1573.48, 540.0], ["TopMetal1", 1649.08, 540.0], ["TopMetal1", 1724.68, 540.0], ["TopMetal1", 1800.28, 540.0], ["TopMetal1", 1875.88, 540.0],
  ["TopMetal1", 61.48, 660.0], ["TopMetal1", 137.08, 660.0], ["TopMetal1", 212.68, 660.0], ["TopMetal1", 288.28, 660.0], ["TopMetal1", 363.88, 660.0], ["TopMetal1", 439.48, 660.0], ["TopMetal1", 515.08, 660.0], ["TopMetal1", 590.68, 660.0], ["TopMetal1", 666.28, 660.0], ["TopMetal1", 741.88, 660.0], ["TopMetal1", 817.48, 660.0], ["TopMetal1", 893.08, 660.0], ["TopMetal1", 968.68, 660.0], ["TopMetal1", 1044.28, 660.0], ["TopMetal1", 1119.88, 660.0], ["TopMetal1", 1195.48, 660.0], ["TopMetal1", 1271.08, 660.0], ["TopMetal1", 1346.68, 660.0], ["TopMetal1", 1422.28, 660.0], ["TopMetal1", 1497.88, 660.0], ["TopMetal1", 1573.48, 660.0], ["TopMetal1", 1649.08, 660.0], ["TopMetal1", 1724.68, 660.0], ["TopMetal1", 1800.28, 660.0], ["TopMetal1", 1875.88, 660.0],
  ["TopMetal1", 61.48, 780.0], ["TopMetal1", 137.08, 780.0], ["TopMetal1", 212.68, 780.0], ["TopMetal1", 288.28, 780.0], ["TopMetal1", 363.88, 780.0], ["TopMetal1", 439.48, 780.0], ["TopMetal1", 515.08, 780.0], ["TopMetal1", 590.68, 780.0], ["TopMetal1", 666.28, 780.0], ["TopMetal1", 741.88, 780.0], ["TopMetal1", 817.48, 780.0], ["TopMetal1", 893.08, 780.0], ["TopMetal1", 968.68, 780.0], ["TopMetal1", 1044.28, 780.0], ["TopMetal1", 1119.88, 780.0], ["TopMetal1", 1195.48, 780.0], ["TopMetal1", 1271.08, 780.0], ["TopMetal1", 1346.68, 780.0], ["TopMetal1", 1422.28, 780.0], ["TopMetal1", 1497.88, 780.0], ["TopMetal1", 1573.48, 780.0], ["TopMetal1", 1649.08, 780.0], ["TopMetal1", 1724.68, 780.0], ["TopMetal1", 1800.28, 780.0], ["TopMetal1", 1875.88, 780.0],
  ["TopMetal1", 61.48, 900.0], ["TopMetal1", 137.08, 900.0], ["TopMetal1", 212.68, 900.0], ["TopMetal1", 288.28, 900.0], ["TopMetal1", 363.88, 900.0], ["TopMetal1", 439.48, 900.0], ["TopMetal1", 515.08, 900.0], ["TopMetal1", 590.68, 900.0], ["TopMetal1", 666.28, 900.0], ["TopMetal1", 741.88, 900.0], ["TopMetal1", 817.48, 900.0], ["TopMetal1", 893.08, 900.0], ["TopMetal1", 968.68, 900.0], ["TopMetal1", 1044.28, 900.0], ["TopMetal1", 1119.88, 900.0], ["TopMetal1", 1195.48, 900.0], ["TopMetal1", 1271.08, 900.0], ["TopMetal1", 1346.68, 900.0], ["TopMetal1", 1422.28, 900.0], ["TopMetal1", 1497.88, 900.0], ["TopMetal1", 1573.48, 900.0], ["TopMetal1", 1649.08, 900.0], ["TopMetal1", 1724.68, 900.0], ["TopMetal1", 1800.28, 900.0], ["TopMetal1", 1875.88, 900.0],
  ["TopMetal1", 61.48, 1020.0], ["TopMetal1", 137.08, 1020.0], ["TopMetal1", 212.68, 1020.0], ["TopMetal1", 288.28, 1020.0], ["TopMetal1", 363.88, 1020.0], ["TopMetal1", 439.48, 1020.0], ["TopMetal1", 515.08, 1020.0], ["TopMetal1", 590.68, 1020.0], ["TopMetal1", 666.28, 1020.0], ["TopMetal1", 741.88, 1020.0], ["TopMetal1", 817.48, 1020.0], ["TopMetal1", 893.08, 1020.0], ["TopMetal1", 968.68, 1020.0], ["TopMetal1", 1044.28, 1020.0], ["TopMetal1", 1119.88, 1020.0], ["TopMetal1", 1195.48, 1020.0], ["TopMetal1", 1271.08, 1020.0], ["TopMetal1", 1346.68, 1020.0], ["TopMetal1", 1422.28, 1020.0], ["TopMetal1", 1497.88, 1020.0], ["TopMetal1", 1573.48, 1020.0], ["TopMetal1", 1649.08, 1020.0], ["TopMetal1", 1724.68, 1020.0], ["TopMetal1", 1800.28, 1020.0], ["TopMetal1", 1875.88, 1020.0],
  ["TopMetal1", 61.48, 1140.0], ["TopMetal1", 137.08, 1140.0], ["TopMetal1", 212.68, 1140.0], ["TopMetal1", 288.28, 1140.0], ["TopMetal1", 363.88, 1140.0], ["TopMetal1", 439.48, 1140.0], ["TopMetal1", 515.08, 1140.0], ["TopMetal1", 590.68, 1140.0], ["TopMetal1", 666.28, 1140.0], ["TopMetal1", 741.88, 1140.0], ["TopMetal1", 817.48, 1140.0], ["TopMetal1", 893.08, 1140.0], ["TopMetal1", 968.68, 1140.0], ["TopMetal1", 1044.28, 1140.0], ["TopMetal1", 1119.88, 1140.0], ["TopMetal1", 1195.48, 1140.0], ["TopMetal1", 1271.08, 1140.0], ["TopMetal1", 1346.68, 1140.0], ["TopMetal1", 1422.28, 1140.0], ["TopMetal1", 1497.88, 1140.0], ["TopMetal1", 1573.48, 1140.0], ["TopMetal1", 1649.08, 1140.0], ["TopMetal1", 1724.68, 1140.0], ["TopMetal1", 1800.28, 1140.0], ["TopMetal1", 1875.88, 1140.0],
  ["TopMetal1", 61.48, 1260.0], ["TopMetal1", 137.08, 1260.0], ["TopMetal1", 212.68, 1260.0], ["TopMetal1", 288.28, 1260.0], ["TopMetal1", 363.88, 1260.0], ["TopMetal1", 439.48, 1260.0], ["TopMetal1", 515.08, 1260.0], ["TopMetal1", 590.68, 1260.0], ["TopMetal1", 666.28, 1260.0], ["TopMetal1", 741.88, 1260.0], ["TopMetal1", 817.48, 1260.0], ["TopMetal1", 893.08, 1260.0], ["TopMetal1", 968.68, 1260.0], ["TopMetal1", 1044.28, 1260.0], ["TopMetal1", 1119.88, 1260.0], ["TopMetal1", 1195.48, 1260.0], ["TopMetal1", 1271.08, 1260.0], ["TopMetal1", 1346.68, 1260.0], ["TopMetal1", 1422.28, 1260.0], ["TopMetal1", 1497.88, 1260.0], ["TopMetal1", 1573.48, 1260.0], ["TopMetal1", 1649.08, 1260.0], ["TopMetal1", 1724.68, 1260.0], ["TopMetal1", 1800.28, 1260.0], ["TopMetal1", 1875.88, 1260.0],
  ["TopMetal1", 61.48, 1380.0], ["TopMetal1", 137.08, 1380.0], ["TopMetal1", 212.68, 1380.0], ["TopMetal1", 288.28, 1380.0], ["TopMetal1", 363.88, 1380.0], ["TopMetal1", 439.48, 1380.0], ["TopMetal1", 515.08, 1380.0], ["TopMetal1", 590.68, 1380.0], ["TopMetal1", 666.28, 1380.0], ["TopMetal1", 741.88, 1380.0], ["TopMetal1", 817.48, 1380.0], ["TopMetal1", 893.08, 1380.0], ["TopMetal1", 968.68, 1380.0], ["TopMetal1", 1044.28, 1380.0], ["TopMetal1", 1119.88, 1380.0], ["TopMetal1", 1195.48, 1380.0], ["TopMetal1", 1271.08, 1380.0], ["TopMetal1", 1346.68, 1380.0], ["TopMetal1", 1422.28, 1380.0], ["TopMetal1", 1497.88, 1380.0], ["TopMetal1", 1573.48, 1380.0], ["TopMetal1", 1649.08, 1380.0], ["TopMetal1", 1724.68, 1380.0], ["TopMetal1", 1800.28, 1380.0], ["TopMetal1", 1875.88, 1380.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 120.0], ["TopMetal1", 99.28, 120.0], ["TopMetal1", 174.88, 120.0], ["TopMetal1", 250.48, 120.0], ["TopMetal1", 326.08, 120.0], ["TopMetal1", 401.68, 120.0], ["TopMetal1", 477.28, 120.0], ["TopMetal1", 552.88, 120.0], ["TopMetal1", 628.48, 120.0], ["TopMetal1", 704.08, 120.0], ["TopMetal1", 779.68, 120.0], ["TopMetal1", 855.28, 120.0], ["TopMetal1", 930.88, 120.0], ["TopMetal1", 1006.48, 120.0], ["TopMetal1", 1082.08, 120.0], ["TopMetal1", 1157.68, 120.0], ["TopMetal1", 1233.28, 120.0], ["TopMetal1", 1308.88, 120.0], ["TopMetal1", 1384.48, 120.0], ["TopMetal1", 1460.08, 120.0], ["TopMetal1", 1535.68, 120.0], ["TopMetal1", 1611.28, 120.0], ["TopMetal1", 1686.88, 120.0], ["TopMetal1", 1762.48, 120.0], ["TopMetal1", 1838.08, 120.0], ["TopMetal1", 1913.68, 120.0],
  ["TopMetal1", 23.68, 240.0], ["TopMetal1", 99.28, 240.0], ["TopMetal1", 174.88, 240.0], ["TopMetal1", 250.48, 240.0], ["TopMetal1", 326.08, 240.0], ["TopMetal1", 401.68, 240.0], ["TopMetal1", 477.28, 240.0], ["TopMetal1", 552.88, 240.0], ["TopMetal1", 628.48, 240.0], ["TopMetal1", 704.08, 240.0], ["TopMetal1", 779.68, 240.0], ["TopMetal1", 855.28, 240.0], ["TopMetal1", 930.88, 240.0], ["TopMetal1", 1006.48, 240.0], ["TopMetal1", 1082.08, 240.0], ["TopMetal1", 1157.68, 240.0], ["TopMetal1", 1233.28, 240.0], ["TopMetal1", 1308.88, 240.0], ["TopMetal1", 1384.48, 240.0], ["TopMetal1", 1460.08, 240.0], ["TopMetal1", 1535.68, 240.0], ["TopMetal1", 1611.28, 240.0], ["TopMetal1", 1686.88, 240.0], ["TopMetal1", 1762.48, 240.0], ["TopMetal1", 1838.08, 240.0], ["TopMetal1", 1913.68, 240.0],
  ["TopMetal1", 23.68, 360.0], ["TopMetal1", 99.28, 360.0], ["TopMetal1", 174.88, 360.0], ["TopMetal1", 250.48, 360.0], ["TopMetal1", 326.08, 360.0], ["TopMetal1", 401.68, 360.0], ["TopMetal1", 477.28, 360.0], ["TopMetal1", 552.88, 360.0], ["TopMetal1", 628.48, 360.0], ["TopMetal1", 704.08, 360.0], ["TopMetal1", 779.68, 360.0], ["TopMetal1", 855.28, 360.0], ["TopMetal1", 930.88, 360.0], ["TopMetal1", 1006.48, 360.0], ["TopMetal1", 1082.08, 360.0], ["TopMetal1", 1157.68, 360.0], ["TopMetal1", 1233.28, 360.0], ["TopMetal1", 1308.88, 360.0], ["TopMetal1", 1384.48, 360.0], ["TopMetal1", 1460.08, 360.0], ["TopMetal1", 1535.68, 360.0], ["TopMetal1", 1611.28, 360.0], ["TopMetal1", 1686.88, 360.0], ["TopMetal1", 1762.48, 360.0], ["TopMetal1", 1838.08, 360.0], ["TopMetal1", 1913.68, 360.0],
  ["TopMetal1", 23.68, 480.0], ["TopMetal1", 99.28, 480.0], ["TopMetal1", 174.88, 480.0], ["TopMetal1", 250.48, 480.0], ["TopMetal1", 326.08, 480.0], ["TopMetal1", 401.68, 480.0], ["TopMetal1", 477.28, 480.0], ["TopMetal1", 552.88, 480.0], ["TopMetal1", 628.48, 480.0], ["TopMetal1", 704.08, 480.0], ["TopMetal1", 779.68, 480.0], ["TopMetal1", 855.28, 480.0], ["TopMetal1", 930.88, 480.0], ["TopMetal1", 1006.48, 480.0], ["TopMetal1", 1082.08, 480.0], ["TopMetal1", 1157.68, 480.0], ["TopMetal1", 1233.28, 480.0], ["TopMetal1", 1308.88, 480.0], ["TopMetal1", 1384.48, 480.0], ["TopMetal1", 1460.08, 480.0], ["TopMetal1", 1535.68, 480.0], ["TopMetal1", 1611.28, 480.0], ["TopMetal1", 1686.88, 480.0], ["TopMetal1", 1762.48, 480.0], ["TopMetal1", 1838.08, 480.0], ["TopMetal1", 1913.68, 480.0],
  ["TopMetal1", 23.68, 600.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 326.08, 600.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 628.48, 600.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 930.88, 600.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1762.48, 600.0], ["TopMetal1", 1838.08, 600.0], ["TopMetal1", 1913.68, 600.0],
  ["TopMetal1", 23.68, 720.0], ["TopMetal1", 99.28, 720.0], ["TopMetal1", 174.88, 720.0], ["TopMetal1", 250.48, 720.0], ["TopMetal1", 326.08, 720.0], ["TopMetal1", 401.68, 720.0], ["TopMetal1", 477.28, 720.0], ["TopMetal1", 552.88, 720.0], ["TopMetal1", 628.48, 720.0], ["TopMetal1", 704.08, 720.0], ["TopMetal1", 779.68, 720.0], ["TopMetal1", 855.28, 720.0], ["TopMetal1", 930.88, 720.0], ["TopMetal1", 1006.48, 720.0], ["TopMetal1", 1082.08, 720.0], ["TopMetal1", 1157.68, 720.0], ["TopMetal1", 1233.28, 720.0], ["TopMetal1", 1308.88, 720.0], ["TopMetal1", 1384.48, 720.0], ["TopMetal1", 1460.08, 720.0], ["TopMetal1", 1535.68, 720.0], ["TopMetal1", 1611.28, 720.0], ["TopMetal1", 1686.88, 720.0], ["TopMetal1", 1762.48, 720.0], ["TopMetal1", 1838.08, 720.0], ["TopMetal1", 1913.68, 720.0],
  ["TopMetal1", 23.68, 840.0], ["TopMetal1", 99.28, 840.0], ["TopMetal1", 174.88, 840.0], ["TopMetal1", 250.48, 840.0], ["TopMetal1", 326.08, 840.0], ["TopMetal1", 401.68, 840.0], ["TopMetal1", 477.28, 840.0], ["TopMetal1", 552.88, 840.0], ["TopMetal1", 628.48, 840.0], ["TopMetal1", 704.08, 840.0], ["TopMetal1", 779.68, 840.0], ["TopMetal1", 855.28, 840.0], ["TopMetal1", 930.88, 840.0], ["TopMetal1", 1006.48, 840.0], ["TopMetal1", 1082.08, 840.0], ["TopMetal1", 1157.68, 840.0], ["TopMetal1", 1233.28, 840.0], ["TopMetal1", 1308.88, 840.0], ["TopMetal1", 1384.48, 840.0], ["TopMetal1", 1460.08, 840.0], ["TopMetal1", 1535.68, 840.0], ["TopMetal1", 1611.28, 840.0], ["TopMetal1", 1686.88, 840.0], ["TopMetal1", 1762.48, 840.0], ["TopMetal1", 1838.08, 840.0], ["TopMetal1", 1913.68, 840.0],
  ["TopMetal1", 23.68, 960.0], ["TopMetal1", 99.28, 960.0], ["TopMetal1", 174.88, 960.0], ["TopMetal1", 250.48, 960.0], ["TopMetal1", 326.08, 960.0], ["TopMetal1", 401.68, 960.0], ["TopMetal1", 477.28, 960.0], ["TopMetal1", 552.88, 960.0], ["TopMetal1", 628.48, 960.0], ["TopMetal1", 704.08, 960.0], ["TopMetal1", 779.68, 960.0], ["TopMetal1", 855.28, 960.0], ["TopMetal1", 930.88, 960.0], ["TopMetal1", 1006.48, 960.0], ["TopMetal1", 1082.08, 960.0], ["TopMetal1", 1157.68, 960.0], ["TopMetal1", 1233.28, 960.0], ["TopMetal1", 1308.88, 960.0], ["TopMetal1", 1384.48, 960.0], ["TopMetal1", 1460.08, 960.0], ["TopMetal1", 1535.68, 960.0], ["TopMetal1", 1611.28, 960.0], ["TopMetal1", 1686.88, 960.0], ["TopMetal1", 1762.48, 960.0], ["TopMetal1", 1838.08, 960.0], ["TopMetal1", 1913.68, 960.0],
  ["TopMetal1", 23.68, 1080.0], ["TopMetal1", 99.28, 1080.0], ["TopMetal1", 174.88, 1080.0], ["TopMetal1", 250.48, 1080.0], ["TopMetal1", 326.08, 1080.0], ["TopMetal1", 401.68, 1080.0], ["TopMetal1", 477.28, 1080.0], ["TopMetal1", 552.88, 1080.0], ["TopMetal1", 628.48, 1080.0], ["TopMetal1", 704.08, 1080.0], ["TopMetal1", 779.68, 1080.0], ["TopMetal1", 855.28, 1080.0], ["TopMetal1", 930.88, 1080.0], ["TopMetal1", 1006.48, 1080.0], ["TopMetal1", 1082.08, 1080.0], ["TopMetal1", 1157.68, 1080.0], ["TopMetal1", 1233.28, 1080.0], ["TopMetal1", 1308.88, 1080.0], ["TopMetal1", 1384.48, 1080.0], ["TopMetal1", 1460.08, 1080.0], ["TopMetal1", 1535.68, 1080.0], ["TopMetal1", 1611.28, 1080.0], ["TopMetal1", 1686.88, 1080.0], ["TopMetal1", 1762.48, 1080.0], ["TopMetal1", 1838.08, 1080.0], ["TopMetal1", 1913.68, 1080.0],
  ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1233.28, 1200.0], ["TopMetal1", 1308.88, 1200.0], ["TopMetal1", 1384.48, 1200.0], ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1535.68, 1200.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1686.88, 1200.0], ["TopMetal1", 1762.48, 1200.0], ["TopMetal1", 1838.08, 1200.0], ["TopMetal1", 1913.68, 1200.0],
  ["TopMetal1", 23.68, 1320.0], ["TopMetal1", 99.28, 1320.0], ["TopMetal1", 174.88, 1320.0], ["TopMetal1", 250.48, 1320.0], ["TopMetal1", 326.08, 1320.0], ["TopMetal1", 401.68, 1320.0], ["TopMetal1", 477.28, 1320.0], ["TopMetal1", 552.88, 1320.0], ["TopMetal1", 628.48, 1320.0], ["TopMetal1", 704.08, 1320.0], ["TopMetal1", 779.68, 1320.0], ["TopMetal1", 855.28, 1320.0], ["TopMetal1", 930.88, 1320.0], ["TopMetal1", 1006.48, 1320.0], ["TopMetal1", 1082.08, 1320.0], ["TopMetal1", 1157.68, 1320.0], ["TopMetal1", 1233.28, 1320.0], ["TopMetal1", 1308.88, 1320.0], ["TopMetal1", 1384.48, 1320.0], ["TopMetal1", 1460.08, 1320.0], ["TopMetal1", 1535.68, 1320.0], ["TopMetal1", 1611.28, 1320.0], ["TopMetal1", 1686.88, 1320.0], ["TopMetal1", 1762.48, 1320.0], ["TopMetal1", 1838.08, 1320.0], ["TopMetal1", 1913.68, 1320.0],
  ["TopMetal1", 23.68, 1440.0], ["TopMetal1", 99.28, 1440.0], ["TopMetal1", 174.88, 1440.0], ["TopMetal1", 250.48, 1440.0], ["TopMetal1", 326.08, 1440.0], ["TopMetal1", 401.68, 1440.0], ["TopMetal1", 477.28, 1440.0], ["TopMetal1", 552.88, 1440.0], ["TopMetal1", 628.48, 1440.0], ["TopMetal1", 704.08, 1440.0], ["TopMetal1", 779.68, 1440.0], ["TopMetal1", 855.28, 1440.0], ["TopMetal1", 930.88, 1440.0], ["TopMetal1", 1006.48, 1440.0], ["TopMetal1", 1082.08, 1440.0], ["TopMetal1", 1157.68, 1440.0], ["TopMetal1", 1233.28, 1440.0], ["TopMetal1", 1308.88, 1440.0], ["TopMetal1", 1384.48, 1440.0], ["TopMetal1", 1460.08, 1440.0], ["TopMetal1", 1535.68, 1440.0], ["TopMetal1", 1611.28, 1440.0], ["TopMetal1", 1686.88, 1440.0], ["TopMetal1", 1762.48, 1440.0], ["TopMetal1", 1838.08, 1440.0], ["TopMetal1", 1913.68, 1440.0],
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.start_req", "u_core.u_sequencer.start_ack", "u_core.u_sequencer.res_req", "u_ahb.res_ack", "u_core.u_sequencer.cap_enable", "u_capture.full", "u_core.u_sequencer.busy"]
reason = "single-bit handshake levels, each taken through its own two-stage ifd_sync: the START request and acknowledge, the result word request and acknowledge, the capture enable, and the buffer's full and busy flags"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_core_hclk.stage1", "u_rst_core_hclk.stage2"]
reason = "the core reset is asserted asynchronously and released through u_rst_core on clk_core, and through u_rst_core_hclk, which tells the bus side on HCLK that the core is in reset"

[[crossing]]
scheme = "reset"
from = ["u_ahb.core_reset_req"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "a CORE_RESET write holds this HCLK register high for four HCLK cycles, and with rst_core_n it clears u_rst_core, which releases the core on clk_core; into u_rst_core_hclk the path stays on HCLK and is timed"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_rst_sample.stage1", "u_rst_sample.stage2"]
reason = "the sample reset is asserted asynchronously and released through u_rst_sample on clk_sample"

[[crossing]]
scheme = "synchroniser"
from = ["hclk_active"]
to = ["u_sync_hclk_active.stage1"]
reason = "hclk_active is HRESETn sampled on HCLK, a level that stays low for at least the two HCLK cycles of HRESETn, and the core acts only on its copy through the two-stage u_sync_hclk_active"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_gain", "u_ahb.hold_nlog", "u_ahb.hold_symp"]
to = ["u_core.u_sequencer.run_gain", "u_core.u_sequencer.run_nlog", "u_core.u_sequencer.run_symp"]
reason = "run parameters held on HCLK from START until the core acknowledges it, and loaded by the core on the START request after u_sync_start_req"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sequencer.run_gain", "u_core.u_sequencer.run_symp"]
to = ["u_capture.gain", "u_capture.period_last"]
reason = "the core's run copies stand still for the whole run, and the sample side loads them when it sees cap_enable rise after u_sync_cap_enable"

[[crossing]]
scheme = "qualified"
from = ["u_capture.snap_phase"]
to = ["u_core.u_sequencer.cov_offset"]
reason = "the snapshot phase settles before full rises, and the core reads it only after u_sync_full"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sequencer.res_data", "u_core.u_sequencer.res_index"]
reason = "one result word and its index, held from the request until the acknowledge returns, and taken on HCLK only after u_sync_res_req"

# structure
# the spare cells need no entry: every spare flop that the smp_ready fix left is clocked through its domain's spare
# gate, every spare input is held by the spares' own tie cells, and the spares' outputs drive nothing; the flop that the
# fix took is clocked from smp_ready's leaf
[[allow]]
what = "unread_input"
names = ["HTRANS[0]", "HWDATA[13]", "HWDATA[14]", "HWDATA[15]", "HWDATA[16]", "HWDATA[17]", "HWDATA[18]", "HWDATA[19]", "HWDATA[20]", "HWDATA[21]", "HWDATA[22]", "HWDATA[23]", "HWDATA[24]", "HWDATA[25]", "HWDATA[26]", "HWDATA[27]", "HWDATA[28]", "HWDATA[29]", "HWDATA[30]", "HWDATA[31]"]
reason = "HTRANS[0] only tells a sequential from a non-sequential transfer, which the slave treats alike, and no register is wider than 13 bits, so HWDATA[31:13] are not stored"

# the withdrawn 512x64 shape put back into the synthesized netlist must stop the withdrawn-shape check
[[fault]]
name = "withdrawn_macro"
build = "sed -i '0,/RM_IHPSG13_1P_512x32_c2_bm_bist/s//RM_IHPSG13_1P_512x64_c2_bm_bist/' build/synth/gorgona_ifd.v"
command = "python3 scripts/check_withdrawn.py build/synth/gorgona_ifd.v"
says = "withdrawn RM_IHPSG13_1P_512x64 shape is named"
needs = ["build/synth/gorgona_ifd.v"]

# logic ahead of the first stage of u_sync_hclk_active must stop the crossings check: its D pin goes to the gate that
# joins hclk_active with the CORE_RESET count logic
[[fault]]
name = "logic_ahead_of_synchronizer"
build = "sed -i -f tests/own/sync_logic.sed build/flow/9_final.def"
fails = "crossings:synchroniser/hclk_active"
needs = ["build/flow/9_final.def"]

# an accumulator macro turned to face north must stop the floorplan check, which takes the facing from the LEF pin edge
[[fault]]
name = "flipped_macro"
build = "sed -i '/u_accsq.u_macro RM_/s/) N ;/) FS ;/' build/flow/5_detail.def"
command = "python3 scripts/check_floorplan.py --def build/flow/5_detail.def --settings flow/settings.tcl --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/kit/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef build/kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
says = "check_floorplan: FAIL"
needs = ["build/flow/5_detail.def"]
