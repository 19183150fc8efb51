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

# The last flop of each chain also drives scan_out in the functional modes, where the project holds it to
# the register-file links' budget.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.365]

# POWER

# Bumps at a 50 um pitch per rail, the rails 25 um apart, from the floorplan script's bump grid
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [["M9", 4.271, 24.630], ["M9", 4.271, 74.630], ["M9", 4.271, 124.630], ["M9", 4.271, 174.630], ["M9", 54.271, 24.630], ["M9", 54.271, 74.630], ["M9", 54.271, 124.630], ["M9", 54.271, 174.630], ["M9", 104.271, 24.630], ["M9", 104.271, 74.630], ["M9", 104.271, 124.630], ["M9", 104.271, 174.630]]
sources.VSS = [["M9", 29.271, 24.630], ["M9", 29.271, 74.630], ["M9", 29.271, 124.630], ["M9", 29.271, 174.630], ["M9", 79.271, 24.630], ["M9", 79.271, 74.630], ["M9", 79.271, 124.630], ["M9", 79.271, 174.630], ["M9", 129.271, 24.630], ["M9", 129.271, 74.630], ["M9", 129.271, 124.630], ["M9", 129.271, 174.630]]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are defined, sequential and non-sequential transfers are served alike, and no register takes write data above bit 1"

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "the slave always answers OKAY, and these read data bits are 0 in every register of the map"
