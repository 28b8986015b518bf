# ============================================================================
# list_manager.toml
# Sign-off configuration of the list manager
# ============================================================================

include = "signoff/list_manager.limits.toml"
design  = "designs/list_manager.json"

[files]
synth = "build/list_manager/synth.v"
odb   = "build/list_manager/final.odb"
gds   = "build/list_manager/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/list_manager_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/list_manager_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/list_manager_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/list_manager_mbist.sdc"]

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
names  = ["bits_valid[0]", "bits_valid[1]", "bits_valid[2]", "bits_valid[3]"]
reason = "The slices' bits_valid flags repeat the list manager's own bits_load. Only the assertion in lm_chunk_track that holds the two equal reads them, so synthesis leaves them unread."

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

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
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.sv"]

# Models for the rest of the decoder in the testbench
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
