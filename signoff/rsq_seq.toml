include = ["signoff/rsq_seq.limits.toml", "signoff/rsq_seq.common.toml"]
design = "designs/rsq_seq.json"

[files]
synth = "build/rsq_seq/1_synth.v"
odb = "build/rsq_seq/9_final.odb"
gds = "build/rsq_seq/9_final.gds"
