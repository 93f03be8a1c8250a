include = "signoff/cr_slice.limits.toml"
design = "designs/cr_slice.json"
patience = 4

[files]
synth = "build/cr_slice/results/asap7/cr_slice/base/1_2_yosys.v"
odb = "build/cr_slice/results/asap7/cr_slice/eco/6_final.odb"
gds = "build/cr_slice/results/asap7/cr_slice/eco/6_final.gds"

# Slice port budgets, as shares of the clk_dsp period. The top's strips and
# channel registers take the rest (derivation in flow/cr_slice/cr_slice.sdc).
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "in_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "out_*"
output_pct = [0, 60]

[[timing.port]]
name = "cmd_*"
input_pct = [0, 50]

[[timing.port]]
name = ["rsp_*", "clock_on", "locked*", "evt_*"]
output_pct = [0, 50]

[[mode]]
name = "func"
sdc = ["flow/cr_slice/cr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cr_slice/cr_slice.sdc"]

# POWER
# The slice's power, its IR drop and its share of the top's are taken over
# the workload's window of continuous full-load traffic, as at the top.
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the four chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cmd_addr[0]", "cmd_addr[1]"]
reason = "cmd_addr is the byte address of 32-bit words, and the interface note ignores its bits 1:0"

# Hand-off views: the committed timing models and abstract equal the ones
# that make slice-handoff writes from the rebuilt slice views
[[rebuilt]]
committed = "views/cr_slice/*.lib"
built = "build/handoff/cr_slice/*.lib"

[[rebuilt]]
committed = "views/cr_slice/*.lef"
built = "build/handoff/cr_slice/*.lef"
