include = "signoff/balta_sau_eco.limits.toml"
name = "balta_sau_eco"
# The patched copy of the RTL, testbench, documents and constraints, written by make eco_source
design = "eco/design.json"
# Every tool's time-out is multiplied by four. Each constraint audit of the routed layout walks all
# 3,900 ports twice, one timing search a port: in run "release 1.0" the functional audit at SS had run
# 98 minutes and was 2,094 ports into its second walk when the run stopped, against the 180 minutes
# that a patience of 3 allows.
patience = 4

[files]
synth = "build/balta_sau/eco/synth.v"
def = "build/balta_sau/eco/final.def"
gds = "build/balta_sau/eco/final.gds"

# FROZEN
# The ECO starts from the routed layout of release 1.0.1. Left out: netlist and logic, which the
# change alters; clock_tree, which gains the new flops as sinks; base_layers, which gain the new cells
# and their fill. The exceptions are the released cells that the ECO stage removes or renames
# (build/balta_sau/eco/reports/eco_summary.txt), as the frozen check names them.
[frozen]
start = "build/balta_sau/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_089774_", "_089960_", "_094810_", "_095607_", "_095919_", "_095920_", "_096286_", "_096616_",
  "_096617_", "_110267_", "_110329_", "_110692_", "_110693_", "_110694_", "_110695_", "_110696_", "_110697_",
  "_110698_", "_110729_", "_110789_", "_110790_", "_110791_", "_110792_", "_111298_", "_111370_", "_111371_",
  "_111471_", "_111472_", "_111473_", "_111475_", "_119274_", "_119275_", "_119388_", "_119723_", "_119747_",
  "_119792_", "_119793_", "_122777_", "_127814_", "_146125_", "_146164_", "_146165_", "_146167_",
  "rebuffer26666", "rebuffer367", "rebuffer370", "remap18516", "remap18517",
  "u_bist_start_sync.u_acknowledge_sync.q$_DFF_P_", "u_bist_start_sync.u_acknowledge_sync.stage1$_DFF_P_",
  "u_error_clear_sync.u_acknowledge_sync.q[0]$_DFF_P_", "u_error_clear_sync.u_acknowledge_sync.q[1]$_DFF_P_",
  "u_error_clear_sync.u_acknowledge_sync.stage1[0]$_DFF_P_",
  "u_error_clear_sync.u_acknowledge_sync.stage1[1]$_DFF_P_", "error_sticky[0]$_DFF_P_",
  "error_sticky[1]$_DFF_P_"]
reason = "the ECO stage removes the 48 released cells that the patched endpoints and new drivers leave without a load and the 6 registers that the patched netlist drops, and gives error_sticky[0] and [1] the names of the patched netlist in the same cells and places; fill is not compared"

# MODES

