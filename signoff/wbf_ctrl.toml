# Writeback control sign-off

include = "signoff/wbf_ctrl.limits.toml"
design = "designs/wbf_ctrl.json"

[files]
synth = "build/synth/wbf_ctrl/netlist.v"
def = "build/views/wbf_ctrl/wbf_ctrl.def"
gds = "build/views/wbf_ctrl/wbf_ctrl.gds"

# Port budgets of the partition, derived in the constraints guide

# Result tags, valids and masks
[[timing.port]]
name = ["fma0_valid", "fma0_tag*", "fma0_mask*", "fma1_valid", "fma1_tag*", "fma1_mask*", "perm_valid", "perm_tag*", "perm_mask*"]
input_ns = [0.0, 0.605]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ld_valid", "ld_tag*", "ld_mask*"]
input_ns = [0.025, 0.605]
driver = "BUFx2_ASAP7_75t_R"

# Credits and operand valids
[[timing.port]]
name = ["fma0_credit", "fma1_credit", "perm_credit", "ld_credit", "opnd_valid*"]
output_ns = [0.0, 0.580]
load_ff = 10

# Issue channel
[[timing.port]]
name = ["iss_valid", "iss_cfg", "iss_src_valid*", "iss_src_tag*"]
input_ns = [0.020, 0.725]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["iss_ready"]
output_ns = [0.0, 0.605]
load_ff = 10

# Configuration and reset from the top
[[timing.port]]
name = ["reset_in", "cfg_enable*", "cfg_priority*"]
input_ns = [0.030, 0.74667]
driver = "BUFx2_ASAP7_75t_R"

# Command buses
[[timing.port]]
name = ["gate_enable*", "sel_valid*", "sel_code*", "wr_enable*", "wr_sources*", "alloc_valid*", "alloc_entry*", "rd_valid*", "rd_tag*", "rd_fresh", "rd_early*"]
output_ns = [0.0, 0.800]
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
sdc = ["constraints/wbf_ctrl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbf_ctrl/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and the RTL ties the scan outputs low"

# Hand-off package
# The committed abstract begins with the package's own header, so it is
# compared with the package, and make release-check compares the package
# with the views.
[[rebuilt]]
committed = "release/wbf_ctrl/wbf_ctrl.lef"
built = "build/release/wbf_ctrl/wbf_ctrl.lef"

[[rebuilt]]
committed = "release/wbf_ctrl/wbf_ctrl_*.lib"
built = "build/views/wbf_ctrl/wbf_ctrl_*.lib"

[[rebuilt]]
committed = "release/wbf_ctrl/wbf_ctrl_*.sdc"
built = "build/release/wbf_ctrl/wbf_ctrl_*.sdc"
