# Lane slice sign-off

include = "signoff/wbf_slice.limits.toml"
design = "designs/wbf_slice.json"

[files]
synth = "build/synth/wbf_slice/netlist.v"
def = "build/views/wbf_slice/wbf_slice.def"
gds = "build/views/wbf_slice/wbf_slice.gds"

# Port budgets of the partition, derived in the constraints guide

# Pipe result lanes
[[timing.port]]
name = ["fma0_data*", "fma0_mask*", "fma1_data*", "fma1_mask*", "perm_data*", "perm_mask*"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"

# Load return lane
[[timing.port]]
name = ["ld_data*", "ld_mask*"]
input_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"

# Result tags and valids
[[timing.port]]
name = ["fma0_valid", "fma0_tag*", "fma1_valid", "fma1_tag*", "perm_valid", "perm_tag*", "ld_valid", "ld_tag*"]
input_ns = [0.035, 0.605]
driver = "BUFx2_ASAP7_75t_R"

# Command buses from the control's registers
[[timing.port]]
name = ["gate_enable", "sel_valid*", "sel_code*", "wr_enable*", "wr_sources*", "alloc_valid*", "alloc_entry*"]
input_ns = [0.055, 0.74667]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rd_valid*", "rd_tag*", "rd_fresh", "rd_early*"]
input_ns = [0.090, 0.74667]
driver = "BUFx2_ASAP7_75t_R"

# Reset from the top's register
[[timing.port]]
name = ["reset_in"]
input_ns = [0.145, 0.74667]
driver = "BUFx2_ASAP7_75t_R"

# Operand lanes
[[timing.port]]
name = ["opnd*"]
output_ns = [0.0, 0.580]
load_ff = 10

# Scan data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.53333]
output_ns = [0.0, 0.53333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock and scan enable
[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# Scan enable in function mode, timed from its budget
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wbf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbf_slice/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and the RTL ties the scan outputs low"

# Register file SRAM
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# Hand-off package
# The committed abstract begins with the package's own header, so it is
# compared with the package, and make release-check compares the package
# with the views.
[[rebuilt]]
committed = "release/wbf_slice/wbf_slice.lef"
built = "build/release/wbf_slice/wbf_slice.lef"

[[rebuilt]]
committed = "release/wbf_slice/wbf_slice_*.lib"
built = "build/views/wbf_slice/wbf_slice_*.lib"

[[rebuilt]]
committed = "release/wbf_slice/wbf_slice_*.sdc"
built = "build/release/wbf_slice/wbf_slice_*.sdc"
