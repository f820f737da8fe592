include = "signoff/amx_slice.limits.toml"
design = "designs/amx_slice.json"

[files]
synth = "build/flow/amx_slice/results/asap7/amx_slice/base/1_2_yosys.v"
odb = "build/flow/amx_slice/results/asap7/amx_slice/base/6_final.odb"
gds = "build/flow/amx_slice/results/asap7/amx_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the slice is tested where it stands, in the top's bench, whose port FIFOs need their model
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/amx_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amx_slice.sdc", "constraints/amx_slice_scan.sdc"]

# the slice's limits lock only its clocks, so every port budget below is the project's
[[timing.port]]
name = ["slc_in_valid", "slc_in_cmd", "csr_sel"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["slc_ack_valid", "slc_ack_route", "slc_ack_link_down", "slc_credit", "slc_idle", "slc_link_up", "csr_rdata"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["sch_*", "test_s*"]
modes = ["shift"]
input_ns = [0.0, 3.04]
output_ns = [0.0, 3.04]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.wr_code", "u_egress_fifo.rd_code", "u_retire_fifo.wr_code", "u_retire_fifo.rd_code",
        "u_egress_fifo.wr_index[5]", "u_retire_fifo.wr_index[3]"]
reason = "Gray-coded FIFO pointers, which change one bit per step, wrap included (synthesis shares each top code bit with the binary index)"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.fab_end_ready", "u_link_reset.sch_link_up"]
reason = "link-up handshake levels, each held for many cycles of both clocks"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.g_entry*.word", "u_retire_fifo.g_entry*.word"]
reason = "FIFO words, read only at an address that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "pc_rst_n"]
modes = ["func"]
reason = "raw resets, each taken into both clocks by its own amx_reset_sync"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si", "test_so"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
