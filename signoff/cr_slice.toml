include = "signoff/cr_slice.limits.toml"
design = "designs/cr_slice.json"
patience = 4

[files]
synth = "build/cr_slice/results/asap7/cr_slice/base/1_2_yosys.v"
odb = "build/cr_slice/results/asap7/cr_slice/base/6_final.odb"
gds = "build/cr_slice/results/asap7/cr_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cr_slice/cr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cr_slice/cr_slice.sdc"]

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
