include = "signoff/balta_sau.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/balta_sau/synth.v"
def = "build/balta_sau/final.def"
gds = "build/balta_sau/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT ENVIRONMENT

# Scan ports shift at 100 MHz against the tester, which gives them a fifth of the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["vrst_n", "hrst_n"]
modes = ["func", "bist"]
reason = "each reset pin enters its own two-flop synchroniser"

# In test mode the pins drive the resets directly, so that the tester controls them.
[[crossing]]
scheme = "other"
from = ["vrst_n", "hrst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers; the tester holds the pins static while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_start_sync.request*", "u_error_clear_sync.request*"]
reason = "BIST start and error clear requests, held until acknowledged (four-phase handshake)"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_start_sync.u_request_sync.q*", "u_error_clear_sync.u_request_sync.q*"]
reason = "acknowledges of the four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["status_vclk*", "error_sticky*", "u_bist.fail_result*"]
reason = "status, sticky error and BIST result levels; the result settles two vclk cycles before done is raised"
