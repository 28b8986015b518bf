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
# 271.7 x 331.0 um die
[power]
sources.VDD = [
  ["M9",   39.2,   39.2], ["M9",   79.2,   39.2], ["M9",  119.2,   39.2], ["M9",  159.2,   39.2], ["M9",  199.2,   39.2], ["M9",  239.2,   39.2],
  ["M9",   39.2,   79.2], ["M9",   79.2,   79.2], ["M9",  119.2,   79.2], ["M9",  159.2,   79.2], ["M9",  199.2,   79.2], ["M9",  239.2,   79.2],
  ["M9",   39.2,  119.2], ["M9",   79.2,  119.2], ["M9",  119.2,  119.2], ["M9",  159.2,  119.2], ["M9",  199.2,  119.2], ["M9",  239.2,  119.2],
  ["M9",   39.2,  159.2], ["M9",   79.2,  159.2], ["M9",  119.2,  159.2], ["M9",  159.2,  159.2], ["M9",  199.2,  159.2], ["M9",  239.2,  159.2],
  ["M9",   39.2,  199.2], ["M9",   79.2,  199.2], ["M9",  119.2,  199.2], ["M9",  159.2,  199.2], ["M9",  199.2,  199.2], ["M9",  239.2,  199.2],
  ["M9",   39.2,  239.2], ["M9",   79.2,  239.2], ["M9",  119.2,  239.2], ["M9",  159.2,  239.2], ["M9",  199.2,  239.2], ["M9",  239.2,  239.2],
  ["M9",   39.2,  279.2], ["M9",   79.2,  279.2], ["M9",  119.2,  279.2], ["M9",  159.2,  279.2], ["M9",  199.2,  279.2], ["M9",  239.2,  279.2],
  ["M9",   39.2,  319.2], ["M9",   79.2,  319.2], ["M9",  119.2,  319.2], ["M9",  159.2,  319.2], ["M9",  199.2,  319.2], ["M9",  239.2,  319.2],
]
sources.VSS = [
  ["M9",   19.2,   19.2], ["M9",   59.2,   19.2], ["M9",   99.2,   19.2], ["M9",  139.2,   19.2], ["M9",  179.2,   19.2], ["M9",  219.2,   19.2], ["M9",  259.2,   19.2],
  ["M9",   19.2,   59.2], ["M9",   59.2,   59.2], ["M9",   99.2,   59.2], ["M9",  139.2,   59.2], ["M9",  179.2,   59.2], ["M9",  219.2,   59.2], ["M9",  259.2,   59.2],
  ["M9",   19.2,   99.2], ["M9",   59.2,   99.2], ["M9",   99.2,   99.2], ["M9",  139.2,   99.2], ["M9",  179.2,   99.2], ["M9",  219.2,   99.2], ["M9",  259.2,   99.2],
  ["M9",   19.2,  139.2], ["M9",   59.2,  139.2], ["M9",   99.2,  139.2], ["M9",  139.2,  139.2], ["M9",  179.2,  139.2], ["M9",  219.2,  139.2], ["M9",  259.2,  139.2],
  ["M9",   19.2,  179.2], ["M9",   59.2,  179.2], ["M9",   99.2,  179.2], ["M9",  139.2,  179.2], ["M9",  179.2,  179.2], ["M9",  219.2,  179.2], ["M9",  259.2,  179.2],
  ["M9",   19.2,  219.2], ["M9",   59.2,  219.2], ["M9",   99.2,  219.2], ["M9",  139.2,  219.2], ["M9",  179.2,  219.2], ["M9",  219.2,  219.2], ["M9",  259.2,  219.2],
  ["M9",   19.2,  259.2], ["M9",   59.2,  259.2], ["M9",   99.2,  259.2], ["M9",  139.2,  259.2], ["M9",  179.2,  259.2], ["M9",  219.2,  259.2], ["M9",  259.2,  259.2],
  ["M9",   19.2,  299.2], ["M9",   59.2,  299.2], ["M9",   99.2,  299.2], ["M9",  139.2,  299.2], ["M9",  179.2,  299.2], ["M9",  219.2,  299.2], ["M9",  259.2,  299.2],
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
