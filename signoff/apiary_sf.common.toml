# Apiary-SF sign-off settings that the base and ECO revisions have in common

# ports
# The scan ports keep half the period in both modes, as do the functional
# ports that the tester holds during shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SRAMs, read through the run-time views that flow/macro_views.py writes
# without internal power; the kit has only a typical view of each
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/apiary_sf/views/fakeram_256x64.lib", typical = "build/apiary_sf/views/fakeram_256x64.lib", fast = "build/apiary_sf/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x34"
lib = { slow = "build/apiary_sf/views/fakeram7_256x34.lib", typical = "build/apiary_sf/views/fakeram7_256x34.lib", fast = "build/apiary_sf/views/fakeram7_256x34.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-flop sf_reset_sync"


# constant outputs
# The tag port is five bits wide for up to 32 tracker entries, and this
# revision has 16, so bit 4 is always 0.
[[allow]]
what = "constant_output"
names = ["slc*_snp_tag[4]"]
reason = "TRACKER_ENTRIES = 16 uses tag bits 3:0 only; the port keeps the width of 32 entries"

# power
# The feed points are the bump pads over the block, each rail on a 50 um
# pitch, modelled as points along the M9 straps under each 16 um pad. They
# are generated from the floorplan by flow/bumps.tcl and must be generated
# again whenever the outline changes.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 17.200, 5.500], ["M9", 17.200, 7.500], ["M9", 17.200, 9.500], ["M9", 17.200, 11.500], ["M9", 17.200, 13.500], ["M9", 17.200, 15.500], ["M9", 17.200, 17.500], ["M9", 17.200, 19.500], ["M9", 6.400, 5.500], ["M9", 6.400, 7.500], ["M9", 6.400, 9.500], ["M9", 6.400, 11.500], ["M9", 6.400, 13.500], ["M9", 6.400, 15.500], ["M9", 6.400, 17.500], ["M9", 6.400, 19.500],
  ["M9", 17.200, 55.500], ["M9", 17.200, 57.500], ["M9", 17.200, 59.500], ["M9", 17.200, 61.500], ["M9", 17.200, 63.500], ["M9", 17.200, 65.500], ["M9", 17.200, 67.500], ["M9", 17.200, 69.500], ["M9", 6.400, 55.500], ["M9", 6.400, 57.500], ["M9", 6.400, 59.500], ["M9", 6.400, 61.500], ["M9", 6.400, 63.500], ["M9", 6.400, 65.500], ["M9", 6.400, 67.500], ["M9", 6.400, 69.500],
  ["M9", 17.200, 105.500], ["M9", 17.200, 107.500], ["M9", 17.200, 109.500], ["M9", 17.200, 111.500], ["M9", 17.200, 113.500], ["M9", 17.200, 115.500], ["M9", 17.200, 117.500], ["M9", 17.200, 119.500], ["M9", 6.400, 105.500], ["M9", 6.400, 107.500], ["M9", 6.400, 109.500], ["M9", 6.400, 111.500], ["M9", 6.400, 113.500], ["M9", 6.400, 115.500], ["M9", 6.400, 117.500], ["M9", 6.400, 119.500],
  ["M9", 17.200, 155.500], ["M9", 17.200, 157.500], ["M9", 17.200, 159.500], ["M9", 17.200, 161.500], ["M9", 17.200, 163.500], ["M9", 17.200, 165.500], ["M9", 17.200, 167.500], ["M9", 17.200, 169.500], ["M9", 6.400, 155.500], ["M9", 6.400, 157.500], ["M9", 6.400, 159.500], ["M9", 6.400, 161.500], ["M9", 6.400, 163.500], ["M9", 6.400, 165.500], ["M9", 6.400, 167.500], ["M9", 6.400, 169.500],
  ["M9", 60.400, 5.500], ["M9", 60.400, 7.500], ["M9", 60.400, 9.500], ["M9", 60.400, 11.500], ["M9", 60.400, 13.500], ["M9", 60.400, 15.500], ["M9", 60.400, 17.500], ["M9", 60.400, 19.500],
  ["M9", 60.400, 55.500], ["M9", 60.400, 57.500], ["M9", 60.400, 59.500], ["M9", 60.400, 61.500], ["M9", 60.400, 63.500], ["M9", 60.400, 65.500], ["M9", 60.400, 67.500], ["M9", 60.400, 69.500],
  ["M9", 60.400, 105.500], ["M9", 60.400, 107.500], ["M9", 60.400, 109.500], ["M9", 60.400, 111.500], ["M9", 60.400, 113.500], ["M9", 60.400, 115.500], ["M9", 60.400, 117.500], ["M9", 60.400, 119.500],
  ["M9", 60.400, 155.500], ["M9", 60.400, 157.500], ["M9", 60.400, 159.500], ["M9", 60.400, 161.500], ["M9", 60.400, 163.500], ["M9", 60.400, 165.500], ["M9", 60.400, 167.500], ["M9", 60.400, 169.500],
  ["M9", 114.400, 5.500], ["M9", 114.400, 7.500], ["M9", 114.400, 9.500], ["M9", 114.400, 11.500], ["M9", 114.400, 13.500], ["M9", 114.400, 15.500], ["M9", 114.400, 17.500], ["M9", 114.400, 19.500],
  ["M9", 114.400, 55.500], ["M9", 114.400, 57.500], ["M9", 114.400, 59.500], ["M9", 114.400, 61.500], ["M9", 114.400, 63.500], ["M9", 114.400, 65.500], ["M9", 114.400, 67.500], ["M9", 114.400, 69.500],
  ["M9", 114.400, 105.500], ["M9", 114.400, 107.500], ["M9", 114.400, 109.500], ["M9", 114.400, 111.500], ["M9", 114.400, 113.500], ["M9", 114.400, 115.500], ["M9", 114.400, 117.500], ["M9", 114.400, 119.500],
  ["M9", 114.400, 155.500], ["M9", 114.400, 157.500], ["M9", 114.400, 159.500], ["M9", 114.400, 161.500], ["M9", 114.400, 163.500], ["M9", 114.400, 165.500], ["M9", 114.400, 167.500], ["M9", 114.400, 169.500]
]
sources.VSS = [
  ["M9", 44.200, 30.500], ["M9", 44.200, 32.500], ["M9", 44.200, 34.500], ["M9", 44.200, 36.500], ["M9", 44.200, 38.500], ["M9", 44.200, 40.500], ["M9", 44.200, 42.500], ["M9", 44.200, 44.500], ["M9", 33.400, 30.500], ["M9", 33.400, 32.500], ["M9", 33.400, 34.500], ["M9", 33.400, 36.500], ["M9", 33.400, 38.500], ["M9", 33.400, 40.500], ["M9", 33.400, 42.500], ["M9", 33.400, 44.500],
  ["M9", 44.200, 80.500], ["M9", 44.200, 82.500], ["M9", 44.200, 84.500], ["M9", 44.200, 86.500], ["M9", 44.200, 88.500], ["M9", 44.200, 90.500], ["M9", 44.200, 92.500], ["M9", 44.200, 94.500], ["M9", 33.400, 80.500], ["M9", 33.400, 82.500], ["M9", 33.400, 84.500], ["M9", 33.400, 86.500], ["M9", 33.400, 88.500], ["M9", 33.400, 90.500], ["M9", 33.400, 92.500], ["M9", 33.400, 94.500],
  ["M9", 44.200, 130.500], ["M9", 44.200, 132.500], ["M9", 44.200, 134.500], ["M9", 44.200, 136.500], ["M9", 44.200, 138.500], ["M9", 44.200, 140.500], ["M9", 44.200, 142.500], ["M9", 44.200, 144.500], ["M9", 33.400, 130.500], ["M9", 33.400, 132.500], ["M9", 33.400, 134.500], ["M9", 33.400, 136.500], ["M9", 33.400, 138.500], ["M9", 33.400, 140.500], ["M9", 33.400, 142.500], ["M9", 33.400, 144.500],
  ["M9", 44.200, 180.500], ["M9", 44.200, 182.500], ["M9", 44.200, 184.500], ["M9", 44.200, 186.500], ["M9", 44.200, 188.500], ["M9", 44.200, 190.500], ["M9", 44.200, 192.500], ["M9", 44.200, 194.500], ["M9", 33.400, 180.500], ["M9", 33.400, 182.500], ["M9", 33.400, 184.500], ["M9", 33.400, 186.500], ["M9", 33.400, 188.500], ["M9", 33.400, 190.500], ["M9", 33.400, 192.500], ["M9", 33.400, 194.500],
  ["M9", 87.400, 30.500], ["M9", 87.400, 32.500], ["M9", 87.400, 34.500], ["M9", 87.400, 36.500], ["M9", 87.400, 38.500], ["M9", 87.400, 40.500], ["M9", 87.400, 42.500], ["M9", 87.400, 44.500],
  ["M9", 87.400, 80.500], ["M9", 87.400, 82.500], ["M9", 87.400, 84.500], ["M9", 87.400, 86.500], ["M9", 87.400, 88.500], ["M9", 87.400, 90.500], ["M9", 87.400, 92.500], ["M9", 87.400, 94.500],
  ["M9", 87.400, 130.500], ["M9", 87.400, 132.500], ["M9", 87.400, 134.500], ["M9", 87.400, 136.500], ["M9", 87.400, 138.500], ["M9", 87.400, 140.500], ["M9", 87.400, 142.500], ["M9", 87.400, 144.500],
  ["M9", 87.400, 180.500], ["M9", 87.400, 182.500], ["M9", 87.400, 184.500], ["M9", 87.400, 186.500], ["M9", 87.400, 188.500], ["M9", 87.400, 190.500], ["M9", 87.400, 192.500], ["M9", 87.400, 194.500],
  ["M9", 141.400, 30.500], ["M9", 141.400, 32.500], ["M9", 141.400, 34.500], ["M9", 141.400, 36.500], ["M9", 141.400, 38.500], ["M9", 141.400, 40.500], ["M9", 141.400, 42.500], ["M9", 141.400, 44.500], ["M9", 130.600, 30.500], ["M9", 130.600, 32.500], ["M9", 130.600, 34.500], ["M9", 130.600, 36.500], ["M9", 130.600, 38.500], ["M9", 130.600, 40.500], ["M9", 130.600, 42.500], ["M9", 130.600, 44.500],
  ["M9", 141.400, 80.500], ["M9", 141.400, 82.500], ["M9", 141.400, 84.500], ["M9", 141.400, 86.500], ["M9", 141.400, 88.500], ["M9", 141.400, 90.500], ["M9", 141.400, 92.500], ["M9", 141.400, 94.500], ["M9", 130.600, 80.500], ["M9", 130.600, 82.500], ["M9", 130.600, 84.500], ["M9", 130.600, 86.500], ["M9", 130.600, 88.500], ["M9", 130.600, 90.500], ["M9", 130.600, 92.500], ["M9", 130.600, 94.500],
  ["M9", 141.400, 130.500], ["M9", 141.400, 132.500], ["M9", 141.400, 134.500], ["M9", 141.400, 136.500], ["M9", 141.400, 138.500], ["M9", 141.400, 140.500], ["M9", 141.400, 142.500], ["M9", 141.400, 144.500], ["M9", 130.600, 130.500], ["M9", 130.600, 132.500], ["M9", 130.600, 134.500], ["M9", 130.600, 136.500], ["M9", 130.600, 138.500], ["M9", 130.600, 140.500], ["M9", 130.600, 142.500], ["M9", 130.600, 144.500],
  ["M9", 141.400, 180.500], ["M9", 141.400, 182.500], ["M9", 141.400, 184.500], ["M9", 141.400, 186.500], ["M9", 141.400, 188.500], ["M9", 141.400, 190.500], ["M9", 141.400, 192.500], ["M9", 141.400, 194.500], ["M9", 130.600, 180.500], ["M9", 130.600, 182.500], ["M9", 130.600, 184.500], ["M9", 130.600, 186.500], ["M9", 130.600, 188.500], ["M9", 130.600, 190.500], ["M9", 130.600, 192.500], ["M9", 130.600, 194.500]
]
