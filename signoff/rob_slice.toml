include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[files]
synth = "build/rob_slice/synth.v"
odb = "build/rob_slice/final.odb"
gds = "build/rob_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rob_slice.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/rob_slice.sdc"]
vars = { sdc_mode = "scan_shift" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rob_slice.sdc"]
vars = { sdc_mode = "mbist" }

# partition ports: 60% of the period to the top side, 40% to the slice
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
input_pct = [0, 60]
output_pct = [0, 60]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# top-level memories, simulated only, in the bench around the slice
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[allow]]
what = "constant_output"
names = ["drop_late[1]", "drop_full[1]", "drop_flush[1]"]
reason = "a slice decides one op per cycle, so at most one late, full or flush drop is counted in a cycle and the upper bit is tied low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan, and test_mode only opens clock gates"

[power]
workload = "test=workload"
mode = "func"
# Each register file gets the specification's 1.2 mW less its 0.129 mW of Liberty leakage. Clock gating leaves most
# of them idle in the workload, so this slightly overstates the busy ones.
macro_mw = { fakeregfile_128x64 = 1.071 }
