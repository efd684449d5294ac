include = ["signoff/rob_top.limits.toml", "signoff/rob_top.bumps.toml"]
design = "designs/rob_top.json"
patience = 3

[files]
synth = "build/rob_top/synth.v"
odb = "build/rob_top/final.odb"
gds = "build/rob_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rob_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "slices_off"
sdc = ["flow/constraints/rob_top.sdc"]
vars = { sdc_mode = "slices_off" }

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/rob_top.sdc"]
vars = { sdc_mode = "scan_shift" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rob_top.sdc"]
vars = { sdc_mode = "mbist" }

# arrival and release keep their budgets while patterns shift
[[timing.port]]
name = ["arr_*", "rel*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

# scan and the rail request leave 40% of their clock's period outside
[[timing.port]]
name = ["scan_in*", "scan_out*", "pwr_vddr_en"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram7_2048x39"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib" }
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# the routed slice's views, with which the top's stages time it
[[macro]]
name = "rob_slice"
lef = "build/rob_slice/rob_slice.lef"
gds = "build/rob_slice/final.gds"
lib = { slow = "build/rob_slice/rob_slice_slow.lib", fast = "build/rob_slice/rob_slice_fast.lib", typical = "build/rob_slice/rob_slice_typical.lib" }

# resets and the rail status
# test_mode bypasses no synchronizer, so the resets keep this structure in every mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset/u_sync/*", "u_power/u_good_sync/*", "u_mbist/u_request_sync/*", "u_apb/u_request_write_at_core/*",
      "u_apb/u_response_read_at_core/*"]
reason = "rst_n clears these core_clk synchronizers at once and is released through their two flops; the logic that reads them is in reset from the next core_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb/u_core_reset_at_apb/*"]
stages = 3
reason = "the APB side's copy of rst_n falls without an apb_clk edge, and rst_n clears no other apb_clk flop, so a third apb_clk flop takes the copy before any logic reads it"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb/u_apb_reset_sync/*", "u_apb/u_request_read_at_apb/*", "u_apb/u_response_write_at_apb/*"]
reason = "apb_rst_n clears these apb_clk synchronizers at once and is released through their two flops; the logic that reads them is in reset from the next apb_clk edge"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb/u_apb_reset_at_core/*"]
stages = 3
reason = "the core side's copy of apb_rst_n falls without a core_clk edge, and apb_rst_n clears no other core_clk flop, so a third core_clk flop takes the copy before any logic reads it"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap/state*", "u_tap/instruction*", "u_tap/mbist_request*", "u_tap/tdo*"]
reason = "IEEE 1149.1 resets the TAP controller directly; trst_n is released with tms high, which holds Test-Logic-Reset on the next tck edge"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap/u_status_sync/*"]
reason = "trst_n clears the status capture's synchronizer with the rest of the TAP and is released through its two tck flops"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist/u_tap_reset_sync/*"]
stages = 3
reason = "the core side's copy of trst_n falls without a core_clk edge, and trst_n clears no other core_clk flop, so a third core_clk flop takes the copy before rob_mbist reads it"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_vddr_good"]
reason = "the regulator's good signal is an outside pin with no clock"

# the slice ties the upper bit of these counts low, so its view gives them no clock
[[crossing]]
scheme = "static"
from = ["u_slice*/drop_late[1]", "u_slice*/drop_full[1]", "u_slice*/drop_flush[1]"]
reason = "at most one late, full or flush drop can happen in a slice per cycle, so the upper count bit is constant"

# apb fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request_write_gray[*", "u_apb/request_read_gray[*", "u_apb/response_write_gray[*", "u_apb/response_read_gray[*", "u_apb/apb_link[*", "u_apb/core_link[*"]
reason = "Gray-coded FIFO pointers and link states, one bit changing per step, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request_write_binary[1]", "u_apb/request_read_binary[1]", "u_apb/response_write_binary[1]", "u_apb/response_read_binary[1]"]
reason = "the top bit of a two-bit Gray pointer equals that of its binary count, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_apb/request_storage*", "u_apb/response_storage*"]
reason = "a FIFO word is written at the edge that moves its write pointer and is read only once that pointer has passed both synchronizer flops of the reading clock; the writer reuses the entry only after the read pointer has crossed back"

# mbist between the tap and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap/mbist_request*"]
reason = "the TAP's MBIST request is a level that stays until the instruction changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist/started*", "u_mbist/done*"]
to = ["u_tap/u_status_sync*"]
reason = "started and done are levels that hold until the next core reset"

[[crossing]]
scheme = "qualified"
from = ["u_mbist/done*", "u_mbist/not_run*", "u_mbist/slice_fail_q*", "u_mbist/top_fail*"]
reason = "the status bits are fixed before done rises and are captured only behind the synchronized done"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the APB byte address bits are ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan, and test_mode only opens clock gates and clamps"

[power]
workload = "test=workload"
mode = "func"
# Each macro is counted at no less than the specification's estimate. The bypass buffer is nearly idle in the peak
# workload, so it gets the estimate of 0.5 mW less its 0.129 mW of leakage. The peer table is read on every arrival,
# and its Liberty gives 1.886 mW in that workload, so it gets 0.65 mW, which brings it 36 uW over its 2.5 mW.
# Counting its whole estimate on top of the Liberty figure (2.371 mW) raised the top's VSS drop beside it from 1.85%
# to 2.33%, for power that the estimate does not state.
macro_mw = { fakeregfile_32x46 = 0.371, fakeram7_2048x39 = 0.65 }
