[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at each change of clock branch on a scan chain, open while the clock of the branch before it is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15 (ERR_STATUS, the widest, has 16 bits), and reserved bits ignore writes"

[[allow]]
what = "unread_input"
names = ["pw*_chain"]
reason = "staging is addressed by the beat address, so the chain ID of a partial write is not needed"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pw*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cmd*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "evt*"
modes = ["shift"]
output_ns = [0.0, 0.47]
load_ff = 5

[[timing.port]]
name = "drn_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.reset_status_q", "u_apb.cg_disable_q", "u_apb.req_q", "u_regs.ack_q", "u_regs.bank_status_q", "u_regs.seq_idle_q"]
reason = "two-stage synchronizers between clk and pclk: the access request and acknowledge of the APB handshake, the static clock-gate disable, the core reset status, and the status bits, each an independent flag"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_apb_reset_sync.stage1", "u_regs.u_apb_reset_sync.stage1"]
reason = "presetn is asynchronous and is synchronized into the pclk and clk domains before use"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_aon.u_core_reset_sync.stage1"]
reason = "rst_n is asynchronous and is synchronized into the clk domain before use"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write_q", "u_apb.req_wdata_q", "u_apb.req_addr_q"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "APB access held stable in pclk from the request until its acknowledge, and taken in clk only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata_q"]
to = ["u_apb.core_rdata_q"]
reason = "read data held stable in clk from the acknowledge until the next request, and taken in pclk only when the synchronized acknowledge toggles"
