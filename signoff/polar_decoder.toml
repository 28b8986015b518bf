# ============================================================================
# polar_decoder.toml
# Sign-off configuration of the decoder top
# ============================================================================

include  = "signoff/polar_decoder.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/polar_decoder/synth.v"
odb   = "build/polar_decoder/final.odb"
gds   = "build/polar_decoder/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/polar_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/polar_decoder_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/polar_decoder_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/polar_decoder_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and stitched by location after placement, so the RTL ports stay unconnected until then."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port*request"]
reason = "The registered four-phase request level is brought into clk by the sync_2ff u_request_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port*done"]
reason = "The access done level returns into reg_clk through the sync_2ff u_done_sync and becomes reg_ack."

[[crossing]]
scheme = "qualified"
from   = ["u_register_port*read_data*"]
reason = "Read data is held from done until the next access and is captured into reg_rdata under an enable from the synchronized done level."

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "reg_addr", "reg_wdata"]
reason = "The master drives write, address and write data on reg_clk with reg_req and holds them until reg_ack, and u_register_port captures them into clk only while it is idle and the request level out of u_request_sync is high."

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "mbist"]
reason = "Each reset pin is asserted asynchronously and released through a reset_sync in each of the two domains."

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["capture", "shift"]
reason = "In test mode reset_sync passes the pin straight to the logic, and the tester drives it on the clock of its domain."

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_list_manager.scan_in", "u_slice*.scan_in"]
modes  = ["func", "capture", "mbist"]
reason = "These modes hold scan_en at 0 and cut the setup check from scan_in, so the chain heads inside the partitions take their functional inputs and nothing from scan_in is captured. The chains shift only in shift mode, which times scan_in at 10 ns. check-scan-ports traces every scan_in to scan data pins alone."

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test and held for all of it, and every mode holds it by case analysis."

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "path_slice"
lef  = "build/path_slice/views/path_slice.lef"
gds  = "build/path_slice/final.gds"
lib  = { slow = "build/path_slice/views/path_slice_slow.lib", typical = "build/path_slice/views/path_slice_typical.lib", fast = "build/path_slice/views/path_slice_fast.lib" }

