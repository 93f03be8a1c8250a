include = ["signoff/sarabande_cr.limits.toml", "flow/sarabande_cr/bumps.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/sarabande_cr/results/asap7/sarabande_cr/base/1_2_yosys.v"
odb = "build/sarabande_cr/results/asap7/sarabande_cr/eco_hold/6_final.odb"
gds = "build/sarabande_cr/results/asap7/sarabande_cr/eco_hold/6_final.gds"

# PORTS
# The locked budgets cover the functional mode. Drivers and loads, the scan
# ports (a tenth of their clock's period) and the shift mode's budgets follow
# the SDC.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["flow/sarabande_cr/sarabande_cr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sarabande_cr/sarabande_cr.sdc"]

[[macro]]
name = "cr_slice"
lef = "build/cr_slice/views/cr_slice.lef"
gds = "build/cr_slice/results/asap7/cr_slice/eco/6_final.gds"
lib = { slow = "build/cr_slice/views/cr_slice_slow.lib", typical = "build/cr_slice/views/cr_slice_typical.lib", fast = "build/cr_slice/views/cr_slice_fast.lib" }
report = "build/signoff/cr_slice/report.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains and the stitching through the slices' chains are added in the flow. Each top chain ends in a slice's scan_in pin, which the slice reads only while its scan_en is high"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is the byte address of 32-bit registers, and the interface note ignores its bits 1:0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs_dsp.acknowledge", "u_regs_dsp.busy", "bus_reset_n_q"]
reason = "four-phase request and acknowledge of the register port, the DSP side's busy level and its reset level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_address", "u_regs.request_write_data", "u_regs_dsp.response_data"]
reason = "command fields are held while the request is up and the read data while the acknowledge is up"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift mode the reset ports reach the registers directly"

# POWER
# The workload spends most of its time in register pauses, so power is taken
# over its window of continuous full-load traffic.
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
