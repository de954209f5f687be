include = ["signoff/rsq_bank.limits.toml", "signoff/rsq_bank.common.toml"]
design = "build/respin/rsq_bank/tree_$tree/designs/rsq_bank_respin.json"

# The respin carries both changes (tree ab, the finished database). Change A alone is judged on
# its own routed database with -D tree=a -D odb=change_a/eco.odb.
[vars]
tree = "ab"
odb = "9_final.odb"

[files]
synth = "build/respin/rsq_bank/synth_$tree/rsq_bank/1_synth.v"
odb = "build/respin/rsq_bank/$odb"
gds = "build/respin/rsq_bank/9_final.gds"

[frozen]
start = "build/respin/rsq_bank/base/9_final.odb"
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
