[[mode]]
name = "func"
sdc = ["constraints/rsq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan segment, open while the clock is low, so the next segment may sit on a later clock branch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["eco_in"]
reason = "spare input for the respin, unread in the base"

[[allow]]
what = "unread_input"
names = ["ctl_chain"]
reason = "the pass command carries the chain ID for the sequencer's bookkeeping; the bank addresses its staging buffer by buffer and row and does not read it"

[[allow]]
what = "constant_output"
names = ["eco_out"]
reason = "spare output for the respin, tied low in the base"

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
name = "pw_*"
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sts_pw_pending"
output_ns = [0.0, 0.59]
load_ff = 5

[[timing.port]]
name = "sts_idle"
output_ns = [0.0, 0.88]
load_ff = 5

[[timing.port]]
name = "sp_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.76]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.76]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