[[mode]]
name = "func"
sdc = ["build/balta_sau/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/balta_sau/eco/src/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["build/balta_sau/eco/src/constraints/bist.sdc"]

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
from = ["u_bist_start_sync.request*", "u_error_clear_sync.request*", "u_bist_start_sync.waiting*",
  "u_error_clear_sync.waiting*"]
reason = "BIST start and error clear requests, each a pulse of one hclk cycle on one of two return-to-zero wires"

[[crossing]]
scheme = "synchroniser"
from = ["status_vclk*", "error_sticky*", "error_bank*", "u_bist.fail_result*"]
reason = "status, sticky error, error bank and BIST result levels; the result settles two vclk cycles before done is raised, and the error bank one vclk cycle before its bits rise"

# The last flop of each chain also drives scan_out in the functional modes, where the project holds it to
# the register-file links' budget.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.365]

# POWER

# Bumps at a 50 um pitch per rail, the rails 25 um apart, each a 16 um pad: ten feed points on every M9
# strap of the rail under the pad. Written by the floorplan script (power_sources.toml beside the layout).
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [["M9", 10.577, 17.880], ["M9", 10.577, 19.380], ["M9", 10.577, 20.880], ["M9", 10.577, 22.380], ["M9", 10.577, 23.880], ["M9", 10.577, 25.380], ["M9", 10.577, 26.880], ["M9", 10.577, 28.380], ["M9", 10.577, 29.880], ["M9", 10.577, 31.380], ["M9", 5.021, 17.880], ["M9", 5.021, 19.380], ["M9", 5.021, 20.880], ["M9", 5.021, 22.380], ["M9", 5.021, 23.880], ["M9", 5.021, 25.380], ["M9", 5.021, 26.880], ["M9", 5.021, 28.380], ["M9", 5.021, 29.880], ["M9", 5.021, 31.380], ["M9", 10.577, 67.880], ["M9", 10.577, 69.380], ["M9", 10.577, 70.880], ["M9", 10.577, 72.380], ["M9", 10.577, 73.880], ["M9", 10.577, 75.380], ["M9", 10.577, 76.880], ["M9", 10.577, 78.380], ["M9", 10.577, 79.880], ["M9", 10.577, 81.380], ["M9", 5.021, 67.880], ["M9", 5.021, 69.380], ["M9", 5.021, 70.880], ["M9", 5.021, 72.380], ["M9", 5.021, 73.880], ["M9", 5.021, 75.380], ["M9", 5.021, 76.880], ["M9", 5.021, 78.380], ["M9", 5.021, 79.880], ["M9", 5.021, 81.380], ["M9", 10.577, 117.880], ["M9", 10.577, 119.380], ["M9", 10.577, 120.880], ["M9", 10.577, 122.380], ["M9", 10.577, 123.880], ["M9", 10.577, 125.380], ["M9", 10.577, 126.880], ["M9", 10.577, 128.380], ["M9", 10.577, 129.880], ["M9", 10.577, 131.380], ["M9", 5.021, 117.880], ["M9", 5.021, 119.380], ["M9", 5.021, 120.880], ["M9", 5.021, 122.380], ["M9", 5.021, 123.880], ["M9", 5.021, 125.380], ["M9", 5.021, 126.880], ["M9", 5.021, 128.380], ["M9", 5.021, 129.880], ["M9", 5.021, 131.380], ["M9", 10.577, 167.880], ["M9", 10.577, 169.380], ["M9", 10.577, 170.880], ["M9", 10.577, 172.380], ["M9", 10.577, 173.880], ["M9", 10.577, 175.380], ["M9", 10.577, 176.880], ["M9", 10.577, 178.380], ["M9", 10.577, 179.880], ["M9", 10.577, 181.380], ["M9", 5.021, 167.880], ["M9", 5.021, 169.380], ["M9", 5.021, 170.880], ["M9", 5.021, 172.380], ["M9", 5.021, 173.880], ["M9", 5.021, 175.380], ["M9", 5.021, 176.880], ["M9", 5.021, 178.380], ["M9", 5.021, 179.880], ["M9", 5.021, 181.380], ["M9", 60.581, 17.880], ["M9", 60.581, 19.380], ["M9", 60.581, 20.880], ["M9", 60.581, 22.380], ["M9", 60.581, 23.880], ["M9", 60.581, 25.380], ["M9", 60.581, 26.880], ["M9", 60.581, 28.380], ["M9", 60.581, 29.880], ["M9", 60.581, 31.380], ["M9", 55.025, 17.880], ["M9", 55.025, 19.380], ["M9", 55.025, 20.880], ["M9", 55.025, 22.380], ["M9", 55.025, 23.880], ["M9", 55.025, 25.380], ["M9", 55.025, 26.880], ["M9", 55.025, 28.380], ["M9", 55.025, 29.880], ["M9", 55.025, 31.380], ["M9", 49.469, 17.880], ["M9", 49.469, 19.380], ["M9", 49.469, 20.880], ["M9", 49.469, 22.380], ["M9", 49.469, 23.880], ["M9", 49.469, 25.380], ["M9", 49.469, 26.880], ["M9", 49.469, 28.380], ["M9", 49.469, 29.880], ["M9", 49.469, 31.380], ["M9", 60.581, 67.880], ["M9", 60.581, 69.380], ["M9", 60.581, 70.880], ["M9", 60.581, 72.380], ["M9", 60.581, 73.880], ["M9", 60.581, 75.380], ["M9", 60.581, 76.880], ["M9", 60.581, 78.380], ["M9", 60.581, 79.880], ["M9", 60.581, 81.380], ["M9", 55.025, 67.880], ["M9", 55.025, 69.380], ["M9", 55.025, 70.880], ["M9", 55.025, 72.380], ["M9", 55.025, 73.880], ["M9", 55.025, 75.380], ["M9", 55.025, 76.880], ["M9", 55.025, 78.380], ["M9", 55.025, 79.880], ["M9", 55.025, 81.380], ["M9", 49.469, 67.880], ["M9", 49.469, 69.380], ["M9", 49.469, 70.880], ["M9", 49.469, 72.380], ["M9", 49.469, 73.880], ["M9", 49.469, 75.380], ["M9", 49.469, 76.880], ["M9", 49.469, 78.380], ["M9", 49.469, 79.880], ["M9", 49.469, 81.380], ["M9", 60.581, 117.880], ["M9", 60.581, 119.380], ["M9", 60.581, 120.880], ["M9", 60.581, 122.380], ["M9", 60.581, 123.880], ["M9", 60.581, 125.380], ["M9", 60.581, 126.880], ["M9", 60.581, 128.380], ["M9", 60.581, 129.880], ["M9", 60.581, 131.380], ["M9", 55.025, 117.880], ["M9", 55.025, 119.380], ["M9", 55.025, 120.880], ["M9", 55.025, 122.380], ["M9", 55.025, 123.880], ["M9", 55.025, 125.380], ["M9", 55.025, 126.880], ["M9", 55.025, 128.380], ["M9", 55.025, 129.880], ["M9", 55.025, 131.380], ["M9", 49.469, 117.880], ["M9", 49.469, 119.380], ["M9", 49.469, 120.880], ["M9", 49.469, 122.380], ["M9", 49.469, 123.880], ["M9", 49.469, 125.380], ["M9", 49.469, 126.880], ["M9", 49.469, 128.380], ["M9", 49.469, 129.880], ["M9", 49.469, 131.380], ["M9", 60.581, 167.880], ["M9", 60.581, 169.380], ["M9", 60.581, 170.880], ["M9", 60.581, 172.380], ["M9", 60.581, 173.880], ["M9", 60.581, 175.380], ["M9", 60.581, 176.880], ["M9", 60.581, 178.380], ["M9", 60.581, 179.880], ["M9", 60.581, 181.380], ["M9", 55.025, 167.880], ["M9", 55.025, 169.380], ["M9", 55.025, 170.880], ["M9", 55.025, 172.380], ["M9", 55.025, 173.880], ["M9", 55.025, 175.380], ["M9", 55.025, 176.880], ["M9", 55.025, 178.380], ["M9", 55.025, 179.880], ["M9", 55.025, 181.380], ["M9", 49.469, 167.880], ["M9", 49.469, 169.380], ["M9", 49.469, 170.880], ["M9", 49.469, 172.380], ["M9", 49.469, 173.880], ["M9", 49.469, 175.380], ["M9", 49.469, 176.880], ["M9", 49.469, 178.380], ["M9", 49.469, 179.880], ["M9", 49.469, 181.380], ["M9", 110.585, 17.880], ["M9", 110.585, 19.380], ["M9", 110.585, 20.880], ["M9", 110.585, 22.380], ["M9", 110.585, 23.880], ["M9", 110.585, 25.380], ["M9", 110.585, 26.880], ["M9", 110.585, 28.380], ["M9", 110.585, 29.880], ["M9", 110.585, 31.380], ["M9", 105.029, 17.880], ["M9", 105.029, 19.380], ["M9", 105.029, 20.880], ["M9", 105.029, 22.380], ["M9", 105.029, 23.880], ["M9", 105.029, 25.380], ["M9", 105.029, 26.880], ["M9", 105.029, 28.380], ["M9", 105.029, 29.880], ["M9", 105.029, 31.380], ["M9", 99.473, 17.880], ["M9", 99.473, 19.380], ["M9", 99.473, 20.880], ["M9", 99.473, 22.380], ["M9", 99.473, 23.880], ["M9", 99.473, 25.380], ["M9", 99.473, 26.880], ["M9", 99.473, 28.380], ["M9", 99.473, 29.880], ["M9", 99.473, 31.380], ["M9", 110.585, 67.880], ["M9", 110.585, 69.380], ["M9", 110.585, 70.880], ["M9", 110.585, 72.380], ["M9", 110.585, 73.880], ["M9", 110.585, 75.380], ["M9", 110.585, 76.880], ["M9", 110.585, 78.380], ["M9", 110.585, 79.880], ["M9", 110.585, 81.380], ["M9", 105.029, 67.880], ["M9", 105.029, 69.380], ["M9", 105.029, 70.880], ["M9", 105.029, 72.380], ["M9", 105.029, 73.880], ["M9", 105.029, 75.380], ["M9", 105.029, 76.880], ["M9", 105.029, 78.380], ["M9", 105.029, 79.880], ["M9", 105.029, 81.380], ["M9", 99.473, 67.880], ["M9", 99.473, 69.380], ["M9", 99.473, 70.880], ["M9", 99.473, 72.380], ["M9", 99.473, 73.880], ["M9", 99.473, 75.380], ["M9", 99.473, 76.880], ["M9", 99.473, 78.380], ["M9", 99.473, 79.880], ["M9", 99.473, 81.380], ["M9", 110.585, 117.880], ["M9", 110.585, 119.380], ["M9", 110.585, 120.880], ["M9", 110.585, 122.380], ["M9", 110.585, 123.880], ["M9", 110.585, 125.380], ["M9", 110.585, 126.880], ["M9", 110.585, 128.380], ["M9", 110.585, 129.880], ["M9", 110.585, 131.380], ["M9", 105.029, 117.880], ["M9", 105.029, 119.380], ["M9", 105.029, 120.880], ["M9", 105.029, 122.380], ["M9", 105.029, 123.880], ["M9", 105.029, 125.380], ["M9", 105.029, 126.880], ["M9", 105.029, 128.380], ["M9", 105.029, 129.880], ["M9", 105.029, 131.380], ["M9", 99.473, 117.880], ["M9", 99.473, 119.380], ["M9", 99.473, 120.880], ["M9", 99.473, 122.380], ["M9", 99.473, 123.880], ["M9", 99.473, 125.380], ["M9", 99.473, 126.880], ["M9", 99.473, 128.380], ["M9", 99.473, 129.880], ["M9", 99.473, 131.380], ["M9", 110.585, 167.880], ["M9", 110.585, 169.380], ["M9", 110.585, 170.880], ["M9", 110.585, 172.380], ["M9", 110.585, 173.880], ["M9", 110.585, 175.380], ["M9", 110.585, 176.880], ["M9", 110.585, 178.380], ["M9", 110.585, 179.880], ["M9", 110.585, 181.380], ["M9", 105.029, 167.880], ["M9", 105.029, 169.380], ["M9", 105.029, 170.880], ["M9", 105.029, 172.380], ["M9", 105.029, 173.880], ["M9", 105.029, 175.380], ["M9", 105.029, 176.880], ["M9", 105.029, 178.380], ["M9", 105.029, 179.880], ["M9", 105.029, 181.380], ["M9", 99.473, 167.880], ["M9", 99.473, 169.380], ["M9", 99.473, 170.880], ["M9", 99.473, 172.380], ["M9", 99.473, 173.880], ["M9", 99.473, 175.380], ["M9", 99.473, 176.880], ["M9", 99.473, 178.380], ["M9", 99.473, 179.880], ["M9", 99.473, 181.380]]
sources.VSS = [["M9", 35.579, 17.880], ["M9", 35.579, 19.380], ["M9", 35.579, 20.880], ["M9", 35.579, 22.380], ["M9", 35.579, 23.880], ["M9", 35.579, 25.380], ["M9", 35.579, 26.880], ["M9", 35.579, 28.380], ["M9", 35.579, 29.880], ["M9", 35.579, 31.380], ["M9", 30.023, 17.880], ["M9", 30.023, 19.380], ["M9", 30.023, 20.880], ["M9", 30.023, 22.380], ["M9", 30.023, 23.880], ["M9", 30.023, 25.380], ["M9", 30.023, 26.880], ["M9", 30.023, 28.380], ["M9", 30.023, 29.880], ["M9", 30.023, 31.380], ["M9", 24.467, 17.880], ["M9", 24.467, 19.380], ["M9", 24.467, 20.880], ["M9", 24.467, 22.380], ["M9", 24.467, 23.880], ["M9", 24.467, 25.380], ["M9", 24.467, 26.880], ["M9", 24.467, 28.380], ["M9", 24.467, 29.880], ["M9", 24.467, 31.380], ["M9", 35.579, 67.880], ["M9", 35.579, 69.380], ["M9", 35.579, 70.880], ["M9", 35.579, 72.380], ["M9", 35.579, 73.880], ["M9", 35.579, 75.380], ["M9", 35.579, 76.880], ["M9", 35.579, 78.380], ["M9", 35.579, 79.880], ["M9", 35.579, 81.380], ["M9", 30.023, 67.880], ["M9", 30.023, 69.380], ["M9", 30.023, 70.880], ["M9", 30.023, 72.380], ["M9", 30.023, 73.880], ["M9", 30.023, 75.380], ["M9", 30.023, 76.880], ["M9", 30.023, 78.380], ["M9", 30.023, 79.880], ["M9", 30.023, 81.380], ["M9", 24.467, 67.880], ["M9", 24.467, 69.380], ["M9", 24.467, 70.880], ["M9", 24.467, 72.380], ["M9", 24.467, 73.880], ["M9", 24.467, 75.380], ["M9", 24.467, 76.880], ["M9", 24.467, 78.380], ["M9", 24.467, 79.880], ["M9", 24.467, 81.380], ["M9", 35.579, 117.880], ["M9", 35.579, 119.380], ["M9", 35.579, 120.880], ["M9", 35.579, 122.380], ["M9", 35.579, 123.880], ["M9", 35.579, 125.380], ["M9", 35.579, 126.880], ["M9", 35.579, 128.380], ["M9", 35.579, 129.880], ["M9", 35.579, 131.380], ["M9", 30.023, 117.880], ["M9", 30.023, 119.380], ["M9", 30.023, 120.880], ["M9", 30.023, 122.380], ["M9", 30.023, 123.880], ["M9", 30.023, 125.380], ["M9", 30.023, 126.880], ["M9", 30.023, 128.380], ["M9", 30.023, 129.880], ["M9", 30.023, 131.380], ["M9", 24.467, 117.880], ["M9", 24.467, 119.380], ["M9", 24.467, 120.880], ["M9", 24.467, 122.380], ["M9", 24.467, 123.880], ["M9", 24.467, 125.380], ["M9", 24.467, 126.880], ["M9", 24.467, 128.380], ["M9", 24.467, 129.880], ["M9", 24.467, 131.380], ["M9", 35.579, 167.880], ["M9", 35.579, 169.380], ["M9", 35.579, 170.880], ["M9", 35.579, 172.380], ["M9", 35.579, 173.880], ["M9", 35.579, 175.380], ["M9", 35.579, 176.880], ["M9", 35.579, 178.380], ["M9", 35.579, 179.880], ["M9", 35.579, 181.380], ["M9", 30.023, 167.880], ["M9", 30.023, 169.380], ["M9", 30.023, 170.880], ["M9", 30.023, 172.380], ["M9", 30.023, 173.880], ["M9", 30.023, 175.380], ["M9", 30.023, 176.880], ["M9", 30.023, 178.380], ["M9", 30.023, 179.880], ["M9", 30.023, 181.380], ["M9", 24.467, 167.880], ["M9", 24.467, 169.380], ["M9", 24.467, 170.880], ["M9", 24.467, 172.380], ["M9", 24.467, 173.880], ["M9", 24.467, 175.380], ["M9", 24.467, 176.880], ["M9", 24.467, 178.380], ["M9", 24.467, 179.880], ["M9", 24.467, 181.380], ["M9", 85.583, 17.880], ["M9", 85.583, 19.380], ["M9", 85.583, 20.880], ["M9", 85.583, 22.380], ["M9", 85.583, 23.880], ["M9", 85.583, 25.380], ["M9", 85.583, 26.880], ["M9", 85.583, 28.380], ["M9", 85.583, 29.880], ["M9", 85.583, 31.380], ["M9", 80.027, 17.880], ["M9", 80.027, 19.380], ["M9", 80.027, 20.880], ["M9", 80.027, 22.380], ["M9", 80.027, 23.880], ["M9", 80.027, 25.380], ["M9", 80.027, 26.880], ["M9", 80.027, 28.380], ["M9", 80.027, 29.880], ["M9", 80.027, 31.380], ["M9", 74.471, 17.880], ["M9", 74.471, 19.380], ["M9", 74.471, 20.880], ["M9", 74.471, 22.380], ["M9", 74.471, 23.880], ["M9", 74.471, 25.380], ["M9", 74.471, 26.880], ["M9", 74.471, 28.380], ["M9", 74.471, 29.880], ["M9", 74.471, 31.380], ["M9", 85.583, 67.880], ["M9", 85.583, 69.380], ["M9", 85.583, 70.880], ["M9", 85.583, 72.380], ["M9", 85.583, 73.880], ["M9", 85.583, 75.380], ["M9", 85.583, 76.880], ["M9", 85.583, 78.380], ["M9", 85.583, 79.880], ["M9", 85.583, 81.380], ["M9", 80.027, 67.880], ["M9", 80.027, 69.380], ["M9", 80.027, 70.880], ["M9", 80.027, 72.380], ["M9", 80.027, 73.880], ["M9", 80.027, 75.380], ["M9", 80.027, 76.880], ["M9", 80.027, 78.380], ["M9", 80.027, 79.880], ["M9", 80.027, 81.380], ["M9", 74.471, 67.880], ["M9", 74.471, 69.380], ["M9", 74.471, 70.880], ["M9", 74.471, 72.380], ["M9", 74.471, 73.880], ["M9", 74.471, 75.380], ["M9", 74.471, 76.880], ["M9", 74.471, 78.380], ["M9", 74.471, 79.880], ["M9", 74.471, 81.380], ["M9", 85.583, 117.880], ["M9", 85.583, 119.380], ["M9", 85.583, 120.880], ["M9", 85.583, 122.380], ["M9", 85.583, 123.880], ["M9", 85.583, 125.380], ["M9", 85.583, 126.880], ["M9", 85.583, 128.380], ["M9", 85.583, 129.880], ["M9", 85.583, 131.380], ["M9", 80.027, 117.880], ["M9", 80.027, 119.380], ["M9", 80.027, 120.880], ["M9", 80.027, 122.380], ["M9", 80.027, 123.880], ["M9", 80.027, 125.380], ["M9", 80.027, 126.880], ["M9", 80.027, 128.380], ["M9", 80.027, 129.880], ["M9", 80.027, 131.380], ["M9", 74.471, 117.880], ["M9", 74.471, 119.380], ["M9", 74.471, 120.880], ["M9", 74.471, 122.380], ["M9", 74.471, 123.880], ["M9", 74.471, 125.380], ["M9", 74.471, 126.880], ["M9", 74.471, 128.380], ["M9", 74.471, 129.880], ["M9", 74.471, 131.380], ["M9", 85.583, 167.880], ["M9", 85.583, 169.380], ["M9", 85.583, 170.880], ["M9", 85.583, 172.380], ["M9", 85.583, 173.880], ["M9", 85.583, 175.380], ["M9", 85.583, 176.880], ["M9", 85.583, 178.380], ["M9", 85.583, 179.880], ["M9", 85.583, 181.380], ["M9", 80.027, 167.880], ["M9", 80.027, 169.380], ["M9", 80.027, 170.880], ["M9", 80.027, 172.380], ["M9", 80.027, 173.880], ["M9", 80.027, 175.380], ["M9", 80.027, 176.880], ["M9", 80.027, 178.380], ["M9", 80.027, 179.880], ["M9", 80.027, 181.380], ["M9", 74.471, 167.880], ["M9", 74.471, 169.380], ["M9", 74.471, 170.880], ["M9", 74.471, 172.380], ["M9", 74.471, 173.880], ["M9", 74.471, 175.380], ["M9", 74.471, 176.880], ["M9", 74.471, 178.380], ["M9", 74.471, 179.880], ["M9", 74.471, 181.380], ["M9", 130.031, 17.880], ["M9", 130.031, 19.380], ["M9", 130.031, 20.880], ["M9", 130.031, 22.380], ["M9", 130.031, 23.880], ["M9", 130.031, 25.380], ["M9", 130.031, 26.880], ["M9", 130.031, 28.380], ["M9", 130.031, 29.880], ["M9", 130.031, 31.380], ["M9", 124.475, 17.880], ["M9", 124.475, 19.380], ["M9", 124.475, 20.880], ["M9", 124.475, 22.380], ["M9", 124.475, 23.880], ["M9", 124.475, 25.380], ["M9", 124.475, 26.880], ["M9", 124.475, 28.380], ["M9", 124.475, 29.880], ["M9", 124.475, 31.380], ["M9", 130.031, 67.880], ["M9", 130.031, 69.380], ["M9", 130.031, 70.880], ["M9", 130.031, 72.380], ["M9", 130.031, 73.880], ["M9", 130.031, 75.380], ["M9", 130.031, 76.880], ["M9", 130.031, 78.380], ["M9", 130.031, 79.880], ["M9", 130.031, 81.380], ["M9", 124.475, 67.880], ["M9", 124.475, 69.380], ["M9", 124.475, 70.880], ["M9", 124.475, 72.380], ["M9", 124.475, 73.880], ["M9", 124.475, 75.380], ["M9", 124.475, 76.880], ["M9", 124.475, 78.380], ["M9", 124.475, 79.880], ["M9", 124.475, 81.380], ["M9", 130.031, 117.880], ["M9", 130.031, 119.380], ["M9", 130.031, 120.880], ["M9", 130.031, 122.380], ["M9", 130.031, 123.880], ["M9", 130.031, 125.380], ["M9", 130.031, 126.880], ["M9", 130.031, 128.380], ["M9", 130.031, 129.880], ["M9", 130.031, 131.380], ["M9", 124.475, 117.880], ["M9", 124.475, 119.380], ["M9", 124.475, 120.880], ["M9", 124.475, 122.380], ["M9", 124.475, 123.880], ["M9", 124.475, 125.380], ["M9", 124.475, 126.880], ["M9", 124.475, 128.380], ["M9", 124.475, 129.880], ["M9", 124.475, 131.380], ["M9", 130.031, 167.880], ["M9", 130.031, 169.380], ["M9", 130.031, 170.880], ["M9", 130.031, 172.380], ["M9", 130.031, 173.880], ["M9", 130.031, 175.380], ["M9", 130.031, 176.880], ["M9", 130.031, 178.380], ["M9", 130.031, 179.880], ["M9", 130.031, 181.380], ["M9", 124.475, 167.880], ["M9", 124.475, 169.380], ["M9", 124.475, 170.880], ["M9", 124.475, 172.380], ["M9", 124.475, 173.880], ["M9", 124.475, 175.380], ["M9", 124.475, 176.880], ["M9", 124.475, 178.380], ["M9", 124.475, 179.880], ["M9", 124.475, 181.380]]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are defined, sequential and non-sequential transfers are served alike, and no register takes write data above bit 1"

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "the slave always answers OKAY, and these read data bits are 0 in every register of the map"

# ECO GOALS
# Planned for the ERROR.bank patch of 18 flops and its logic, with buffers, and no released cell moved.
# Release 1.2 adds the request crossing's 9 flops and is held to the same goals.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
