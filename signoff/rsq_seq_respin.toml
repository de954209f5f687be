include = ["signoff/rsq_seq.limits.toml", "signoff/rsq_seq.common.toml"]
design = "designs/rsq_seq.json"

# Neither change reaches the sequencer, so its respin is the base database byte for byte, judged
# against the unpatched RTL. The sign-off command refuses a [frozen] start that is the final
# layout itself, so this level has no frozen table and no frozen goals, and its placement
# comparison is the identity of the two files (make respin_levels copies one to the other).
[files]
synth = "build/respin/rsq_seq/1_synth.v"
odb = "build/respin/rsq_seq/9_final.odb"
gds = "build/respin/rsq_seq/9_final.gds"
