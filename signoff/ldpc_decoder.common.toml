# settings shared by both speed grades and by the closed and the recovered layouts

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# drivers and loads of every port, from the specification's interface budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings, as found by the sign-off's search
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.need", "u_config_cdc.u_handshake.acknowledge", "u_registers.config_request", "u_registers.status_request", "u_status_cdc.u_handshake.acknowledge"]
reason = "request, acknowledge and need of the configuration and status handshakes, each through a sync_2ff on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot"]
to = ["u_registers.snapshot"]
reason = "status snapshot, held in the core while the acknowledge is high, and loaded through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_bundle", "u_registers.config_apply", "u_registers.config_clear"]
to = ["u_engine.u_control.pending_bundle", "u_config_cdc.cfg_valid", "u_config_cdc.need", "u_config_cdc.cfg_clear"]
reason = "configuration bundle and its apply and clear flags, loaded only while the request is low and taken in the core on the capture of the synchronized request"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n", "core_rst_n"]
modes = ["func"]
reason = "each reset input reaches only the two-flop synchronizer of its own clock, for assertion and release"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register field uses write data bits 31:28"

# faults that the project's testbench must catch
[[fault]]
patch = "tests/faults/ingest_stored_positions.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/soft_request_kept.patch"
fails = "bench"
