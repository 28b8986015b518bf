# ============================================================================
# path_slice.toml
# Sign-off configuration of the path slice
# ============================================================================

include = "signoff/path_slice.limits.toml"
design  = "designs/path_slice.json"

[files]
synth = "build/path_slice/synth.v"
odb   = "build/path_slice/final.odb"
gds   = "build/path_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/path_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/path_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/path_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/path_slice_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and stitched by location after placement, so the RTL ports stay unconnected until then."

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "The slice needs no test_mode of its own. Its clock gates are opened in test by scan_en, and its reset pin is driven by the top, whose reset synchronizers take the test bypass. The port is declared so that every level carries the same scan ports, and the top drives it."

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["xbar_src_*"]
modes     = ["func", "capture", "mbist"]
output_ns = [-0.010, 0.464]

[[timing.port]]
name      = ["xbar_src_*"]
modes     = ["shift"]
output_ns = [-0.010, 4.020]

[[timing.port]]
name      = ["*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [-0.010, 0.742]
output_ns = [-0.010, 0.631]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.010, 6.520]
output_ns = [-0.010, 5.520]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

# Models for the rest of the decoder in the testbench
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]
