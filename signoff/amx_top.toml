include = ["signoff/amx_top.limits.toml", "signoff/amx_top.bumps.toml"]
design = "designs/amx_top.json"
# The func SS timing audit of the routed top had not finished after 60 minutes
# at patience 3 (top-route-5 sign-off, beside other runs), so every time-out of
# this level is six times the tool's own.
patience = 6

# the flow's work folder under build/flow: amx_top, or amx_top_preeco for the
# routed database before its ECO (make final-top-preeco)
[vars]
top_run = "amx_top"
# the slice's routed timing views; the early check of CI, which places the
# slice but does not route it, points them at views of the placed slice
slice_lib_slow = "build/flow/amx_slice/results/asap7/amx_slice/base/amx_slice_slow.lib"
slice_lib_typical = "build/flow/amx_slice/results/asap7/amx_slice/base/amx_slice_typical.lib"
slice_lib_fast = "build/flow/amx_slice/results/asap7/amx_slice/base/amx_slice_fast.lib"

[files]
synth = "build/flow/$top_run/results/asap7/amx_top/base/1_2_yosys_linked.v"
odb = "build/flow/$top_run/results/asap7/amx_top/base/6_final.odb"
gds = "build/flow/$top_run/results/asap7/amx_top/base/6_final.gds"

# The interface specification, section Top ports, ties the RTL's scan outputs to 0. The main bench
# also runs on the routed netlist, where each scan output is the last register of its chain, so a
# bench of its own holds them at 0 on the RTL.
[[extra_bench]]
top = "amx_scan_ports_tb"
files = ["tb/amx_bench_pkg.sv", "tb/amx_scan_ports_tb.sv"]
inc = ["tb"]
plusargs = ["+test=scan_ports"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "amx_slice"
lef = "build/flow/amx_slice/results/asap7/amx_slice/base/amx_slice.lef"
gds = "build/flow/amx_slice/results/asap7/amx_slice/base/6_final.gds"
lib = { slow = "$slice_lib_slow", typical = "$slice_lib_typical", fast = "$slice_lib_fast" }

[[mode]]
name = "func"
sdc = ["constraints/amx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amx_top.sdc", "constraints/amx_top_scan.sdc"]

# the locked entries give the functional ports no budget in shift, where they run on scan_clk
[[timing.port]]
name = ["cl_*", "sch_*", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.answer"]
reason = "request and answer levels of the four-phase register handshake, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.request_write", "u_cfg_bridge.request_addr", "u_cfg_bridge.request_wdata", "u_cfg_bridge.answer_rdata", "u_cfg_bridge.answer_error"]
reason = "held words, loaded on the far side only once its synchronized flag has risen"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "pc_rst_n"]
to = ["u_slice*.fab_rst_n", "u_slice*.pc_rst_n"]
reason = "raw resets into the slices, which take each into both of their clocks through their own reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, each taken into its clock by an amx_reset_sync"

[[crossing]]
scheme = "other"
from = ["test_si_slc"]
to = ["u_slice*.test_si"]
modes = ["func"]
reason = "scan inputs of the slices, which no scan flop takes while test_se is low"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test strap that selects scan_clk at every clock mux, held for a whole test"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si_top", "test_so_top", "test_si_slc", "test_so_slc"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
