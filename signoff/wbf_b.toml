# Fabric top sign-off, revision B

include = "signoff/wbf.limits.toml"
name = "wbf-b"
design = "designs/wbf.json"

[vars]
views = "build/views"
runs = "build/signoff-runs"
top = "build/eco-b/views/wbf"
revision_a = "build/eco/views/wbf"

[files]
synth = "build/synth/wbf/netlist.v"
def = "$top/wbf.def"
gds = "$top/wbf.gds"

# Ports in the modes that the limits leave open, at the same delays
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.53333]
output_ns = [0.0, 0.53333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fma0_*", "fma1_*", "perm_*", "ld_*"]
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["iss_*"]
modes = ["shift"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["opnd*"]
modes = ["shift"]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan enable in function mode, timed from its budget
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wbf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbf/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and the RTL ties the scan outputs low"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin, asserts the two-stage synchronizer at once and leaves it after two edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer, so the tester drives rst_n as a static control between shift sequences"

# Partitions
# Their LEF and Liberty views go here once the layout flow writes them for every corner.
[[macro]]
name = "wbf_slice"
lef = "$views/wbf_slice/wbf_slice.lef"
gds = "$views/wbf_slice/wbf_slice.gds"
lib = { slow = "$views/wbf_slice/wbf_slice_slow.lib", typical = "$views/wbf_slice/wbf_slice_typical.lib", fast = "$views/wbf_slice/wbf_slice_fast.lib" }
report = "$runs/wbf_slice-full/report.json"

[[macro]]
name = "wbf_ctrl"
lef = "$views/wbf_ctrl/wbf_ctrl.lef"
gds = "$views/wbf_ctrl/wbf_ctrl.gds"
lib = { slow = "$views/wbf_ctrl/wbf_ctrl_slow.lib", typical = "$views/wbf_ctrl/wbf_ctrl_typical.lib", fast = "$views/wbf_ctrl/wbf_ctrl_fast.lib" }
report = "$runs/wbf_ctrl-full/report.json"

# Register file SRAM inside the slices
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# Revision B cedes the strip over the notch; against revision A the top
# keeps its logic, and its pins keep their edges and order
[frozen]
start = "$revision_a/wbf.def"
keep = ["logic", "pin_order"]
reason = "revision B keeps the RTL, both partitions and the top's netlist; only buffers and sizes may differ, the notch pins move north with their edge in order, and every other pin stays"

# Hand-off package
# The committed abstract begins with the package's own header, so it is
# compared with the package, and make release-check compares the package
# with the views.
[[rebuilt]]
committed = "release/wbf_b/wbf.lef"
built = "build/release/wbf_b/wbf.lef"

[[rebuilt]]
committed = "release/wbf_b/wbf_*.lib"
built = "$top/wbf_*.lib"

[[rebuilt]]
committed = "release/wbf_b/wbf_*.sdc"
built = "build/release/wbf_b/wbf_*.sdc"
