[[mode]]
name = "func"
sdc = ["constraints/rsq_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_seq_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan segment, open while the clock is low, so the next segment may sit on a later clock branch"

[[allow]]
what = "unread_input"
names = ["cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[177]", "cmd_data[178]", "cmd_data[179]", "cmd_data[180]", "cmd_data[181]", "cmd_data[182]", "cmd_data[183]", "cmd_data[241]", "cmd_data[242]", "cmd_data[243]", "cmd_data[244]", "cmd_data[245]", "cmd_data[246]", "cmd_data[247]"]
reason = "bits 55:49 of each port's command word are the descriptor's reserved field, which the sequencer ignores"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# In func mode scan_out carries shift data only and feeds nothing but scan inputs, whose flops
# select them only while scan_en is 1. It is still timed, with no exception. Each segment ends
# in a lockup latch that opens on the low phase, so a bit crosses to the next segment in the
# half cycle after the falling edge: 208 ps for the partition's scan_out (0.38 ns outside),
# 84 ps for the top's wire and 296 ps for the next segment's scan_in (0.88 ns outside).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.88]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.71]
output_ns = [0.0, 0.76]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drn_head_done"
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "en_*"
output_ns = [0.0, 0.88]
load_ff = 5

[[timing.port]]
name = "seq_idle"
output_ns = [0.0, 0.88]
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.76]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
