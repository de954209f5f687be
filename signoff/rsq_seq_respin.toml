include = ["signoff/rsq_seq.limits.toml", "signoff/rsq_seq.common.toml"]
design = "designs/rsq_seq.json"

# Neither change reaches the sequencer, so its respin is the base database, judged against the
# unpatched RTL with nothing changed.
[files]
synth = "build/respin/rsq_seq/1_synth.v"
odb = "build/respin/rsq_seq/9_final.odb"
gds = "build/respin/rsq_seq/9_final.gds"

[frozen]
start = "build/respin/rsq_seq/base/9_final.odb"
keep = ["netlist", "placement", "base_layers", "pins", "outline", "clock_tree"]
reason = "the sequencer has no respin change: every cell, connection and wire of the base stays"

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
