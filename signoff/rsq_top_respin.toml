include = ["signoff/rsq_top.limits.toml", "signoff/rsq_top.common.toml"]
design = "build/respin/rsq_bank/tree_ab/designs/rsq_top_respin.json"

# The top's database is the base's, and its partitions are the respin bank and the base
# sequencer, each with the report of its own respin run. Finishing it again on the respin
# partitions writes the base database byte for byte and only the GDS changes, so, as for the
# sequencer, the sign-off command refuses its [frozen] start (signoff/pending).
[vars]
respin = "build/respin"
reports = "build/signoff"

[files]
synth = "$respin/rsq_top/1_synth.v"
odb = "$respin/rsq_top/9_final.odb"
gds = "$respin/rsq_top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsq_top_respin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsq_top_respin_shift.sdc"]

[[macro]]
name = "rsq_bank"
lef = "$respin/rsq_bank/rsq_bank.lef"
gds = "$respin/rsq_bank/9_final.gds"
lib = { slow = "$respin/rsq_bank/rsq_bank_slow.lib", typical = "$respin/rsq_bank/rsq_bank_typical.lib", fast = "$respin/rsq_bank/rsq_bank_fast.lib" }
report = "$reports/rsq_bank_respin/report.json"

[[macro]]
name = "rsq_seq"
lef = "$respin/rsq_seq/rsq_seq.lef"
gds = "$respin/rsq_seq/9_final.gds"
lib = { slow = "$respin/rsq_seq/rsq_seq_slow.lib", typical = "$respin/rsq_seq/rsq_seq_typical.lib", fast = "$respin/rsq_seq/rsq_seq_fast.lib" }
report = "$reports/rsq_seq_respin/report.json"

[frozen]
start = "build/rsq_top/9_final.odb"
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
