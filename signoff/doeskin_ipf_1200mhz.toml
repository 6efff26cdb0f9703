include = "signoff/doeskin_ipf_1200mhz.limits.toml"
name = "doeskin_ipf_1200mhz"
design = "design.json"

# Scratch layouts are judged with -D build=FOLDER.
[vars]
build = "build"

# The part is the block's RTL laid out anew from synthesis. The design file's bench runs at the bench's
# own period; make part-1200mhz-bench runs it at the part's.
[files]
synth = "$build/1200mhz/synth/doeskin_ipf.v"
def = "$build/1200mhz/layout/7_eco.def"
gds = "$build/1200mhz/layout/7_eco.gds"

# GOALS
# Timing margins kept since release 1.0, in both modes. The Vt mix, starting utilization and cell budget
# are measured by the project's own checks (make part-1200mhz-checks).
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# MODES
[[mode]]
name = "func"
sdc = ["constraints/doeskin_ipf_1200mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doeskin_ipf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and walked again by clock group after the clock tree"

# POWER
# The workload run ends with windows at limits 8 and 2, so power is taken over its steady window at
# the limit of 16, as for the block. The workload runs clk at the part's period.
[power]
workload = "test=workload +period_ns=0.833333"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "l1i_req_data[0]",
  "l1i_req_data[1]",
  "l1i_req_data[2]",
  "l1i_req_data[3]",
  "l1i_req_data[4]",
  "l1i_req_data[5]",
  "l1i_req_data[58]",
  "l1i_req_data[59]",
  "l1i_req_data[60]",
  "l1i_req_data[61]",
  "l1i_req_data[62]",
  "l1i_req_data[63]",
  "l1i_req_data[64]",
  "l1i_req_data[65]",
  "l1i_req_data[66]",
  "l1i_req_data[67]",
  "l1i_req_data[68]",
  "l1i_req_data[69]",
  "l1i_req_data[122]",
  "l1i_req_data[123]",
  "l1i_req_data[124]",
  "l1i_req_data[125]",
  "l1i_req_data[126]",
  "l1i_req_data[127]",
  "l2_req_data[4]",
  "l2_req_data[5]",
  "l2_req_data[68]",
  "l2_req_data[69]",
]
reason = "the L1I notice keeps bits 5:0 and 63:58 of each word at zero, and the L2 request bits 5:4, as the interface specification's formats give"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["regport.request_flag", "regport.acknowledge_flag"]
reason = "four-phase handshake flags of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync.stage_second", "reg_reset_sync.stage_second"]
reason = "each domain's synchronized reset state crosses to the other to gate reg_ack and the access sequencer"

[[crossing]]
scheme = "qualified"
from = ["regport.hold_addr", "regport.hold_write", "regport.hold_wdata"]
reason = "held request registers, stable while the request flag is up; the core copies them when the synchronized flag rises"

[[crossing]]
scheme = "qualified"
from = ["regport.read_hold"]
reason = "held read data, stable while the acknowledge flag is up; reg_rdata takes it when the synchronized flag rises"
