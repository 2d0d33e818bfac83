include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"

[files]
synth = "build/vrf_slice/results/asap7/vrf_slice/base/1_2_yosys.v"
odb = "build/vrf_slice/results/asap7/vrf_slice/base/6_final.odb"
gds = "build/vrf_slice/results/asap7/vrf_slice/base/6_final.gds"

# The kit ships a typical view only; the copy has no power groups or leakage, so
# that each macro counts exactly its macro_mw
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vrf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vrf_slice_bist.sdc"]

# Slice port budgets, from the top's budgets and wire lengths (see the slice SDC)
[[timing.port]]
name = ["opnd_src*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["alu_wr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement"

# Power: the power-virus run's window of back-to-back operations
[power]
workload = "test=virus_workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
