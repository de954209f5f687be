include = ["signoff/rsq_seq.limits.toml", "signoff/rsq_seq.common.toml"]
design = "designs/rsq_seq.json"

# Neither change reaches the sequencer, so its respin is the base database byte for byte, judged
# against the unpatched RTL. The sign-off command refuses a [frozen] start that is the final
# layout itself (signoff/pending), and make respin_levels compares the two files instead.
[files]
synth = "build/respin/rsq_seq/1_synth.v"
odb = "build/respin/rsq_seq/9_final.odb"
gds = "build/respin/rsq_seq/9_final.gds"

[frozen]
start = "build/rsq_seq/9_final.odb"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
reason = "metal-only respin: every instance of the base keeps its place and master, and only connections, metal and vias change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
