include = ["signoff/rsq_bank.limits.toml", "signoff/rsq_bank.common.toml"]
design = "designs/rsq_bank.json"

[files]
synth = "build/rsq_bank/1_synth.v"
odb = "build/rsq_bank/9_final.odb"
gds = "build/rsq_bank/9_final.gds"