[[macro]]
name = "list_manager"
lef  = "build/list_manager/views/list_manager.lef"
gds  = "build/list_manager/final.gds"
lib  = { slow = "build/list_manager/views/list_manager_slow.lib", typical = "build/list_manager/views/list_manager_typical.lib", fast = "build/list_manager/views/list_manager_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump sites on M9, 40 um apart for each rail, where the rail's M9 and M8
# straps cross at their centre lines: VDD at 39.2 + 40i um in x and y, VSS
# 20 um lower in each, as the top's grid lays its straps over the
# 271.7 x 331.0 um die. Each bump is a pad of 16 um diameter, fed at five
# points along the strap under its centre and at one on each neighbouring
# strap of its rail under its rim. Written by scripts/bump_sources.py.
[power]
sources.VDD = [
  ["M9",  39.20,  33.20], ["M9",  39.20,  36.20], ["M9",  39.20,  39.20], ["M9",  39.20,  42.20], ["M9",  39.20,  45.20], ["M9",  31.70,  39.20], ["M9",  46.70,  39.20],
  ["M9",  79.20,  33.20], ["M9",  79.20,  36.20], ["M9",  79.20,  39.20], ["M9",  79.20,  42.20], ["M9",  79.20,  45.20], ["M9",  71.70,  39.20], ["M9",  86.70,  39.20],
  ["M9", 119.20,  33.20], ["M9", 119.20,  36.20], ["M9", 119.20,  39.20], ["M9", 119.20,  42.20], ["M9", 119.20,  45.20], ["M9", 111.70,  39.20], ["M9", 126.70,  39.20],
  ["M9", 159.20,  33.20], ["M9", 159.20,  36.20], ["M9", 159.20,  39.20], ["M9", 159.20,  42.20], ["M9", 159.20,  45.20], ["M9", 151.70,  39.20], ["M9", 166.70,  39.20],
  ["M9", 199.20,  33.20], ["M9", 199.20,  36.20], ["M9", 199.20,  39.20], ["M9", 199.20,  42.20], ["M9", 199.20,  45.20], ["M9", 191.70,  39.20], ["M9", 206.70,  39.20],
  ["M9", 239.20,  33.20], ["M9", 239.20,  36.20], ["M9", 239.20,  39.20], ["M9", 239.20,  42.20], ["M9", 239.20,  45.20], ["M9", 231.70,  39.20], ["M9", 246.70,  39.20],
  ["M9",  39.20,  73.20], ["M9",  39.20,  76.20], ["M9",  39.20,  79.20], ["M9",  39.20,  82.20], ["M9",  39.20,  85.20], ["M9",  31.70,  79.20], ["M9",  46.70,  79.20],
  ["M9",  79.20,  73.20], ["M9",  79.20,  76.20], ["M9",  79.20,  79.20], ["M9",  79.20,  82.20], ["M9",  79.20,  85.20], ["M9",  71.70,  79.20], ["M9",  86.70,  79.20],
  ["M9", 119.20,  73.20], ["M9", 119.20,  76.20], ["M9", 119.20,  79.20], ["M9", 119.20,  82.20], ["M9", 119.20,  85.20], ["M9", 111.70,  79.20], ["M9", 126.70,  79.20],
  ["M9", 159.20,  73.20], ["M9", 159.20,  76.20], ["M9", 159.20,  79.20], ["M9", 159.20,  82.20], ["M9", 159.20,  85.20], ["M9", 151.70,  79.20], ["M9", 166.70,  79.20],
  ["M9", 199.20,  73.20], ["M9", 199.20,  76.20], ["M9", 199.20,  79.20], ["M9", 199.20,  82.20], ["M9", 199.20,  85.20], ["M9", 191.70,  79.20], ["M9", 206.70,  79.20],
  ["M9", 239.20,  73.20], ["M9", 239.20,  76.20], ["M9", 239.20,  79.20], ["M9", 239.20,  82.20], ["M9", 239.20,  85.20], ["M9", 231.70,  79.20], ["M9", 246.70,  79.20],
  ["M9",  39.20, 113.20], ["M9",  39.20, 116.20], ["M9",  39.20, 119.20], ["M9",  39.20, 122.20], ["M9",  39.20, 125.20], ["M9",  31.70, 119.20], ["M9",  46.70, 119.20],
  ["M9",  79.20, 113.20], ["M9",  79.20, 116.20], ["M9",  79.20, 119.20], ["M9",  79.20, 122.20], ["M9",  79.20, 125.20], ["M9",  71.70, 119.20], ["M9",  86.70, 119.20],
  ["M9", 119.20, 113.20], ["M9", 119.20, 116.20], ["M9", 119.20, 119.20], ["M9", 119.20, 122.20], ["M9", 119.20, 125.20], ["M9", 111.70, 119.20], ["M9", 126.70, 119.20],
  ["M9", 159.20, 113.20], ["M9", 159.20, 116.20], ["M9", 159.20, 119.20], ["M9", 159.20, 122.20], ["M9", 159.20, 125.20], ["M9", 151.70, 119.20], ["M9", 166.70, 119.20],
  ["M9", 199.20, 113.20], ["M9", 199.20, 116.20], ["M9", 199.20, 119.20], ["M9", 199.20, 122.20], ["M9", 199.20, 125.20], ["M9", 191.70, 119.20], ["M9", 206.70, 119.20],
  ["M9", 239.20, 113.20], ["M9", 239.20, 116.20], ["M9", 239.20, 119.20], ["M9", 239.20, 122.20], ["M9", 239.20, 125.20], ["M9", 231.70, 119.20], ["M9", 246.70, 119.20],
  ["M9",  39.20, 153.20], ["M9",  39.20, 156.20], ["M9",  39.20, 159.20], ["M9",  39.20, 162.20], ["M9",  39.20, 165.20], ["M9",  31.70, 159.20], ["M9",  46.70, 159.20],
  ["M9",  79.20, 153.20], ["M9",  79.20, 156.20], ["M9",  79.20, 159.20], ["M9",  79.20, 162.20], ["M9",  79.20, 165.20], ["M9",  71.70, 159.20], ["M9",  86.70, 159.20],
  ["M9", 119.20, 153.20], ["M9", 119.20, 156.20], ["M9", 119.20, 159.20], ["M9", 119.20, 162.20], ["M9", 119.20, 165.20], ["M9", 111.70, 159.20], ["M9", 126.70, 159.20],
  ["M9", 159.20, 153.20], ["M9", 159.20, 156.20], ["M9", 159.20, 159.20], ["M9", 159.20, 162.20], ["M9", 159.20, 165.20], ["M9", 151.70, 159.20], ["M9", 166.70, 159.20],
  ["M9", 199.20, 153.20], ["M9", 199.20, 156.20], ["M9", 199.20, 159.20], ["M9", 199.20, 162.20], ["M9", 199.20, 165.20], ["M9", 191.70, 159.20], ["M9", 206.70, 159.20],
  ["M9", 239.20, 153.20], ["M9", 239.20, 156.20], ["M9", 239.20, 159.20], ["M9", 239.20, 162.20], ["M9", 239.20, 165.20], ["M9", 231.70, 159.20], ["M9", 246.70, 159.20],
  ["M9",  39.20, 193.20], ["M9",  39.20, 196.20], ["M9",  39.20, 199.20], ["M9",  39.20, 202.20], ["M9",  39.20, 205.20], ["M9",  31.70, 199.20], ["M9",  46.70, 199.20],
  ["M9",  79.20, 193.20], ["M9",  79.20, 196.20], ["M9",  79.20, 199.20], ["M9",  79.20, 202.20], ["M9",  79.20, 205.20], ["M9",  71.70, 199.20], ["M9",  86.70, 199.20],
  ["M9", 119.20, 193.20], ["M9", 119.20, 196.20], ["M9", 119.20, 199.20], ["M9", 119.20, 202.20], ["M9", 119.20, 205.20], ["M9", 111.70, 199.20], ["M9", 126.70, 199.20],
  ["M9", 159.20, 193.20], ["M9", 159.20, 196.20], ["M9", 159.20, 199.20], ["M9", 159.20, 202.20], ["M9", 159.20, 205.20], ["M9", 151.70, 199.20], ["M9", 166.70, 199.20],
  ["M9", 199.20, 193.20], ["M9", 199.20, 196.20], ["M9", 199.20, 199.20], ["M9", 199.20, 202.20], ["M9", 199.20, 205.20], ["M9", 191.70, 199.20], ["M9", 206.70, 199.20],
  ["M9", 239.20, 193.20], ["M9", 239.20, 196.20], ["M9", 239.20, 199.20], ["M9", 239.20, 202.20], ["M9", 239.20, 205.20], ["M9", 231.70, 199.20], ["M9", 246.70, 199.20],
  ["M9",  39.20, 233.20], ["M9",  39.20, 236.20], ["M9",  39.20, 239.20], ["M9",  39.20, 242.20], ["M9",  39.20, 245.20], ["M9",  31.70, 239.20], ["M9",  46.70, 239.20],
  ["M9",  79.20, 233.20], ["M9",  79.20, 236.20], ["M9",  79.20, 239.20], ["M9",  79.20, 242.20], ["M9",  79.20, 245.20], ["M9",  71.70, 239.20], ["M9",  86.70, 239.20],
  ["M9", 119.20, 233.20], ["M9", 119.20, 236.20], ["M9", 119.20, 239.20], ["M9", 119.20, 242.20], ["M9", 119.20, 245.20], ["M9", 111.70, 239.20], ["M9", 126.70, 239.20],
  ["M9", 159.20, 233.20], ["M9", 159.20, 236.20], ["M9", 159.20, 239.20], ["M9", 159.20, 242.20], ["M9", 159.20, 245.20], ["M9", 151.70, 239.20], ["M9", 166.70, 239.20],
  ["M9", 199.20, 233.20], ["M9", 199.20, 236.20], ["M9", 199.20, 239.20], ["M9", 199.20, 242.20], ["M9", 199.20, 245.20], ["M9", 191.70, 239.20], ["M9", 206.70, 239.20],
  ["M9", 239.20, 233.20], ["M9", 239.20, 236.20], ["M9", 239.20, 239.20], ["M9", 239.20, 242.20], ["M9", 239.20, 245.20], ["M9", 231.70, 239.20], ["M9", 246.70, 239.20],
  ["M9",  39.20, 273.20], ["M9",  39.20, 276.20], ["M9",  39.20, 279.20], ["M9",  39.20, 282.20], ["M9",  39.20, 285.20], ["M9",  31.70, 279.20], ["M9",  46.70, 279.20],
  ["M9",  79.20, 273.20], ["M9",  79.20, 276.20], ["M9",  79.20, 279.20], ["M9",  79.20, 282.20], ["M9",  79.20, 285.20], ["M9",  71.70, 279.20], ["M9",  86.70, 279.20],
  ["M9", 119.20, 273.20], ["M9", 119.20, 276.20], ["M9", 119.20, 279.20], ["M9", 119.20, 282.20], ["M9", 119.20, 285.20], ["M9", 111.70, 279.20], ["M9", 126.70, 279.20],
  ["M9", 159.20, 273.20], ["M9", 159.20, 276.20], ["M9", 159.20, 279.20], ["M9", 159.20, 282.20], ["M9", 159.20, 285.20], ["M9", 151.70, 279.20], ["M9", 166.70, 279.20],
  ["M9", 199.20, 273.20], ["M9", 199.20, 276.20], ["M9", 199.20, 279.20], ["M9", 199.20, 282.20], ["M9", 199.20, 285.20], ["M9", 191.70, 279.20], ["M9", 206.70, 279.20],
  ["M9", 239.20, 273.20], ["M9", 239.20, 276.20], ["M9", 239.20, 279.20], ["M9", 239.20, 282.20], ["M9", 239.20, 285.20], ["M9", 231.70, 279.20], ["M9", 246.70, 279.20],
  ["M9",  39.20, 313.20], ["M9",  39.20, 316.20], ["M9",  39.20, 319.20], ["M9",  39.20, 322.20], ["M9",  39.20, 325.20], ["M9",  31.70, 319.20], ["M9",  46.70, 319.20],
  ["M9",  79.20, 313.20], ["M9",  79.20, 316.20], ["M9",  79.20, 319.20], ["M9",  79.20, 322.20], ["M9",  79.20, 325.20], ["M9",  71.70, 319.20], ["M9",  86.70, 319.20],
  ["M9", 119.20, 313.20], ["M9", 119.20, 316.20], ["M9", 119.20, 319.20], ["M9", 119.20, 322.20], ["M9", 119.20, 325.20], ["M9", 111.70, 319.20], ["M9", 126.70, 319.20],
  ["M9", 159.20, 313.20], ["M9", 159.20, 316.20], ["M9", 159.20, 319.20], ["M9", 159.20, 322.20], ["M9", 159.20, 325.20], ["M9", 151.70, 319.20], ["M9", 166.70, 319.20],
  ["M9", 199.20, 313.20], ["M9", 199.20, 316.20], ["M9", 199.20, 319.20], ["M9", 199.20, 322.20], ["M9", 199.20, 325.20], ["M9", 191.70, 319.20], ["M9", 206.70, 319.20],
  ["M9", 239.20, 313.20], ["M9", 239.20, 316.20], ["M9", 239.20, 319.20], ["M9", 239.20, 322.20], ["M9", 239.20, 325.20], ["M9", 231.70, 319.20], ["M9", 246.70, 319.20],
]
sources.VSS = [
  ["M9",  19.20,  13.20], ["M9",  19.20,  16.20], ["M9",  19.20,  19.20], ["M9",  19.20,  22.20], ["M9",  19.20,  25.20], ["M9",  11.70,  19.20], ["M9",  26.70,  19.20],
  ["M9",  59.20,  13.20], ["M9",  59.20,  16.20], ["M9",  59.20,  19.20], ["M9",  59.20,  22.20], ["M9",  59.20,  25.20], ["M9",  51.70,  19.20], ["M9",  66.70,  19.20],
  ["M9",  99.20,  13.20], ["M9",  99.20,  16.20], ["M9",  99.20,  19.20], ["M9",  99.20,  22.20], ["M9",  99.20,  25.20], ["M9",  91.70,  19.20], ["M9", 106.70,  19.20],
  ["M9", 139.20,  13.20], ["M9", 139.20,  16.20], ["M9", 139.20,  19.20], ["M9", 139.20,  22.20], ["M9", 139.20,  25.20], ["M9", 131.70,  19.20], ["M9", 146.70,  19.20],
  ["M9", 179.20,  13.20], ["M9", 179.20,  16.20], ["M9", 179.20,  19.20], ["M9", 179.20,  22.20], ["M9", 179.20,  25.20], ["M9", 171.70,  19.20], ["M9", 186.70,  19.20],
  ["M9", 219.20,  13.20], ["M9", 219.20,  16.20], ["M9", 219.20,  19.20], ["M9", 219.20,  22.20], ["M9", 219.20,  25.20], ["M9", 211.70,  19.20], ["M9", 226.70,  19.20],
  ["M9", 259.20,  13.20], ["M9", 259.20,  16.20], ["M9", 259.20,  19.20], ["M9", 259.20,  22.20], ["M9", 259.20,  25.20], ["M9", 251.70,  19.20], ["M9", 266.70,  19.20],
  ["M9",  19.20,  53.20], ["M9",  19.20,  56.20], ["M9",  19.20,  59.20], ["M9",  19.20,  62.20], ["M9",  19.20,  65.20], ["M9",  11.70,  59.20], ["M9",  26.70,  59.20],
  ["M9",  59.20,  53.20], ["M9",  59.20,  56.20], ["M9",  59.20,  59.20], ["M9",  59.20,  62.20], ["M9",  59.20,  65.20], ["M9",  51.70,  59.20], ["M9",  66.70,  59.20],
  ["M9",  99.20,  53.20], ["M9",  99.20,  56.20], ["M9",  99.20,  59.20], ["M9",  99.20,  62.20], ["M9",  99.20,  65.20], ["M9",  91.70,  59.20], ["M9", 106.70,  59.20],
  ["M9", 139.20,  53.20], ["M9", 139.20,  56.20], ["M9", 139.20,  59.20], ["M9", 139.20,  62.20], ["M9", 139.20,  65.20], ["M9", 131.70,  59.20], ["M9", 146.70,  59.20],
  ["M9", 179.20,  53.20], ["M9", 179.20,  56.20], ["M9", 179.20,  59.20], ["M9", 179.20,  62.20], ["M9", 179.20,  65.20], ["M9", 171.70,  59.20], ["M9", 186.70,  59.20],
  ["M9", 219.20,  53.20], ["M9", 219.20,  56.20], ["M9", 219.20,  59.20], ["M9", 219.20,  62.20], ["M9", 219.20,  65.20], ["M9", 211.70,  59.20], ["M9", 226.70,  59.20],
  ["M9", 259.20,  53.20], ["M9", 259.20,  56.20], ["M9", 259.20,  59.20], ["M9", 259.20,  62.20], ["M9", 259.20,  65.20], ["M9", 251.70,  59.20], ["M9", 266.70,  59.20],
  ["M9",  19.20,  93.20], ["M9",  19.20,  96.20], ["M9",  19.20,  99.20], ["M9",  19.20, 102.20], ["M9",  19.20, 105.20], ["M9",  11.70,  99.20], ["M9",  26.70,  99.20],
  ["M9",  59.20,  93.20], ["M9",  59.20,  96.20], ["M9",  59.20,  99.20], ["M9",  59.20, 102.20], ["M9",  59.20, 105.20], ["M9",  51.70,  99.20], ["M9",  66.70,  99.20],
  ["M9",  99.20,  93.20], ["M9",  99.20,  96.20], ["M9",  99.20,  99.20], ["M9",  99.20, 102.20], ["M9",  99.20, 105.20], ["M9",  91.70,  99.20], ["M9", 106.70,  99.20],
  ["M9", 139.20,  93.20], ["M9", 139.20,  96.20], ["M9", 139.20,  99.20], ["M9", 139.20, 102.20], ["M9", 139.20, 105.20], ["M9", 131.70,  99.20], ["M9", 146.70,  99.20],
  ["M9", 179.20,  93.20], ["M9", 179.20,  96.20], ["M9", 179.20,  99.20], ["M9", 179.20, 102.20], ["M9", 179.20, 105.20], ["M9", 171.70,  99.20], ["M9", 186.70,  99.20],
  ["M9", 219.20,  93.20], ["M9", 219.20,  96.20], ["M9", 219.20,  99.20], ["M9", 219.20, 102.20], ["M9", 219.20, 105.20], ["M9", 211.70,  99.20], ["M9", 226.70,  99.20],
  ["M9", 259.20,  93.20], ["M9", 259.20,  96.20], ["M9", 259.20,  99.20], ["M9", 259.20, 102.20], ["M9", 259.20, 105.20], ["M9", 251.70,  99.20], ["M9", 266.70,  99.20],
  ["M9",  19.20, 133.20], ["M9",  19.20, 136.20], ["M9",  19.20, 139.20], ["M9",  19.20, 142.20], ["M9",  19.20, 145.20], ["M9",  11.70, 139.20], ["M9",  26.70, 139.20],
  ["M9",  59.20, 133.20], ["M9",  59.20, 136.20], ["M9",  59.20, 139.20], ["M9",  59.20, 142.20], ["M9",  59.20, 145.20], ["M9",  51.70, 139.20], ["M9",  66.70, 139.20],
  ["M9",  99.20, 133.20], ["M9",  99.20, 136.20], ["M9",  99.20, 139.20], ["M9",  99.20, 142.20], ["M9",  99.20, 145.20], ["M9",  91.70, 139.20], ["M9", 106.70, 139.20],
  ["M9", 139.20, 133.20], ["M9", 139.20, 136.20], ["M9", 139.20, 139.20], ["M9", 139.20, 142.20], ["M9", 139.20, 145.20], ["M9", 131.70, 139.20], ["M9", 146.70, 139.20],
  ["M9", 179.20, 133.20], ["M9", 179.20, 136.20], ["M9", 179.20, 139.20], ["M9", 179.20, 142.20], ["M9", 179.20, 145.20], ["M9", 171.70, 139.20], ["M9", 186.70, 139.20],
  ["M9", 219.20, 133.20], ["M9", 219.20, 136.20], ["M9", 219.20, 139.20], ["M9", 219.20, 142.20], ["M9", 219.20, 145.20], ["M9", 211.70, 139.20], ["M9", 226.70, 139.20],
  ["M9", 259.20, 133.20], ["M9", 259.20, 136.20], ["M9", 259.20, 139.20], ["M9", 259.20, 142.20], ["M9", 259.20, 145.20], ["M9", 251.70, 139.20], ["M9", 266.70, 139.20],
  ["M9",  19.20, 173.20], ["M9",  19.20, 176.20], ["M9",  19.20, 179.20], ["M9",  19.20, 182.20], ["M9",  19.20, 185.20], ["M9",  11.70, 179.20], ["M9",  26.70, 179.20],
  ["M9",  59.20, 173.20], ["M9",  59.20, 176.20], ["M9",  59.20, 179.20], ["M9",  59.20, 182.20], ["M9",  59.20, 185.20], ["M9",  51.70, 179.20], ["M9",  66.70, 179.20],
  ["M9",  99.20, 173.20], ["M9",  99.20, 176.20], ["M9",  99.20, 179.20], ["M9",  99.20, 182.20], ["M9",  99.20, 185.20], ["M9",  91.70, 179.20], ["M9", 106.70, 179.20],
  ["M9", 139.20, 173.20], ["M9", 139.20, 176.20], ["M9", 139.20, 179.20], ["M9", 139.20, 182.20], ["M9", 139.20, 185.20], ["M9", 131.70, 179.20], ["M9", 146.70, 179.20],
  ["M9", 179.20, 173.20], ["M9", 179.20, 176.20], ["M9", 179.20, 179.20], ["M9", 179.20, 182.20], ["M9", 179.20, 185.20], ["M9", 171.70, 179.20], ["M9", 186.70, 179.20],
  ["M9", 219.20, 173.20], ["M9", 219.20, 176.20], ["M9", 219.20, 179.20], ["M9", 219.20, 182.20], ["M9", 219.20, 185.20], ["M9", 211.70, 179.20], ["M9", 226.70, 179.20],
  ["M9", 259.20, 173.20], ["M9", 259.20, 176.20], ["M9", 259.20, 179.20], ["M9", 259.20, 182.20], ["M9", 259.20, 185.20], ["M9", 251.70, 179.20], ["M9", 266.70, 179.20],
  ["M9",  19.20, 213.20], ["M9",  19.20, 216.20], ["M9",  19.20, 219.20], ["M9",  19.20, 222.20], ["M9",  19.20, 225.20], ["M9",  11.70, 219.20], ["M9",  26.70, 219.20],
  ["M9",  59.20, 213.20], ["M9",  59.20, 216.20], ["M9",  59.20, 219.20], ["M9",  59.20, 222.20], ["M9",  59.20, 225.20], ["M9",  51.70, 219.20], ["M9",  66.70, 219.20],
  ["M9",  99.20, 213.20], ["M9",  99.20, 216.20], ["M9",  99.20, 219.20], ["M9",  99.20, 222.20], ["M9",  99.20, 225.20], ["M9",  91.70, 219.20], ["M9", 106.70, 219.20],
  ["M9", 139.20, 213.20], ["M9", 139.20, 216.20], ["M9", 139.20, 219.20], ["M9", 139.20, 222.20], ["M9", 139.20, 225.20], ["M9", 131.70, 219.20], ["M9", 146.70, 219.20],
  ["M9", 179.20, 213.20], ["M9", 179.20, 216.20], ["M9", 179.20, 219.20], ["M9", 179.20, 222.20], ["M9", 179.20, 225.20], ["M9", 171.70, 219.20], ["M9", 186.70, 219.20],
  ["M9", 219.20, 213.20], ["M9", 219.20, 216.20], ["M9", 219.20, 219.20], ["M9", 219.20, 222.20], ["M9", 219.20, 225.20], ["M9", 211.70, 219.20], ["M9", 226.70, 219.20],
  ["M9", 259.20, 213.20], ["M9", 259.20, 216.20], ["M9", 259.20, 219.20], ["M9", 259.20, 222.20], ["M9", 259.20, 225.20], ["M9", 251.70, 219.20], ["M9", 266.70, 219.20],
  ["M9",  19.20, 253.20], ["M9",  19.20, 256.20], ["M9",  19.20, 259.20], ["M9",  19.20, 262.20], ["M9",  19.20, 265.20], ["M9",  11.70, 259.20], ["M9",  26.70, 259.20],
  ["M9",  59.20, 253.20], ["M9",  59.20, 256.20], ["M9",  59.20, 259.20], ["M9",  59.20, 262.20], ["M9",  59.20, 265.20], ["M9",  51.70, 259.20], ["M9",  66.70, 259.20],
  ["M9",  99.20, 253.20], ["M9",  99.20, 256.20], ["M9",  99.20, 259.20], ["M9",  99.20, 262.20], ["M9",  99.20, 265.20], ["M9",  91.70, 259.20], ["M9", 106.70, 259.20],
  ["M9", 139.20, 253.20], ["M9", 139.20, 256.20], ["M9", 139.20, 259.20], ["M9", 139.20, 262.20], ["M9", 139.20, 265.20], ["M9", 131.70, 259.20], ["M9", 146.70, 259.20],
  ["M9", 179.20, 253.20], ["M9", 179.20, 256.20], ["M9", 179.20, 259.20], ["M9", 179.20, 262.20], ["M9", 179.20, 265.20], ["M9", 171.70, 259.20], ["M9", 186.70, 259.20],
  ["M9", 219.20, 253.20], ["M9", 219.20, 256.20], ["M9", 219.20, 259.20], ["M9", 219.20, 262.20], ["M9", 219.20, 265.20], ["M9", 211.70, 259.20], ["M9", 226.70, 259.20],
  ["M9", 259.20, 253.20], ["M9", 259.20, 256.20], ["M9", 259.20, 259.20], ["M9", 259.20, 262.20], ["M9", 259.20, 265.20], ["M9", 251.70, 259.20], ["M9", 266.70, 259.20],
  ["M9",  19.20, 293.20], ["M9",  19.20, 296.20], ["M9",  19.20, 299.20], ["M9",  19.20, 302.20], ["M9",  19.20, 305.20], ["M9",  11.70, 299.20], ["M9",  26.70, 299.20],
  ["M9",  59.20, 293.20], ["M9",  59.20, 296.20], ["M9",  59.20, 299.20], ["M9",  59.20, 302.20], ["M9",  59.20, 305.20], ["M9",  51.70, 299.20], ["M9",  66.70, 299.20],
  ["M9",  99.20, 293.20], ["M9",  99.20, 296.20], ["M9",  99.20, 299.20], ["M9",  99.20, 302.20], ["M9",  99.20, 305.20], ["M9",  91.70, 299.20], ["M9", 106.70, 299.20],
  ["M9", 139.20, 293.20], ["M9", 139.20, 296.20], ["M9", 139.20, 299.20], ["M9", 139.20, 302.20], ["M9", 139.20, 305.20], ["M9", 131.70, 299.20], ["M9", 146.70, 299.20],
  ["M9", 179.20, 293.20], ["M9", 179.20, 296.20], ["M9", 179.20, 299.20], ["M9", 179.20, 302.20], ["M9", 179.20, 305.20], ["M9", 171.70, 299.20], ["M9", 186.70, 299.20],
  ["M9", 219.20, 293.20], ["M9", 219.20, 296.20], ["M9", 219.20, 299.20], ["M9", 219.20, 302.20], ["M9", 219.20, 305.20], ["M9", 211.70, 299.20], ["M9", 226.70, 299.20],
  ["M9", 259.20, 293.20], ["M9", 259.20, 296.20], ["M9", 259.20, 299.20], ["M9", 259.20, 302.20], ["M9", 259.20, 305.20], ["M9", 251.70, 299.20], ["M9", 266.70, 299.20],
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "lm_codeword_control"
text   = ["default: state_next = ST_IDLE;"]
reason = "The state register is reset to ST_IDLE and is only loaded with the five listed codes, so no input leads to the three unused codes of this arm."

[[coverage.exclude]]
module = "lm_candidates"
text   = ["difference[MAG_BITS] ? '0"]
reason = "The slices deliver each path's eight smallest magnitudes in increasing order, with unused entries at 127, so the next magnitude is never below the first and no input makes the SPC minus addend negative."
