[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# drop at the slow corner, where the block is specified. macro_mw adds the specification's estimates to the
# macros' own Liberty power, so the macros count high here. each bump feeds its net where the net's M8 and M9
# straps cross under its 16 um pad, as in checks/ir_drop.tcl
[power]
mode = "func"
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 2.0
sources.VDD = [
  ["M9", 18.5, 18.75], ["M9", 18.5, 25.0], ["M9", 18.5, 31.25], ["M9", 25.0, 18.75], ["M9", 25.0, 25.0], ["M9", 25.0, 31.25], ["M9", 31.5, 18.75], ["M9", 31.5, 25.0], ["M9", 31.5, 31.25],
  ["M9", 68.5, 18.75], ["M9", 68.5, 25.0], ["M9", 68.5, 31.25], ["M9", 75.0, 18.75], ["M9", 75.0, 25.0], ["M9", 75.0, 31.25], ["M9", 81.5, 18.75], ["M9", 81.5, 25.0], ["M9", 81.5, 31.25],
  ["M9", 118.5, 18.75], ["M9", 118.5, 25.0], ["M9", 118.5, 31.25], ["M9", 125.0, 18.75], ["M9", 125.0, 25.0], ["M9", 125.0, 31.25], ["M9", 131.5, 18.75], ["M9", 131.5, 25.0], ["M9", 131.5, 31.25],
  ["M9", 18.5, 68.75], ["M9", 18.5, 75.0], ["M9", 18.5, 81.25], ["M9", 25.0, 68.75], ["M9", 25.0, 75.0], ["M9", 25.0, 81.25], ["M9", 31.5, 68.75], ["M9", 31.5, 75.0], ["M9", 31.5, 81.25],
  ["M9", 68.5, 68.75], ["M9", 68.5, 75.0], ["M9", 68.5, 81.25], ["M9", 75.0, 68.75], ["M9", 75.0, 75.0], ["M9", 75.0, 81.25], ["M9", 81.5, 68.75], ["M9", 81.5, 75.0], ["M9", 81.5, 81.25],
  ["M9", 118.5, 68.75], ["M9", 118.5, 75.0], ["M9", 118.5, 81.25], ["M9", 125.0, 68.75], ["M9", 125.0, 75.0], ["M9", 125.0, 81.25], ["M9", 131.5, 68.75], ["M9", 131.5, 75.0], ["M9", 131.5, 81.25],
  ["M9", 18.5, 118.75], ["M9", 18.5, 125.0], ["M9", 18.5, 131.25], ["M9", 25.0, 118.75], ["M9", 25.0, 125.0], ["M9", 25.0, 131.25], ["M9", 31.5, 118.75], ["M9", 31.5, 125.0], ["M9", 31.5, 131.25],
  ["M9", 68.5, 118.75], ["M9", 68.5, 125.0], ["M9", 68.5, 131.25], ["M9", 75.0, 118.75], ["M9", 75.0, 125.0], ["M9", 75.0, 131.25], ["M9", 81.5, 118.75], ["M9", 81.5, 125.0], ["M9", 81.5, 131.25],
  ["M9", 118.5, 118.75], ["M9", 118.5, 125.0], ["M9", 118.5, 131.25], ["M9", 125.0, 118.75], ["M9", 125.0, 125.0], ["M9", 125.0, 131.25], ["M9", 131.5, 118.75], ["M9", 131.5, 125.0], ["M9", 131.5, 131.25],
  ["M9", 18.5, 168.75], ["M9", 18.5, 175.0], ["M9", 25.0, 168.75], ["M9", 25.0, 175.0], ["M9", 31.5, 168.75], ["M9", 31.5, 175.0],
  ["M9", 68.5, 168.75], ["M9", 68.5, 175.0], ["M9", 75.0, 168.75], ["M9", 75.0, 175.0], ["M9", 81.5, 168.75], ["M9", 81.5, 175.0],
  ["M9", 118.5, 168.75], ["M9", 118.5, 175.0], ["M9", 125.0, 168.75], ["M9", 125.0, 175.0], ["M9", 131.5, 168.75], ["M9", 131.5, 175.0],
]
sources.VSS = [
  ["M9", 43.5, 21.875], ["M9", 43.5, 28.125], ["M9", 50.0, 21.875], ["M9", 50.0, 28.125], ["M9", 56.5, 21.875], ["M9", 56.5, 28.125],
  ["M9", 93.5, 21.875], ["M9", 93.5, 28.125], ["M9", 100.0, 21.875], ["M9", 100.0, 28.125], ["M9", 106.5, 21.875], ["M9", 106.5, 28.125],
  ["M9", 143.5, 21.875], ["M9", 143.5, 28.125], ["M9", 150.0, 21.875], ["M9", 150.0, 28.125], ["M9", 156.5, 21.875], ["M9", 156.5, 28.125],
  ["M9", 43.5, 71.875], ["M9", 43.5, 78.125], ["M9", 50.0, 71.875], ["M9", 50.0, 78.125], ["M9", 56.5, 71.875], ["M9", 56.5, 78.125],
  ["M9", 93.5, 71.875], ["M9", 93.5, 78.125], ["M9", 100.0, 71.875], ["M9", 100.0, 78.125], ["M9", 106.5, 71.875], ["M9", 106.5, 78.125],
  ["M9", 143.5, 71.875], ["M9", 143.5, 78.125], ["M9", 150.0, 71.875], ["M9", 150.0, 78.125], ["M9", 156.5, 71.875], ["M9", 156.5, 78.125],
  ["M9", 43.5, 121.875], ["M9", 43.5, 128.125], ["M9", 50.0, 121.875], ["M9", 50.0, 128.125], ["M9", 56.5, 121.875], ["M9", 56.5, 128.125],
  ["M9", 93.5, 121.875], ["M9", 93.5, 128.125], ["M9", 100.0, 121.875], ["M9", 100.0, 128.125], ["M9", 106.5, 121.875], ["M9", 106.5, 128.125],
  ["M9", 143.5, 121.875], ["M9", 143.5, 128.125], ["M9", 150.0, 121.875], ["M9", 150.0, 128.125], ["M9", 156.5, 121.875], ["M9", 156.5, 128.125],
  ["M9", 43.5, 171.875], ["M9", 43.5, 178.125], ["M9", 50.0, 171.875], ["M9", 50.0, 178.125], ["M9", 56.5, 171.875], ["M9", 56.5, 178.125],
  ["M9", 93.5, 171.875], ["M9", 93.5, 178.125], ["M9", 100.0, 171.875], ["M9", 100.0, 178.125], ["M9", 106.5, 171.875], ["M9", 106.5, 178.125],
  ["M9", 143.5, 171.875], ["M9", 143.5, 178.125], ["M9", 150.0, 171.875], ["M9", 150.0, 178.125], ["M9", 156.5, 171.875], ["M9", 156.5, 178.125],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched by location after it"

# every port is driven by the neighbor's BUFx2 and loaded with 10 fF
[[timing.port]]
name = "*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# planned budgets of the handshake returns, the specification's own
[[timing.port]]
name = ["rel_ready"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["desc_ready"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["cpl_credit"]
output_ns = [0.0, 0.6]

# test modes keep the functional budgets on the functional ports
[[timing.port]]
name = ["desc_valid", "desc_header*"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["cpl_valid", "cpl_record*"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rel_valid", "rel_data*"]
modes = ["capture", "shift"]
output_ns = [0.0, 0.47]

# the tester moves the ring inputs and strobes the ring outputs and scan_out only with the test clock stopped,
# four test clocks from its edges, so they keep 4 ns as a multicycle of four. the scan inputs are unused in
# capture and bounded in its SDC
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ring node's clock branch into the core's, added when the chains are stitched"

[[allow]]
what = "unread_input"
names = ["desc_header"]
reason = "bits 31:22 and 127:64 of a wait header belong to the queue scheduler; the block reads only the opcode, queue, counter and target fields"

# resets and crossings
# the reset pin's entry for the group clock gates comes first, because the first entry that matches takes a
# crossing. checks/power_up.sh asserts in simulation that the enable flops hold the gates open after the first edge
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_clocks.u_group_gate_*.u_icg"]
modes = ["func"]
reason = "the core reset pin opens the group clock gates only until the enable flops first load, so that the first edge after power-up reaches the reset synchronizers, and it never changes their enable after that edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized into both clock domains before it reaches any register"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the reset pins only with the test clock stopped"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req_toggle_reg", "reg_rsp_toggle_reg", "core_busy_reg"]
reason = "toggle handshake of a register access between the ring node and the register file, and the core's reset state seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["reg_req_write_reg", "reg_req_addr[*]_reg", "reg_req_wdata[*]_reg", "reg_rsp_rdata[*]_reg", "reg_rsp_status[*]_reg"]
reason = "request and response words are held stable from before their toggle changes until the other side answers"
