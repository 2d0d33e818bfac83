# Seginus-VRF top level over eight hardened slices
include = ["signoff/seginus_vrf.limits.toml", "signoff/seginus_vrf.bumps.toml"]
design = "design.json"
patience = 4

[vars]
top = "build/seginus_vrf/results/asap7/seginus_vrf/base"
slice = "build/vrf_slice/results/asap7/vrf_slice/base"
slice_views = "build/vrf_slice/abstract"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Hardened slice, timed at the top by its own views
[[macro]]
name = "vrf_slice"
lef = "$slice_views/vrf_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice_views/vrf_slice_slow.lib", typical = "$slice_views/vrf_slice_typ.lib", fast = "$slice_views/vrf_slice_fast.lib" }

# Register file inside every slice; the run-time Liberty copy has no power groups
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seginus_vrf.sdc", "constraints/seginus_vrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seginus_vrf.sdc", "constraints/seginus_vrf_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/seginus_vrf.sdc", "constraints/seginus_vrf_bist.sdc"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift test_mode takes each domain's reset straight from its pin past the synchronizer, and the pin is timed as an input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously at its pin and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage*", "u_apb_reset.stage*"]
stages = 3
reason = "each domain's synchronized reset clears the other domain's reset synchronizer, which releases it two edges later; its state then passes one more flop of the reading clock (u_apb_regs.core_up_apb on pclk, u_apb_regs.apb_up_core on clk) before any logic reads it"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "four-phase request, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack"]
reason = "acknowledge of the four-phase request"

# The final netlist names these three registers after the outputs that they drive
# (creg_write, creg_addr, creg_wdata in the RTL's u_apb_regs).
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.creg_write", "u_apb_regs.creg_addr", "u_apb_regs.creg_wdata"]
reason = "access fields, loaded before the request rises and stable until it falls; the core uses them only in the cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata"]
reason = "read data, loaded before the acknowledge rises and sampled on the APB side only once the synchronized acknowledge is seen"

# Inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the 32-bit word; the registers are word-wide and these bits are ignored, as the interface document's port table states"

[[allow]]
what = "unread_input"
names = ["iss_op[6]", "iss_op[7]", "iss_op[44]", "iss_op[45]", "iss_op[46]", "iss_op[47]"]
reason = "reserved fields of the decoded operation, which must be zero (interface document, decoded operation)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after global placement"

# Power: the power-virus run's window of back-to-back operations; the bump feed points
# are in the included file
[power]
workload = "test=virus_workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
