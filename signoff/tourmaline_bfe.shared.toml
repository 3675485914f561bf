# Sign-off settings of the top shared by release 1.1 and its functional ECO
include = "signoff/tourmaline_bfe.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/tourmaline_bfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tourmaline_bfe.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "bfe_lane"
lef = "build/bfe_lane/views/bfe_lane.lef"
gds = "build/bfe_lane/6_final.gds"
lib = { slow = "build/bfe_lane/views/bfe_lane_SS.lib", typical = "build/bfe_lane/views/bfe_lane_TT.lib", fast = "build/bfe_lane/views/bfe_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design"

# budgets of the ports that the specification leaves open (resets, scan)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# static drop fed from the bumps over the band (Tourmaline-BFE integration,
# Hand-off views): 12 columns at a 35 um pitch in two rows, alternating supply
[power]
mode = "func"
# 72 bumps over the whole die from the power grid stage's bumps.rpt, eight feed
# points along each of the three M9 straps under a 16 um pad
sources.VDD = [
    ["M9", 19.5, 3.7], ["M9", 19.5, 5.7], ["M9", 19.5, 7.7], ["M9", 19.5, 9.7], ["M9", 19.5, 11.7], ["M9", 19.5, 13.7], ["M9", 19.5, 15.7], ["M9", 19.5, 17.7], ["M9", 12.5, 3.7], ["M9", 12.5, 5.7], ["M9", 12.5, 7.7], ["M9", 12.5, 9.7], ["M9", 12.5, 11.7], ["M9", 12.5, 13.7], ["M9", 12.5, 15.7], ["M9", 12.5, 17.7], ["M9", 5.5, 3.7], ["M9", 5.5, 5.7], ["M9", 5.5, 7.7], ["M9", 5.5, 9.7], ["M9", 5.5, 11.7], ["M9", 5.5, 13.7], ["M9", 5.5, 15.7], ["M9", 5.5, 17.7],
    ["M9", 89.5, 3.7], ["M9", 89.5, 5.7], ["M9", 89.5, 7.7], ["M9", 89.5, 9.7], ["M9", 89.5, 11.7], ["M9", 89.5, 13.7], ["M9", 89.5, 15.7], ["M9", 89.5, 17.7], ["M9", 82.5, 3.7], ["M9", 82.5, 5.7], ["M9", 82.5, 7.7], ["M9", 82.5, 9.7], ["M9", 82.5, 11.7], ["M9", 82.5, 13.7], ["M9", 82.5, 15.7], ["M9", 82.5, 17.7], ["M9", 75.5, 3.7], ["M9", 75.5, 5.7], ["M9", 75.5, 7.7], ["M9", 75.5, 9.7], ["M9", 75.5, 11.7], ["M9", 75.5, 13.7], ["M9", 75.5, 15.7], ["M9", 75.5, 17.7],
    ["M9", 159.5, 3.7], ["M9", 159.5, 5.7], ["M9", 159.5, 7.7], ["M9", 159.5, 9.7], ["M9", 159.5, 11.7], ["M9", 159.5, 13.7], ["M9", 159.5, 15.7], ["M9", 159.5, 17.7], ["M9", 152.5, 3.7], ["M9", 152.5, 5.7], ["M9", 152.5, 7.7], ["M9", 152.5, 9.7], ["M9", 152.5, 11.7], ["M9", 152.5, 13.7], ["M9", 152.5, 15.7], ["M9", 152.5, 17.7], ["M9", 145.5, 3.7], ["M9", 145.5, 5.7], ["M9", 145.5, 7.7], ["M9", 145.5, 9.7], ["M9", 145.5, 11.7], ["M9", 145.5, 13.7], ["M9", 145.5, 15.7], ["M9", 145.5, 17.7],
    ["M9", 229.5, 3.7], ["M9", 229.5, 5.7], ["M9", 229.5, 7.7], ["M9", 229.5, 9.7], ["M9", 229.5, 11.7], ["M9", 229.5, 13.7], ["M9", 229.5, 15.7], ["M9", 229.5, 17.7], ["M9", 222.5, 3.7], ["M9", 222.5, 5.7], ["M9", 222.5, 7.7], ["M9", 222.5, 9.7], ["M9", 222.5, 11.7], ["M9", 222.5, 13.7], ["M9", 222.5, 15.7], ["M9", 222.5, 17.7], ["M9", 215.5, 3.7], ["M9", 215.5, 5.7], ["M9", 215.5, 7.7], ["M9", 215.5, 9.7], ["M9", 215.5, 11.7], ["M9", 215.5, 13.7], ["M9", 215.5, 15.7], ["M9", 215.5, 17.7],
    ["M9", 299.5, 3.7], ["M9", 299.5, 5.7], ["M9", 299.5, 7.7], ["M9", 299.5, 9.7], ["M9", 299.5, 11.7], ["M9", 299.5, 13.7], ["M9", 299.5, 15.7], ["M9", 299.5, 17.7], ["M9", 292.5, 3.7], ["M9", 292.5, 5.7], ["M9", 292.5, 7.7], ["M9", 292.5, 9.7], ["M9", 292.5, 11.7], ["M9", 292.5, 13.7], ["M9", 292.5, 15.7], ["M9", 292.5, 17.7], ["M9", 285.5, 3.7], ["M9", 285.5, 5.7], ["M9", 285.5, 7.7], ["M9", 285.5, 9.7], ["M9", 285.5, 11.7], ["M9", 285.5, 13.7], ["M9", 285.5, 15.7], ["M9", 285.5, 17.7],
    ["M9", 369.5, 3.7], ["M9", 369.5, 5.7], ["M9", 369.5, 7.7], ["M9", 369.5, 9.7], ["M9", 369.5, 11.7], ["M9", 369.5, 13.7], ["M9", 369.5, 15.7], ["M9", 369.5, 17.7], ["M9", 362.5, 3.7], ["M9", 362.5, 5.7], ["M9", 362.5, 7.7], ["M9", 362.5, 9.7], ["M9", 362.5, 11.7], ["M9", 362.5, 13.7], ["M9", 362.5, 15.7], ["M9", 362.5, 17.7], ["M9", 355.5, 3.7], ["M9", 355.5, 5.7], ["M9", 355.5, 7.7], ["M9", 355.5, 9.7], ["M9", 355.5, 11.7], ["M9", 355.5, 13.7], ["M9", 355.5, 15.7], ["M9", 355.5, 17.7],
    ["M9", 19.5, 38.7], ["M9", 19.5, 40.7], ["M9", 19.5, 42.7], ["M9", 19.5, 44.7], ["M9", 19.5, 46.7], ["M9", 19.5, 48.7], ["M9", 19.5, 50.7], ["M9", 19.5, 52.7], ["M9", 12.5, 38.7], ["M9", 12.5, 40.7], ["M9", 12.5, 42.7], ["M9", 12.5, 44.7], ["M9", 12.5, 46.7], ["M9", 12.5, 48.7], ["M9", 12.5, 50.7], ["M9", 12.5, 52.7], ["M9", 5.5, 38.7], ["M9", 5.5, 40.7], ["M9", 5.5, 42.7], ["M9", 5.5, 44.7], ["M9", 5.5, 46.7], ["M9", 5.5, 48.7], ["M9", 5.5, 50.7], ["M9", 5.5, 52.7],
    ["M9", 89.5, 38.7], ["M9", 89.5, 40.7], ["M9", 89.5, 42.7], ["M9", 89.5, 44.7], ["M9", 89.5, 46.7], ["M9", 89.5, 48.7], ["M9", 89.5, 50.7], ["M9", 89.5, 52.7], ["M9", 82.5, 38.7], ["M9", 82.5, 40.7], ["M9", 82.5, 42.7], ["M9", 82.5, 44.7], ["M9", 82.5, 46.7], ["M9", 82.5, 48.7], ["M9", 82.5, 50.7], ["M9", 82.5, 52.7], ["M9", 75.5, 38.7], ["M9", 75.5, 40.7], ["M9", 75.5, 42.7], ["M9", 75.5, 44.7], ["M9", 75.5, 46.7], ["M9", 75.5, 48.7], ["M9", 75.5, 50.7], ["M9", 75.5, 52.7],
    ["M9", 159.5, 38.7], ["M9", 159.5, 40.7], ["M9", 159.5, 42.7], ["M9", 159.5, 44.7], ["M9", 159.5, 46.7], ["M9", 159.5, 48.7], ["M9", 159.5, 50.7], ["M9", 159.5, 52.7], ["M9", 152.5, 38.7], ["M9", 152.5, 40.7], ["M9", 152.5, 42.7], ["M9", 152.5, 44.7], ["M9", 152.5, 46.7], ["M9", 152.5, 48.7], ["M9", 152.5, 50.7], ["M9", 152.5, 52.7], ["M9", 145.5, 38.7], ["M9", 145.5, 40.7], ["M9", 145.5, 42.7], ["M9", 145.5, 44.7], ["M9", 145.5, 46.7], ["M9", 145.5, 48.7], ["M9", 145.5, 50.7], ["M9", 145.5, 52.7],
    ["M9", 229.5, 38.7], ["M9", 229.5, 40.7], ["M9", 229.5, 42.7], ["M9", 229.5, 44.7], ["M9", 229.5, 46.7], ["M9", 229.5, 48.7], ["M9", 229.5, 50.7], ["M9", 229.5, 52.7], ["M9", 222.5, 38.7], ["M9", 222.5, 40.7], ["M9", 222.5, 42.7], ["M9", 222.5, 44.7], ["M9", 222.5, 46.7], ["M9", 222.5, 48.7], ["M9", 222.5, 50.7], ["M9", 222.5, 52.7], ["M9", 215.5, 38.7], ["M9", 215.5, 40.7], ["M9", 215.5, 42.7], ["M9", 215.5, 44.7], ["M9", 215.5, 46.7], ["M9", 215.5, 48.7], ["M9", 215.5, 50.7], ["M9", 215.5, 52.7],
    ["M9", 299.5, 38.7], ["M9", 299.5, 40.7], ["M9", 299.5, 42.7], ["M9", 299.5, 44.7], ["M9", 299.5, 46.7], ["M9", 299.5, 48.7], ["M9", 299.5, 50.7], ["M9", 299.5, 52.7], ["M9", 292.5, 38.7], ["M9", 292.5, 40.7], ["M9", 292.5, 42.7], ["M9", 292.5, 44.7], ["M9", 292.5, 46.7], ["M9", 292.5, 48.7], ["M9", 292.5, 50.7], ["M9", 292.5, 52.7], ["M9", 285.5, 38.7], ["M9", 285.5, 40.7], ["M9", 285.5, 42.7], ["M9", 285.5, 44.7], ["M9", 285.5, 46.7], ["M9", 285.5, 48.7], ["M9", 285.5, 50.7], ["M9", 285.5, 52.7],
    ["M9", 369.5, 38.7], ["M9", 369.5, 40.7], ["M9", 369.5, 42.7], ["M9", 369.5, 44.7], ["M9", 369.5, 46.7], ["M9", 369.5, 48.7], ["M9", 369.5, 50.7], ["M9", 369.5, 52.7], ["M9", 362.5, 38.7], ["M9", 362.5, 40.7], ["M9", 362.5, 42.7], ["M9", 362.5, 44.7], ["M9", 362.5, 46.7], ["M9", 362.5, 48.7], ["M9", 362.5, 50.7], ["M9", 362.5, 52.7], ["M9", 355.5, 38.7], ["M9", 355.5, 40.7], ["M9", 355.5, 42.7], ["M9", 355.5, 44.7], ["M9", 355.5, 46.7], ["M9", 355.5, 48.7], ["M9", 355.5, 50.7], ["M9", 355.5, 52.7],
    ["M9", 19.5, 73.7], ["M9", 19.5, 75.7], ["M9", 19.5, 77.7], ["M9", 19.5, 79.7], ["M9", 19.5, 81.7], ["M9", 19.5, 83.7], ["M9", 19.5, 85.7], ["M9", 19.5, 87.7], ["M9", 12.5, 73.7], ["M9", 12.5, 75.7], ["M9", 12.5, 77.7], ["M9", 12.5, 79.7], ["M9", 12.5, 81.7], ["M9", 12.5, 83.7], ["M9", 12.5, 85.7], ["M9", 12.5, 87.7], ["M9", 5.5, 73.7], ["M9", 5.5, 75.7], ["M9", 5.5, 77.7], ["M9", 5.5, 79.7], ["M9", 5.5, 81.7], ["M9", 5.5, 83.7], ["M9", 5.5, 85.7], ["M9", 5.5, 87.7],
    ["M9", 89.5, 73.7], ["M9", 89.5, 75.7], ["M9", 89.5, 77.7], ["M9", 89.5, 79.7], ["M9", 89.5, 81.7], ["M9", 89.5, 83.7], ["M9", 89.5, 85.7], ["M9", 89.5, 87.7], ["M9", 82.5, 73.7], ["M9", 82.5, 75.7], ["M9", 82.5, 77.7], ["M9", 82.5, 79.7], ["M9", 82.5, 81.7], ["M9", 82.5, 83.7], ["M9", 82.5, 85.7], ["M9", 82.5, 87.7], ["M9", 75.5, 73.7], ["M9", 75.5, 75.7], ["M9", 75.5, 77.7], ["M9", 75.5, 79.7], ["M9", 75.5, 81.7], ["M9", 75.5, 83.7], ["M9", 75.5, 85.7], ["M9", 75.5, 87.7],
    ["M9", 159.5, 73.7], ["M9", 159.5, 75.7], ["M9", 159.5, 77.7], ["M9", 159.5, 79.7], ["M9", 159.5, 81.7], ["M9", 159.5, 83.7], ["M9", 159.5, 85.7], ["M9", 159.5, 87.7], ["M9", 152.5, 73.7], ["M9", 152.5, 75.7], ["M9", 152.5, 77.7], ["M9", 152.5, 79.7], ["M9", 152.5, 81.7], ["M9", 152.5, 83.7], ["M9", 152.5, 85.7], ["M9", 152.5, 87.7], ["M9", 145.5, 73.7], ["M9", 145.5, 75.7], ["M9", 145.5, 77.7], ["M9", 145.5, 79.7], ["M9", 145.5, 81.7], ["M9", 145.5, 83.7], ["M9", 145.5, 85.7], ["M9", 145.5, 87.7],
    ["M9", 229.5, 73.7], ["M9", 229.5, 75.7], ["M9", 229.5, 77.7], ["M9", 229.5, 79.7], ["M9", 229.5, 81.7], ["M9", 229.5, 83.7], ["M9", 229.5, 85.7], ["M9", 229.5, 87.7], ["M9", 222.5, 73.7], ["M9", 222.5, 75.7], ["M9", 222.5, 77.7], ["M9", 222.5, 79.7], ["M9", 222.5, 81.7], ["M9", 222.5, 83.7], ["M9", 222.5, 85.7], ["M9", 222.5, 87.7], ["M9", 215.5, 73.7], ["M9", 215.5, 75.7], ["M9", 215.5, 77.7], ["M9", 215.5, 79.7], ["M9", 215.5, 81.7], ["M9", 215.5, 83.7], ["M9", 215.5, 85.7], ["M9", 215.5, 87.7],
    ["M9", 299.5, 73.7], ["M9", 299.5, 75.7], ["M9", 299.5, 77.7], ["M9", 299.5, 79.7], ["M9", 299.5, 81.7], ["M9", 299.5, 83.7], ["M9", 299.5, 85.7], ["M9", 299.5, 87.7], ["M9", 292.5, 73.7], ["M9", 292.5, 75.7], ["M9", 292.5, 77.7], ["M9", 292.5, 79.7], ["M9", 292.5, 81.7], ["M9", 292.5, 83.7], ["M9", 292.5, 85.7], ["M9", 292.5, 87.7], ["M9", 285.5, 73.7], ["M9", 285.5, 75.7], ["M9", 285.5, 77.7], ["M9", 285.5, 79.7], ["M9", 285.5, 81.7], ["M9", 285.5, 83.7], ["M9", 285.5, 85.7], ["M9", 285.5, 87.7],
    ["M9", 369.5, 73.7], ["M9", 369.5, 75.7], ["M9", 369.5, 77.7], ["M9", 369.5, 79.7], ["M9", 369.5, 81.7], ["M9", 369.5, 83.7], ["M9", 369.5, 85.7], ["M9", 369.5, 87.7], ["M9", 362.5, 73.7], ["M9", 362.5, 75.7], ["M9", 362.5, 77.7], ["M9", 362.5, 79.7], ["M9", 362.5, 81.7], ["M9", 362.5, 83.7], ["M9", 362.5, 85.7], ["M9", 362.5, 87.7], ["M9", 355.5, 73.7], ["M9", 355.5, 75.7], ["M9", 355.5, 77.7], ["M9", 355.5, 79.7], ["M9", 355.5, 81.7], ["M9", 355.5, 83.7], ["M9", 355.5, 85.7], ["M9", 355.5, 87.7],
    ["M9", 19.5, 108.7], ["M9", 19.5, 110.7], ["M9", 19.5, 112.7], ["M9", 19.5, 114.7], ["M9", 19.5, 116.7], ["M9", 19.5, 118.7], ["M9", 19.5, 120.7], ["M9", 19.5, 122.7], ["M9", 12.5, 108.7], ["M9", 12.5, 110.7], ["M9", 12.5, 112.7], ["M9", 12.5, 114.7], ["M9", 12.5, 116.7], ["M9", 12.5, 118.7], ["M9", 12.5, 120.7], ["M9", 12.5, 122.7], ["M9", 5.5, 108.7], ["M9", 5.5, 110.7], ["M9", 5.5, 112.7], ["M9", 5.5, 114.7], ["M9", 5.5, 116.7], ["M9", 5.5, 118.7], ["M9", 5.5, 120.7], ["M9", 5.5, 122.7],
    ["M9", 89.5, 108.7], ["M9", 89.5, 110.7], ["M9", 89.5, 112.7], ["M9", 89.5, 114.7], ["M9", 89.5, 116.7], ["M9", 89.5, 118.7], ["M9", 89.5, 120.7], ["M9", 89.5, 122.7], ["M9", 82.5, 108.7], ["M9", 82.5, 110.7], ["M9", 82.5, 112.7], ["M9", 82.5, 114.7], ["M9", 82.5, 116.7], ["M9", 82.5, 118.7], ["M9", 82.5, 120.7], ["M9", 82.5, 122.7], ["M9", 75.5, 108.7], ["M9", 75.5, 110.7], ["M9", 75.5, 112.7], ["M9", 75.5, 114.7], ["M9", 75.5, 116.7], ["M9", 75.5, 118.7], ["M9", 75.5, 120.7], ["M9", 75.5, 122.7],
    ["M9", 159.5, 108.7], ["M9", 159.5, 110.7], ["M9", 159.5, 112.7], ["M9", 159.5, 114.7], ["M9", 159.5, 116.7], ["M9", 159.5, 118.7], ["M9", 159.5, 120.7], ["M9", 159.5, 122.7], ["M9", 152.5, 108.7], ["M9", 152.5, 110.7], ["M9", 152.5, 112.7], ["M9", 152.5, 114.7], ["M9", 152.5, 116.7], ["M9", 152.5, 118.7], ["M9", 152.5, 120.7], ["M9", 152.5, 122.7], ["M9", 145.5, 108.7], ["M9", 145.5, 110.7], ["M9", 145.5, 112.7], ["M9", 145.5, 114.7], ["M9", 145.5, 116.7], ["M9", 145.5, 118.7], ["M9", 145.5, 120.7], ["M9", 145.5, 122.7],
    ["M9", 229.5, 108.7], ["M9", 229.5, 110.7], ["M9", 229.5, 112.7], ["M9", 229.5, 114.7], ["M9", 229.5, 116.7], ["M9", 229.5, 118.7], ["M9", 229.5, 120.7], ["M9", 229.5, 122.7], ["M9", 222.5, 108.7], ["M9", 222.5, 110.7], ["M9", 222.5, 112.7], ["M9", 222.5, 114.7], ["M9", 222.5, 116.7], ["M9", 222.5, 118.7], ["M9", 222.5, 120.7], ["M9", 222.5, 122.7], ["M9", 215.5, 108.7], ["M9", 215.5, 110.7], ["M9", 215.5, 112.7], ["M9", 215.5, 114.7], ["M9", 215.5, 116.7], ["M9", 215.5, 118.7], ["M9", 215.5, 120.7], ["M9", 215.5, 122.7],
    ["M9", 299.5, 108.7], ["M9", 299.5, 110.7], ["M9", 299.5, 112.7], ["M9", 299.5, 114.7], ["M9", 299.5, 116.7], ["M9", 299.5, 118.7], ["M9", 299.5, 120.7], ["M9", 299.5, 122.7], ["M9", 292.5, 108.7], ["M9", 292.5, 110.7], ["M9", 292.5, 112.7], ["M9", 292.5, 114.7], ["M9", 292.5, 116.7], ["M9", 292.5, 118.7], ["M9", 292.5, 120.7], ["M9", 292.5, 122.7], ["M9", 285.5, 108.7], ["M9", 285.5, 110.7], ["M9", 285.5, 112.7], ["M9", 285.5, 114.7], ["M9", 285.5, 116.7], ["M9", 285.5, 118.7], ["M9", 285.5, 120.7], ["M9", 285.5, 122.7],
    ["M9", 369.5, 108.7], ["M9", 369.5, 110.7], ["M9", 369.5, 112.7], ["M9", 369.5, 114.7], ["M9", 369.5, 116.7], ["M9", 369.5, 118.7], ["M9", 369.5, 120.7], ["M9", 369.5, 122.7], ["M9", 362.5, 108.7], ["M9", 362.5, 110.7], ["M9", 362.5, 112.7], ["M9", 362.5, 114.7], ["M9", 362.5, 116.7], ["M9", 362.5, 118.7], ["M9", 362.5, 120.7], ["M9", 362.5, 122.7], ["M9", 355.5, 108.7], ["M9", 355.5, 110.7], ["M9", 355.5, 112.7], ["M9", 355.5, 114.7], ["M9", 355.5, 116.7], ["M9", 355.5, 118.7], ["M9", 355.5, 120.7], ["M9", 355.5, 122.7],
    ["M9", 19.5, 143.7], ["M9", 19.5, 145.7], ["M9", 19.5, 147.7], ["M9", 19.5, 149.7], ["M9", 19.5, 151.7], ["M9", 19.5, 153.7], ["M9", 19.5, 155.7], ["M9", 19.5, 157.7], ["M9", 12.5, 143.7], ["M9", 12.5, 145.7], ["M9", 12.5, 147.7], ["M9", 12.5, 149.7], ["M9", 12.5, 151.7], ["M9", 12.5, 153.7], ["M9", 12.5, 155.7], ["M9", 12.5, 157.7], ["M9", 5.5, 143.7], ["M9", 5.5, 145.7], ["M9", 5.5, 147.7], ["M9", 5.5, 149.7], ["M9", 5.5, 151.7], ["M9", 5.5, 153.7], ["M9", 5.5, 155.7], ["M9", 5.5, 157.7],
    ["M9", 89.5, 143.7], ["M9", 89.5, 145.7], ["M9", 89.5, 147.7], ["M9", 89.5, 149.7], ["M9", 89.5, 151.7], ["M9", 89.5, 153.7], ["M9", 89.5, 155.7], ["M9", 89.5, 157.7], ["M9", 82.5, 143.7], ["M9", 82.5, 145.7], ["M9", 82.5, 147.7], ["M9", 82.5, 149.7], ["M9", 82.5, 151.7], ["M9", 82.5, 153.7], ["M9", 82.5, 155.7], ["M9", 82.5, 157.7], ["M9", 75.5, 143.7], ["M9", 75.5, 145.7], ["M9", 75.5, 147.7], ["M9", 75.5, 149.7], ["M9", 75.5, 151.7], ["M9", 75.5, 153.7], ["M9", 75.5, 155.7], ["M9", 75.5, 157.7],
    ["M9", 159.5, 143.7], ["M9", 159.5, 145.7], ["M9", 159.5, 147.7], ["M9", 159.5, 149.7], ["M9", 159.5, 151.7], ["M9", 159.5, 153.7], ["M9", 159.5, 155.7], ["M9", 159.5, 157.7], ["M9", 152.5, 143.7], ["M9", 152.5, 145.7], ["M9", 152.5, 147.7], ["M9", 152.5, 149.7], ["M9", 152.5, 151.7], ["M9", 152.5, 153.7], ["M9", 152.5, 155.7], ["M9", 152.5, 157.7], ["M9", 145.5, 143.7], ["M9", 145.5, 145.7], ["M9", 145.5, 147.7], ["M9", 145.5, 149.7], ["M9", 145.5, 151.7], ["M9", 145.5, 153.7], ["M9", 145.5, 155.7], ["M9", 145.5, 157.7],
    ["M9", 229.5, 143.7], ["M9", 229.5, 145.7], ["M9", 229.5, 147.7], ["M9", 229.5, 149.7], ["M9", 229.5, 151.7], ["M9", 229.5, 153.7], ["M9", 229.5, 155.7], ["M9", 229.5, 157.7], ["M9", 222.5, 143.7], ["M9", 222.5, 145.7], ["M9", 222.5, 147.7], ["M9", 222.5, 149.7], ["M9", 222.5, 151.7], ["M9", 222.5, 153.7], ["M9", 222.5, 155.7], ["M9", 222.5, 157.7], ["M9", 215.5, 143.7], ["M9", 215.5, 145.7], ["M9", 215.5, 147.7], ["M9", 215.5, 149.7], ["M9", 215.5, 151.7], ["M9", 215.5, 153.7], ["M9", 215.5, 155.7], ["M9", 215.5, 157.7],
    ["M9", 299.5, 143.7], ["M9", 299.5, 145.7], ["M9", 299.5, 147.7], ["M9", 299.5, 149.7], ["M9", 299.5, 151.7], ["M9", 299.5, 153.7], ["M9", 299.5, 155.7], ["M9", 299.5, 157.7], ["M9", 292.5, 143.7], ["M9", 292.5, 145.7], ["M9", 292.5, 147.7], ["M9", 292.5, 149.7], ["M9", 292.5, 151.7], ["M9", 292.5, 153.7], ["M9", 292.5, 155.7], ["M9", 292.5, 157.7], ["M9", 285.5, 143.7], ["M9", 285.5, 145.7], ["M9", 285.5, 147.7], ["M9", 285.5, 149.7], ["M9", 285.5, 151.7], ["M9", 285.5, 153.7], ["M9", 285.5, 155.7], ["M9", 285.5, 157.7],
    ["M9", 369.5, 143.7], ["M9", 369.5, 145.7], ["M9", 369.5, 147.7], ["M9", 369.5, 149.7], ["M9", 369.5, 151.7], ["M9", 369.5, 153.7], ["M9", 369.5, 155.7], ["M9", 369.5, 157.7], ["M9", 362.5, 143.7], ["M9", 362.5, 145.7], ["M9", 362.5, 147.7], ["M9", 362.5, 149.7], ["M9", 362.5, 151.7], ["M9", 362.5, 153.7], ["M9", 362.5, 155.7], ["M9", 362.5, 157.7], ["M9", 355.5, 143.7], ["M9", 355.5, 145.7], ["M9", 355.5, 147.7], ["M9", 355.5, 149.7], ["M9", 355.5, 151.7], ["M9", 355.5, 153.7], ["M9", 355.5, 155.7], ["M9", 355.5, 157.7],
    ["M9", 19.5, 177.24], ["M9", 19.5, 179.24], ["M9", 19.5, 181.24], ["M9", 19.5, 183.24], ["M9", 19.5, 185.24], ["M9", 19.5, 187.24], ["M9", 19.5, 189.24], ["M9", 19.5, 191.24], ["M9", 12.5, 177.24], ["M9", 12.5, 179.24], ["M9", 12.5, 181.24], ["M9", 12.5, 183.24], ["M9", 12.5, 185.24], ["M9", 12.5, 187.24], ["M9", 12.5, 189.24], ["M9", 12.5, 191.24], ["M9", 5.5, 177.24], ["M9", 5.5, 179.24], ["M9", 5.5, 181.24], ["M9", 5.5, 183.24], ["M9", 5.5, 185.24], ["M9", 5.5, 187.24], ["M9", 5.5, 189.24], ["M9", 5.5, 191.24],
    ["M9", 89.5, 177.24], ["M9", 89.5, 179.24], ["M9", 89.5, 181.24], ["M9", 89.5, 183.24], ["M9", 89.5, 185.24], ["M9", 89.5, 187.24], ["M9", 89.5, 189.24], ["M9", 89.5, 191.24], ["M9", 82.5, 177.24], ["M9", 82.5, 179.24], ["M9", 82.5, 181.24], ["M9", 82.5, 183.24], ["M9", 82.5, 185.24], ["M9", 82.5, 187.24], ["M9", 82.5, 189.24], ["M9", 82.5, 191.24], ["M9", 75.5, 177.24], ["M9", 75.5, 179.24], ["M9", 75.5, 181.24], ["M9", 75.5, 183.24], ["M9", 75.5, 185.24], ["M9", 75.5, 187.24], ["M9", 75.5, 189.24], ["M9", 75.5, 191.24],
    ["M9", 159.5, 177.24], ["M9", 159.5, 179.24], ["M9", 159.5, 181.24], ["M9", 159.5, 183.24], ["M9", 159.5, 185.24], ["M9", 159.5, 187.24], ["M9", 159.5, 189.24], ["M9", 159.5, 191.24], ["M9", 152.5, 177.24], ["M9", 152.5, 179.24], ["M9", 152.5, 181.24], ["M9", 152.5, 183.24], ["M9", 152.5, 185.24], ["M9", 152.5, 187.24], ["M9", 152.5, 189.24], ["M9", 152.5, 191.24], ["M9", 145.5, 177.24], ["M9", 145.5, 179.24], ["M9", 145.5, 181.24], ["M9", 145.5, 183.24], ["M9", 145.5, 185.24], ["M9", 145.5, 187.24], ["M9", 145.5, 189.24], ["M9", 145.5, 191.24],
    ["M9", 229.5, 177.24], ["M9", 229.5, 179.24], ["M9", 229.5, 181.24], ["M9", 229.5, 183.24], ["M9", 229.5, 185.24], ["M9", 229.5, 187.24], ["M9", 229.5, 189.24], ["M9", 229.5, 191.24], ["M9", 222.5, 177.24], ["M9", 222.5, 179.24], ["M9", 222.5, 181.24], ["M9", 222.5, 183.24], ["M9", 222.5, 185.24], ["M9", 222.5, 187.24], ["M9", 222.5, 189.24], ["M9", 222.5, 191.24], ["M9", 215.5, 177.24], ["M9", 215.5, 179.24], ["M9", 215.5, 181.24], ["M9", 215.5, 183.24], ["M9", 215.5, 185.24], ["M9", 215.5, 187.24], ["M9", 215.5, 189.24], ["M9", 215.5, 191.24],
    ["M9", 299.5, 177.24], ["M9", 299.5, 179.24], ["M9", 299.5, 181.24], ["M9", 299.5, 183.24], ["M9", 299.5, 185.24], ["M9", 299.5, 187.24], ["M9", 299.5, 189.24], ["M9", 299.5, 191.24], ["M9", 292.5, 177.24], ["M9", 292.5, 179.24], ["M9", 292.5, 181.24], ["M9", 292.5, 183.24], ["M9", 292.5, 185.24], ["M9", 292.5, 187.24], ["M9", 292.5, 189.24], ["M9", 292.5, 191.24], ["M9", 285.5, 177.24], ["M9", 285.5, 179.24], ["M9", 285.5, 181.24], ["M9", 285.5, 183.24], ["M9", 285.5, 185.24], ["M9", 285.5, 187.24], ["M9", 285.5, 189.24], ["M9", 285.5, 191.24],
    ["M9", 369.5, 177.24], ["M9", 369.5, 179.24], ["M9", 369.5, 181.24], ["M9", 369.5, 183.24], ["M9", 369.5, 185.24], ["M9", 369.5, 187.24], ["M9", 369.5, 189.24], ["M9", 369.5, 191.24], ["M9", 362.5, 177.24], ["M9", 362.5, 179.24], ["M9", 362.5, 181.24], ["M9", 362.5, 183.24], ["M9", 362.5, 185.24], ["M9", 362.5, 187.24], ["M9", 362.5, 189.24], ["M9", 362.5, 191.24], ["M9", 355.5, 177.24], ["M9", 355.5, 179.24], ["M9", 355.5, 181.24], ["M9", 355.5, 183.24], ["M9", 355.5, 185.24], ["M9", 355.5, 187.24], ["M9", 355.5, 189.24], ["M9", 355.5, 191.24],
]
sources.VSS = [
    ["M9", 54.5, 3.7], ["M9", 54.5, 5.7], ["M9", 54.5, 7.7], ["M9", 54.5, 9.7], ["M9", 54.5, 11.7], ["M9", 54.5, 13.7], ["M9", 54.5, 15.7], ["M9", 54.5, 17.7], ["M9", 47.5, 3.7], ["M9", 47.5, 5.7], ["M9", 47.5, 7.7], ["M9", 47.5, 9.7], ["M9", 47.5, 11.7], ["M9", 47.5, 13.7], ["M9", 47.5, 15.7], ["M9", 47.5, 17.7], ["M9", 40.5, 3.7], ["M9", 40.5, 5.7], ["M9", 40.5, 7.7], ["M9", 40.5, 9.7], ["M9", 40.5, 11.7], ["M9", 40.5, 13.7], ["M9", 40.5, 15.7], ["M9", 40.5, 17.7],
    ["M9", 124.5, 3.7], ["M9", 124.5, 5.7], ["M9", 124.5, 7.7], ["M9", 124.5, 9.7], ["M9", 124.5, 11.7], ["M9", 124.5, 13.7], ["M9", 124.5, 15.7], ["M9", 124.5, 17.7], ["M9", 117.5, 3.7], ["M9", 117.5, 5.7], ["M9", 117.5, 7.7], ["M9", 117.5, 9.7], ["M9", 117.5, 11.7], ["M9", 117.5, 13.7], ["M9", 117.5, 15.7], ["M9", 117.5, 17.7], ["M9", 110.5, 3.7], ["M9", 110.5, 5.7], ["M9", 110.5, 7.7], ["M9", 110.5, 9.7], ["M9", 110.5, 11.7], ["M9", 110.5, 13.7], ["M9", 110.5, 15.7], ["M9", 110.5, 17.7],
    ["M9", 194.5, 3.7], ["M9", 194.5, 5.7], ["M9", 194.5, 7.7], ["M9", 194.5, 9.7], ["M9", 194.5, 11.7], ["M9", 194.5, 13.7], ["M9", 194.5, 15.7], ["M9", 194.5, 17.7], ["M9", 187.5, 3.7], ["M9", 187.5, 5.7], ["M9", 187.5, 7.7], ["M9", 187.5, 9.7], ["M9", 187.5, 11.7], ["M9", 187.5, 13.7], ["M9", 187.5, 15.7], ["M9", 187.5, 17.7], ["M9", 180.5, 3.7], ["M9", 180.5, 5.7], ["M9", 180.5, 7.7], ["M9", 180.5, 9.7], ["M9", 180.5, 11.7], ["M9", 180.5, 13.7], ["M9", 180.5, 15.7], ["M9", 180.5, 17.7],
    ["M9", 264.5, 3.7], ["M9", 264.5, 5.7], ["M9", 264.5, 7.7], ["M9", 264.5, 9.7], ["M9", 264.5, 11.7], ["M9", 264.5, 13.7], ["M9", 264.5, 15.7], ["M9", 264.5, 17.7], ["M9", 257.5, 3.7], ["M9", 257.5, 5.7], ["M9", 257.5, 7.7], ["M9", 257.5, 9.7], ["M9", 257.5, 11.7], ["M9", 257.5, 13.7], ["M9", 257.5, 15.7], ["M9", 257.5, 17.7], ["M9", 250.5, 3.7], ["M9", 250.5, 5.7], ["M9", 250.5, 7.7], ["M9", 250.5, 9.7], ["M9", 250.5, 11.7], ["M9", 250.5, 13.7], ["M9", 250.5, 15.7], ["M9", 250.5, 17.7],
    ["M9", 334.5, 3.7], ["M9", 334.5, 5.7], ["M9", 334.5, 7.7], ["M9", 334.5, 9.7], ["M9", 334.5, 11.7], ["M9", 334.5, 13.7], ["M9", 334.5, 15.7], ["M9", 334.5, 17.7], ["M9", 327.5, 3.7], ["M9", 327.5, 5.7], ["M9", 327.5, 7.7], ["M9", 327.5, 9.7], ["M9", 327.5, 11.7], ["M9", 327.5, 13.7], ["M9", 327.5, 15.7], ["M9", 327.5, 17.7], ["M9", 320.5, 3.7], ["M9", 320.5, 5.7], ["M9", 320.5, 7.7], ["M9", 320.5, 9.7], ["M9", 320.5, 11.7], ["M9", 320.5, 13.7], ["M9", 320.5, 15.7], ["M9", 320.5, 17.7],
    ["M9", 404.5, 3.7], ["M9", 404.5, 5.7], ["M9", 404.5, 7.7], ["M9", 404.5, 9.7], ["M9", 404.5, 11.7], ["M9", 404.5, 13.7], ["M9", 404.5, 15.7], ["M9", 404.5, 17.7], ["M9", 397.5, 3.7], ["M9", 397.5, 5.7], ["M9", 397.5, 7.7], ["M9", 397.5, 9.7], ["M9", 397.5, 11.7], ["M9", 397.5, 13.7], ["M9", 397.5, 15.7], ["M9", 397.5, 17.7], ["M9", 390.5, 3.7], ["M9", 390.5, 5.7], ["M9", 390.5, 7.7], ["M9", 390.5, 9.7], ["M9", 390.5, 11.7], ["M9", 390.5, 13.7], ["M9", 390.5, 15.7], ["M9", 390.5, 17.7],
    ["M9", 54.5, 38.7], ["M9", 54.5, 40.7], ["M9", 54.5, 42.7], ["M9", 54.5, 44.7], ["M9", 54.5, 46.7], ["M9", 54.5, 48.7], ["M9", 54.5, 50.7], ["M9", 54.5, 52.7], ["M9", 47.5, 38.7], ["M9", 47.5, 40.7], ["M9", 47.5, 42.7], ["M9", 47.5, 44.7], ["M9", 47.5, 46.7], ["M9", 47.5, 48.7], ["M9", 47.5, 50.7], ["M9", 47.5, 52.7], ["M9", 40.5, 38.7], ["M9", 40.5, 40.7], ["M9", 40.5, 42.7], ["M9", 40.5, 44.7], ["M9", 40.5, 46.7], ["M9", 40.5, 48.7], ["M9", 40.5, 50.7], ["M9", 40.5, 52.7],
    ["M9", 124.5, 38.7], ["M9", 124.5, 40.7], ["M9", 124.5, 42.7], ["M9", 124.5, 44.7], ["M9", 124.5, 46.7], ["M9", 124.5, 48.7], ["M9", 124.5, 50.7], ["M9", 124.5, 52.7], ["M9", 117.5, 38.7], ["M9", 117.5, 40.7], ["M9", 117.5, 42.7], ["M9", 117.5, 44.7], ["M9", 117.5, 46.7], ["M9", 117.5, 48.7], ["M9", 117.5, 50.7], ["M9", 117.5, 52.7], ["M9", 110.5, 38.7], ["M9", 110.5, 40.7], ["M9", 110.5, 42.7], ["M9", 110.5, 44.7], ["M9", 110.5, 46.7], ["M9", 110.5, 48.7], ["M9", 110.5, 50.7], ["M9", 110.5, 52.7],
    ["M9", 194.5, 38.7], ["M9", 194.5, 40.7], ["M9", 194.5, 42.7], ["M9", 194.5, 44.7], ["M9", 194.5, 46.7], ["M9", 194.5, 48.7], ["M9", 194.5, 50.7], ["M9", 194.5, 52.7], ["M9", 187.5, 38.7], ["M9", 187.5, 40.7], ["M9", 187.5, 42.7], ["M9", 187.5, 44.7], ["M9", 187.5, 46.7], ["M9", 187.5, 48.7], ["M9", 187.5, 50.7], ["M9", 187.5, 52.7], ["M9", 180.5, 38.7], ["M9", 180.5, 40.7], ["M9", 180.5, 42.7], ["M9", 180.5, 44.7], ["M9", 180.5, 46.7], ["M9", 180.5, 48.7], ["M9", 180.5, 50.7], ["M9", 180.5, 52.7],
    ["M9", 264.5, 38.7], ["M9", 264.5, 40.7], ["M9", 264.5, 42.7], ["M9", 264.5, 44.7], ["M9", 264.5, 46.7], ["M9", 264.5, 48.7], ["M9", 264.5, 50.7], ["M9", 264.5, 52.7], ["M9", 257.5, 38.7], ["M9", 257.5, 40.7], ["M9", 257.5, 42.7], ["M9", 257.5, 44.7], ["M9", 257.5, 46.7], ["M9", 257.5, 48.7], ["M9", 257.5, 50.7], ["M9", 257.5, 52.7], ["M9", 250.5, 38.7], ["M9", 250.5, 40.7], ["M9", 250.5, 42.7], ["M9", 250.5, 44.7], ["M9", 250.5, 46.7], ["M9", 250.5, 48.7], ["M9", 250.5, 50.7], ["M9", 250.5, 52.7],
    ["M9", 334.5, 38.7], ["M9", 334.5, 40.7], ["M9", 334.5, 42.7], ["M9", 334.5, 44.7], ["M9", 334.5, 46.7], ["M9", 334.5, 48.7], ["M9", 334.5, 50.7], ["M9", 334.5, 52.7], ["M9", 327.5, 38.7], ["M9", 327.5, 40.7], ["M9", 327.5, 42.7], ["M9", 327.5, 44.7], ["M9", 327.5, 46.7], ["M9", 327.5, 48.7], ["M9", 327.5, 50.7], ["M9", 327.5, 52.7], ["M9", 320.5, 38.7], ["M9", 320.5, 40.7], ["M9", 320.5, 42.7], ["M9", 320.5, 44.7], ["M9", 320.5, 46.7], ["M9", 320.5, 48.7], ["M9", 320.5, 50.7], ["M9", 320.5, 52.7],
    ["M9", 404.5, 38.7], ["M9", 404.5, 40.7], ["M9", 404.5, 42.7], ["M9", 404.5, 44.7], ["M9", 404.5, 46.7], ["M9", 404.5, 48.7], ["M9", 404.5, 50.7], ["M9", 404.5, 52.7], ["M9", 397.5, 38.7], ["M9", 397.5, 40.7], ["M9", 397.5, 42.7], ["M9", 397.5, 44.7], ["M9", 397.5, 46.7], ["M9", 397.5, 48.7], ["M9", 397.5, 50.7], ["M9", 397.5, 52.7], ["M9", 390.5, 38.7], ["M9", 390.5, 40.7], ["M9", 390.5, 42.7], ["M9", 390.5, 44.7], ["M9", 390.5, 46.7], ["M9", 390.5, 48.7], ["M9", 390.5, 50.7], ["M9", 390.5, 52.7],
    ["M9", 54.5, 73.7], ["M9", 54.5, 75.7], ["M9", 54.5, 77.7], ["M9", 54.5, 79.7], ["M9", 54.5, 81.7], ["M9", 54.5, 83.7], ["M9", 54.5, 85.7], ["M9", 54.5, 87.7], ["M9", 47.5, 73.7], ["M9", 47.5, 75.7], ["M9", 47.5, 77.7], ["M9", 47.5, 79.7], ["M9", 47.5, 81.7], ["M9", 47.5, 83.7], ["M9", 47.5, 85.7], ["M9", 47.5, 87.7], ["M9", 40.5, 73.7], ["M9", 40.5, 75.7], ["M9", 40.5, 77.7], ["M9", 40.5, 79.7], ["M9", 40.5, 81.7], ["M9", 40.5, 83.7], ["M9", 40.5, 85.7], ["M9", 40.5, 87.7],
    ["M9", 124.5, 73.7], ["M9", 124.5, 75.7], ["M9", 124.5, 77.7], ["M9", 124.5, 79.7], ["M9", 124.5, 81.7], ["M9", 124.5, 83.7], ["M9", 124.5, 85.7], ["M9", 124.5, 87.7], ["M9", 117.5, 73.7], ["M9", 117.5, 75.7], ["M9", 117.5, 77.7], ["M9", 117.5, 79.7], ["M9", 117.5, 81.7], ["M9", 117.5, 83.7], ["M9", 117.5, 85.7], ["M9", 117.5, 87.7], ["M9", 110.5, 73.7], ["M9", 110.5, 75.7], ["M9", 110.5, 77.7], ["M9", 110.5, 79.7], ["M9", 110.5, 81.7], ["M9", 110.5, 83.7], ["M9", 110.5, 85.7], ["M9", 110.5, 87.7],
    ["M9", 194.5, 73.7], ["M9", 194.5, 75.7], ["M9", 194.5, 77.7], ["M9", 194.5, 79.7], ["M9", 194.5, 81.7], ["M9", 194.5, 83.7], ["M9", 194.5, 85.7], ["M9", 194.5, 87.7], ["M9", 187.5, 73.7], ["M9", 187.5, 75.7], ["M9", 187.5, 77.7], ["M9", 187.5, 79.7], ["M9", 187.5, 81.7], ["M9", 187.5, 83.7], ["M9", 187.5, 85.7], ["M9", 187.5, 87.7], ["M9", 180.5, 73.7], ["M9", 180.5, 75.7], ["M9", 180.5, 77.7], ["M9", 180.5, 79.7], ["M9", 180.5, 81.7], ["M9", 180.5, 83.7], ["M9", 180.5, 85.7], ["M9", 180.5, 87.7],
    ["M9", 264.5, 73.7], ["M9", 264.5, 75.7], ["M9", 264.5, 77.7], ["M9", 264.5, 79.7], ["M9", 264.5, 81.7], ["M9", 264.5, 83.7], ["M9", 264.5, 85.7], ["M9", 264.5, 87.7], ["M9", 257.5, 73.7], ["M9", 257.5, 75.7], ["M9", 257.5, 77.7], ["M9", 257.5, 79.7], ["M9", 257.5, 81.7], ["M9", 257.5, 83.7], ["M9", 257.5, 85.7], ["M9", 257.5, 87.7], ["M9", 250.5, 73.7], ["M9", 250.5, 75.7], ["M9", 250.5, 77.7], ["M9", 250.5, 79.7], ["M9", 250.5, 81.7], ["M9", 250.5, 83.7], ["M9", 250.5, 85.7], ["M9", 250.5, 87.7],
    ["M9", 334.5, 73.7], ["M9", 334.5, 75.7], ["M9", 334.5, 77.7], ["M9", 334.5, 79.7], ["M9", 334.5, 81.7], ["M9", 334.5, 83.7], ["M9", 334.5, 85.7], ["M9", 334.5, 87.7], ["M9", 327.5, 73.7], ["M9", 327.5, 75.7], ["M9", 327.5, 77.7], ["M9", 327.5, 79.7], ["M9", 327.5, 81.7], ["M9", 327.5, 83.7], ["M9", 327.5, 85.7], ["M9", 327.5, 87.7], ["M9", 320.5, 73.7], ["M9", 320.5, 75.7], ["M9", 320.5, 77.7], ["M9", 320.5, 79.7], ["M9", 320.5, 81.7], ["M9", 320.5, 83.7], ["M9", 320.5, 85.7], ["M9", 320.5, 87.7],
    ["M9", 404.5, 73.7], ["M9", 404.5, 75.7], ["M9", 404.5, 77.7], ["M9", 404.5, 79.7], ["M9", 404.5, 81.7], ["M9", 404.5, 83.7], ["M9", 404.5, 85.7], ["M9", 404.5, 87.7], ["M9", 397.5, 73.7], ["M9", 397.5, 75.7], ["M9", 397.5, 77.7], ["M9", 397.5, 79.7], ["M9", 397.5, 81.7], ["M9", 397.5, 83.7], ["M9", 397.5, 85.7], ["M9", 397.5, 87.7], ["M9", 390.5, 73.7], ["M9", 390.5, 75.7], ["M9", 390.5, 77.7], ["M9", 390.5, 79.7], ["M9", 390.5, 81.7], ["M9", 390.5, 83.7], ["M9", 390.5, 85.7], ["M9", 390.5, 87.7],
    ["M9", 54.5, 108.7], ["M9", 54.5, 110.7], ["M9", 54.5, 112.7], ["M9", 54.5, 114.7], ["M9", 54.5, 116.7], ["M9", 54.5, 118.7], ["M9", 54.5, 120.7], ["M9", 54.5, 122.7], ["M9", 47.5, 108.7], ["M9", 47.5, 110.7], ["M9", 47.5, 112.7], ["M9", 47.5, 114.7], ["M9", 47.5, 116.7], ["M9", 47.5, 118.7], ["M9", 47.5, 120.7], ["M9", 47.5, 122.7], ["M9", 40.5, 108.7], ["M9", 40.5, 110.7], ["M9", 40.5, 112.7], ["M9", 40.5, 114.7], ["M9", 40.5, 116.7], ["M9", 40.5, 118.7], ["M9", 40.5, 120.7], ["M9", 40.5, 122.7],
    ["M9", 124.5, 108.7], ["M9", 124.5, 110.7], ["M9", 124.5, 112.7], ["M9", 124.5, 114.7], ["M9", 124.5, 116.7], ["M9", 124.5, 118.7], ["M9", 124.5, 120.7], ["M9", 124.5, 122.7], ["M9", 117.5, 108.7], ["M9", 117.5, 110.7], ["M9", 117.5, 112.7], ["M9", 117.5, 114.7], ["M9", 117.5, 116.7], ["M9", 117.5, 118.7], ["M9", 117.5, 120.7], ["M9", 117.5, 122.7], ["M9", 110.5, 108.7], ["M9", 110.5, 110.7], ["M9", 110.5, 112.7], ["M9", 110.5, 114.7], ["M9", 110.5, 116.7], ["M9", 110.5, 118.7], ["M9", 110.5, 120.7], ["M9", 110.5, 122.7],
    ["M9", 194.5, 108.7], ["M9", 194.5, 110.7], ["M9", 194.5, 112.7], ["M9", 194.5, 114.7], ["M9", 194.5, 116.7], ["M9", 194.5, 118.7], ["M9", 194.5, 120.7], ["M9", 194.5, 122.7], ["M9", 187.5, 108.7], ["M9", 187.5, 110.7], ["M9", 187.5, 112.7], ["M9", 187.5, 114.7], ["M9", 187.5, 116.7], ["M9", 187.5, 118.7], ["M9", 187.5, 120.7], ["M9", 187.5, 122.7], ["M9", 180.5, 108.7], ["M9", 180.5, 110.7], ["M9", 180.5, 112.7], ["M9", 180.5, 114.7], ["M9", 180.5, 116.7], ["M9", 180.5, 118.7], ["M9", 180.5, 120.7], ["M9", 180.5, 122.7],
    ["M9", 264.5, 108.7], ["M9", 264.5, 110.7], ["M9", 264.5, 112.7], ["M9", 264.5, 114.7], ["M9", 264.5, 116.7], ["M9", 264.5, 118.7], ["M9", 264.5, 120.7], ["M9", 264.5, 122.7], ["M9", 257.5, 108.7], ["M9", 257.5, 110.7], ["M9", 257.5, 112.7], ["M9", 257.5, 114.7], ["M9", 257.5, 116.7], ["M9", 257.5, 118.7], ["M9", 257.5, 120.7], ["M9", 257.5, 122.7], ["M9", 250.5, 108.7], ["M9", 250.5, 110.7], ["M9", 250.5, 112.7], ["M9", 250.5, 114.7], ["M9", 250.5, 116.7], ["M9", 250.5, 118.7], ["M9", 250.5, 120.7], ["M9", 250.5, 122.7],
    ["M9", 334.5, 108.7], ["M9", 334.5, 110.7], ["M9", 334.5, 112.7], ["M9", 334.5, 114.7], ["M9", 334.5, 116.7], ["M9", 334.5, 118.7], ["M9", 334.5, 120.7], ["M9", 334.5, 122.7], ["M9", 327.5, 108.7], ["M9", 327.5, 110.7], ["M9", 327.5, 112.7], ["M9", 327.5, 114.7], ["M9", 327.5, 116.7], ["M9", 327.5, 118.7], ["M9", 327.5, 120.7], ["M9", 327.5, 122.7], ["M9", 320.5, 108.7], ["M9", 320.5, 110.7], ["M9", 320.5, 112.7], ["M9", 320.5, 114.7], ["M9", 320.5, 116.7], ["M9", 320.5, 118.7], ["M9", 320.5, 120.7], ["M9", 320.5, 122.7],
    ["M9", 404.5, 108.7], ["M9", 404.5, 110.7], ["M9", 404.5, 112.7], ["M9", 404.5, 114.7], ["M9", 404.5, 116.7], ["M9", 404.5, 118.7], ["M9", 404.5, 120.7], ["M9", 404.5, 122.7], ["M9", 397.5, 108.7], ["M9", 397.5, 110.7], ["M9", 397.5, 112.7], ["M9", 397.5, 114.7], ["M9", 397.5, 116.7], ["M9", 397.5, 118.7], ["M9", 397.5, 120.7], ["M9", 397.5, 122.7], ["M9", 390.5, 108.7], ["M9", 390.5, 110.7], ["M9", 390.5, 112.7], ["M9", 390.5, 114.7], ["M9", 390.5, 116.7], ["M9", 390.5, 118.7], ["M9", 390.5, 120.7], ["M9", 390.5, 122.7],
    ["M9", 54.5, 143.7], ["M9", 54.5, 145.7], ["M9", 54.5, 147.7], ["M9", 54.5, 149.7], ["M9", 54.5, 151.7], ["M9", 54.5, 153.7], ["M9", 54.5, 155.7], ["M9", 54.5, 157.7], ["M9", 47.5, 143.7], ["M9", 47.5, 145.7], ["M9", 47.5, 147.7], ["M9", 47.5, 149.7], ["M9", 47.5, 151.7], ["M9", 47.5, 153.7], ["M9", 47.5, 155.7], ["M9", 47.5, 157.7], ["M9", 40.5, 143.7], ["M9", 40.5, 145.7], ["M9", 40.5, 147.7], ["M9", 40.5, 149.7], ["M9", 40.5, 151.7], ["M9", 40.5, 153.7], ["M9", 40.5, 155.7], ["M9", 40.5, 157.7],
    ["M9", 124.5, 143.7], ["M9", 124.5, 145.7], ["M9", 124.5, 147.7], ["M9", 124.5, 149.7], ["M9", 124.5, 151.7], ["M9", 124.5, 153.7], ["M9", 124.5, 155.7], ["M9", 124.5, 157.7], ["M9", 117.5, 143.7], ["M9", 117.5, 145.7], ["M9", 117.5, 147.7], ["M9", 117.5, 149.7], ["M9", 117.5, 151.7], ["M9", 117.5, 153.7], ["M9", 117.5, 155.7], ["M9", 117.5, 157.7], ["M9", 110.5, 143.7], ["M9", 110.5, 145.7], ["M9", 110.5, 147.7], ["M9", 110.5, 149.7], ["M9", 110.5, 151.7], ["M9", 110.5, 153.7], ["M9", 110.5, 155.7], ["M9", 110.5, 157.7],
    ["M9", 194.5, 143.7], ["M9", 194.5, 145.7], ["M9", 194.5, 147.7], ["M9", 194.5, 149.7], ["M9", 194.5, 151.7], ["M9", 194.5, 153.7], ["M9", 194.5, 155.7], ["M9", 194.5, 157.7], ["M9", 187.5, 143.7], ["M9", 187.5, 145.7], ["M9", 187.5, 147.7], ["M9", 187.5, 149.7], ["M9", 187.5, 151.7], ["M9", 187.5, 153.7], ["M9", 187.5, 155.7], ["M9", 187.5, 157.7], ["M9", 180.5, 143.7], ["M9", 180.5, 145.7], ["M9", 180.5, 147.7], ["M9", 180.5, 149.7], ["M9", 180.5, 151.7], ["M9", 180.5, 153.7], ["M9", 180.5, 155.7], ["M9", 180.5, 157.7],
    ["M9", 264.5, 143.7], ["M9", 264.5, 145.7], ["M9", 264.5, 147.7], ["M9", 264.5, 149.7], ["M9", 264.5, 151.7], ["M9", 264.5, 153.7], ["M9", 264.5, 155.7], ["M9", 264.5, 157.7], ["M9", 257.5, 143.7], ["M9", 257.5, 145.7], ["M9", 257.5, 147.7], ["M9", 257.5, 149.7], ["M9", 257.5, 151.7], ["M9", 257.5, 153.7], ["M9", 257.5, 155.7], ["M9", 257.5, 157.7], ["M9", 250.5, 143.7], ["M9", 250.5, 145.7], ["M9", 250.5, 147.7], ["M9", 250.5, 149.7], ["M9", 250.5, 151.7], ["M9", 250.5, 153.7], ["M9", 250.5, 155.7], ["M9", 250.5, 157.7],
    ["M9", 334.5, 143.7], ["M9", 334.5, 145.7], ["M9", 334.5, 147.7], ["M9", 334.5, 149.7], ["M9", 334.5, 151.7], ["M9", 334.5, 153.7], ["M9", 334.5, 155.7], ["M9", 334.5, 157.7], ["M9", 327.5, 143.7], ["M9", 327.5, 145.7], ["M9", 327.5, 147.7], ["M9", 327.5, 149.7], ["M9", 327.5, 151.7], ["M9", 327.5, 153.7], ["M9", 327.5, 155.7], ["M9", 327.5, 157.7], ["M9", 320.5, 143.7], ["M9", 320.5, 145.7], ["M9", 320.5, 147.7], ["M9", 320.5, 149.7], ["M9", 320.5, 151.7], ["M9", 320.5, 153.7], ["M9", 320.5, 155.7], ["M9", 320.5, 157.7],
    ["M9", 404.5, 143.7], ["M9", 404.5, 145.7], ["M9", 404.5, 147.7], ["M9", 404.5, 149.7], ["M9", 404.5, 151.7], ["M9", 404.5, 153.7], ["M9", 404.5, 155.7], ["M9", 404.5, 157.7], ["M9", 397.5, 143.7], ["M9", 397.5, 145.7], ["M9", 397.5, 147.7], ["M9", 397.5, 149.7], ["M9", 397.5, 151.7], ["M9", 397.5, 153.7], ["M9", 397.5, 155.7], ["M9", 397.5, 157.7], ["M9", 390.5, 143.7], ["M9", 390.5, 145.7], ["M9", 390.5, 147.7], ["M9", 390.5, 149.7], ["M9", 390.5, 151.7], ["M9", 390.5, 153.7], ["M9", 390.5, 155.7], ["M9", 390.5, 157.7],
    ["M9", 54.5, 177.24], ["M9", 54.5, 179.24], ["M9", 54.5, 181.24], ["M9", 54.5, 183.24], ["M9", 54.5, 185.24], ["M9", 54.5, 187.24], ["M9", 54.5, 189.24], ["M9", 54.5, 191.24], ["M9", 47.5, 177.24], ["M9", 47.5, 179.24], ["M9", 47.5, 181.24], ["M9", 47.5, 183.24], ["M9", 47.5, 185.24], ["M9", 47.5, 187.24], ["M9", 47.5, 189.24], ["M9", 47.5, 191.24], ["M9", 40.5, 177.24], ["M9", 40.5, 179.24], ["M9", 40.5, 181.24], ["M9", 40.5, 183.24], ["M9", 40.5, 185.24], ["M9", 40.5, 187.24], ["M9", 40.5, 189.24], ["M9", 40.5, 191.24],
    ["M9", 124.5, 177.24], ["M9", 124.5, 179.24], ["M9", 124.5, 181.24], ["M9", 124.5, 183.24], ["M9", 124.5, 185.24], ["M9", 124.5, 187.24], ["M9", 124.5, 189.24], ["M9", 124.5, 191.24], ["M9", 117.5, 177.24], ["M9", 117.5, 179.24], ["M9", 117.5, 181.24], ["M9", 117.5, 183.24], ["M9", 117.5, 185.24], ["M9", 117.5, 187.24], ["M9", 117.5, 189.24], ["M9", 117.5, 191.24], ["M9", 110.5, 177.24], ["M9", 110.5, 179.24], ["M9", 110.5, 181.24], ["M9", 110.5, 183.24], ["M9", 110.5, 185.24], ["M9", 110.5, 187.24], ["M9", 110.5, 189.24], ["M9", 110.5, 191.24],
    ["M9", 194.5, 177.24], ["M9", 194.5, 179.24], ["M9", 194.5, 181.24], ["M9", 194.5, 183.24], ["M9", 194.5, 185.24], ["M9", 194.5, 187.24], ["M9", 194.5, 189.24], ["M9", 194.5, 191.24], ["M9", 187.5, 177.24], ["M9", 187.5, 179.24], ["M9", 187.5, 181.24], ["M9", 187.5, 183.24], ["M9", 187.5, 185.24], ["M9", 187.5, 187.24], ["M9", 187.5, 189.24], ["M9", 187.5, 191.24], ["M9", 180.5, 177.24], ["M9", 180.5, 179.24], ["M9", 180.5, 181.24], ["M9", 180.5, 183.24], ["M9", 180.5, 185.24], ["M9", 180.5, 187.24], ["M9", 180.5, 189.24], ["M9", 180.5, 191.24],
    ["M9", 264.5, 177.24], ["M9", 264.5, 179.24], ["M9", 264.5, 181.24], ["M9", 264.5, 183.24], ["M9", 264.5, 185.24], ["M9", 264.5, 187.24], ["M9", 264.5, 189.24], ["M9", 264.5, 191.24], ["M9", 257.5, 177.24], ["M9", 257.5, 179.24], ["M9", 257.5, 181.24], ["M9", 257.5, 183.24], ["M9", 257.5, 185.24], ["M9", 257.5, 187.24], ["M9", 257.5, 189.24], ["M9", 257.5, 191.24], ["M9", 250.5, 177.24], ["M9", 250.5, 179.24], ["M9", 250.5, 181.24], ["M9", 250.5, 183.24], ["M9", 250.5, 185.24], ["M9", 250.5, 187.24], ["M9", 250.5, 189.24], ["M9", 250.5, 191.24],
    ["M9", 334.5, 177.24], ["M9", 334.5, 179.24], ["M9", 334.5, 181.24], ["M9", 334.5, 183.24], ["M9", 334.5, 185.24], ["M9", 334.5, 187.24], ["M9", 334.5, 189.24], ["M9", 334.5, 191.24], ["M9", 327.5, 177.24], ["M9", 327.5, 179.24], ["M9", 327.5, 181.24], ["M9", 327.5, 183.24], ["M9", 327.5, 185.24], ["M9", 327.5, 187.24], ["M9", 327.5, 189.24], ["M9", 327.5, 191.24], ["M9", 320.5, 177.24], ["M9", 320.5, 179.24], ["M9", 320.5, 181.24], ["M9", 320.5, 183.24], ["M9", 320.5, 185.24], ["M9", 320.5, 187.24], ["M9", 320.5, 189.24], ["M9", 320.5, 191.24],
    ["M9", 404.5, 177.24], ["M9", 404.5, 179.24], ["M9", 404.5, 181.24], ["M9", 404.5, 183.24], ["M9", 404.5, 185.24], ["M9", 404.5, 187.24], ["M9", 404.5, 189.24], ["M9", 404.5, 191.24], ["M9", 397.5, 177.24], ["M9", 397.5, 179.24], ["M9", 397.5, 181.24], ["M9", 397.5, 183.24], ["M9", 397.5, 185.24], ["M9", 397.5, 187.24], ["M9", 397.5, 189.24], ["M9", 397.5, 191.24], ["M9", 390.5, 177.24], ["M9", 390.5, 179.24], ["M9", 390.5, 181.24], ["M9", 390.5, 183.24], ["M9", 390.5, 185.24], ["M9", 390.5, 187.24], ["M9", 390.5, 189.24], ["M9", 390.5, 191.24],
]

# SRAMs total 5 mW each: 5 mW less the smallest Liberty power of the
# workload per master (fakeram_256x64 3.1556 mW, fakeregfile_128x64 4.6800 mW)
macro_mw.fakeram_256x64 = 1.8444
macro_mw.fakeregfile_128x64 = 0.3201

# asynchronous resets into their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1_q_reg"]
reason = "the asynchronous core reset enters only the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_reset.u_axi_reset_sync.stage1_q_reg"]
reason = "the asynchronous AXI reset enters only its reset synchronizer on the core_clk root"

# The lanes' rx resets
# The reset scheme wants a flip-flop at the end, and here the raw reset ends at
# a partition pin, so the entry is of scheme other.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each lane's asynchronous rx reset goes straight to its partition pin, where the partition's own rx reset synchronizer takes it (a reset crossing of the partition's sign-off)"

# The lanes' scan inputs in the functional mode
# The functional SDC declares the scan inputs' setup paths false, which makes
# them asynchronous inputs here. They reach only the SI pins of the lanes'
# first chain flip-flops, which scan_en held at 0 deselects.
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "with scan_en held at 0 in the functional mode, every chain flip-flop takes its D input, so a scan input reaching a lane's scan_in pin is never captured (the exception's proof covers all 36 SI pins)"

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low response bit is zero"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]"]
reason = "no register defines read data bits 29 to 26, and unused bits read as zero"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"
