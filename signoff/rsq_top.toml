include = ["signoff/rsq_top.limits.toml", "signoff/rsq_top.common.toml"]
design = "designs/rsq_top.json"

[vars]
partitions = "build"

[files]
synth = "build/rsq_top/1_synth.v"
odb = "build/rsq_top/9_final.odb"
gds = "build/rsq_top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_top_shift.sdc"]

[[macro]]
name = "rsq_bank"
lef = "$partitions/rsq_bank/rsq_bank.lef"
gds = "$partitions/rsq_bank/9_final.gds"
lib = { slow = "$partitions/rsq_bank/rsq_bank_slow.lib", typical = "$partitions/rsq_bank/rsq_bank_typical.lib", fast = "$partitions/rsq_bank/rsq_bank_fast.lib" }

[[macro]]
name = "rsq_seq"
lef = "$partitions/rsq_seq/rsq_seq.lef"
gds = "$partitions/rsq_seq/9_final.gds"
lib = { slow = "$partitions/rsq_seq/rsq_seq_slow.lib", typical = "$partitions/rsq_seq/rsq_seq_typical.lib", fast = "$partitions/rsq_seq/rsq_seq_fast.lib" }
