# Run records

Each row is a build from a commit of this repository, with `THREADS=4` unless the row gives
another count. Times are wall
clock on a shared 15-core machine. Timing is at the slow corner for setup and the fast
corner for hold, with 5% OCV and 35/8 ps uncertainty, from the flow's own reports unless the
row says `signoff`.

| run | level | stage reached | WNS (ns) | TNS (ns) | hold (ns) | overflow | DRC | cells (um2) | utilization |
|---|---|---|---|---|---|---|---|---|---|
| bank, commit d1479fd | rsq_bank | placed | +0.090 | 0 | | | | 2507 | 48.2% |
| bank, commit d1479fd | rsq_bank | global route | +0.035 | 0 | +0.008 | 0 | | 2957 | 54.0% |
| bank, commit d1479fd | rsq_bank | routed, ECO, GDS | +0.051 | 0 | +0.001 | 0 | 0 | 2999 | 54.6% |
| bank, signoff --record | rsq_bank | SIGNOFF PASS | +0.047 | 0 | +0.001 | | 0 | 2999 | 54.6% |
| sequencer, commit 99f5ef6 | rsq_seq | placed | +0.051 | 0 | | | | 3337 | 47.2% |
| sequencer, commit 99f5ef6 | rsq_seq | global route | +0.024 | 0 | +0.008 | 0 | | 4056 | 56.7% |
| sequencer, commit 99f5ef6 | rsq_seq | routed, GDS | +0.028 | 0 | +0.004 | 0 | 1 | 4056 | 56.7% |
| sequencer, signoff --record | rsq_seq | SIGNOFF FAIL (structure, routing, clocks) | +0.023 | 0 | +0.004 | | 1 | 4056 | 56.7% |
| top, commit 99f5ef6 | rsq_top | placed (interim views) | +0.132 | 0 | | | | 1500 | 72.3% |
| top, commit 99f5ef6 | rsq_top | routed, ECO, GDS | -0.085 | -0.221 | -0.098 | 0 | 0 | 1847 | 72.9% |
| top, signoff --record | rsq_top | SIGNOFF FAIL (see record) | | | | | | | |
| sequencer, commit c115a06 | rsq_seq | global route | +0.033 | 0 | +0.007 | 0 | | 4029 | 56.4% |
| sequencer, commit c115a06 | rsq_seq | routed, ECO, GDS | +0.038 | 0 | +0.005 | 0 | 0 | 4029 | 56.4% |
| sequencer, signoff --record | rsq_seq | SIGNOFF FAIL (hold -1.8 ps, pending) | +0.038 | 0 | -0.0018 | | 0 | 4029 | 56.4% |
| top, commit c4f6124 | rsq_top | tree built | +0.020 | 0 | 0.000 | | | 1753 | 72.7% |
| top, commit c4f6124 | rsq_top | global route | -0.195 | -0.569 | -0.048 | 0 | | 1812 | 72.8% |
| top, commit c4f6124 | rsq_top | routed, ECO, GDS | -0.121 | -0.246 | +0.001 | 0 | 0 | | |
| top, signoff --record | rsq_top | SIGNOFF FAIL (see record) | -0.097 | | -0.0079 | | | | |
| bank, commit 5152a4d, THREADS=6 | rsq_bank | routed, ECO, GDS | +0.006 | 0 | +0.005 | 0 | 0 | 3123 | 54.5% |
| bank, signoff --record | rsq_bank | SIGNOFF PASS | +0.009 | 0 | +0.0052 | | 0 | 3123 | 54.5% |
| sequencer, commit 5152a4d, THREADS=6 | rsq_seq | routed, ECO, GDS | +0.028 | 0 | +0.012 | 0 | 0 | 4217 | 56.1% |
| sequencer, signoff --record | rsq_seq | SIGNOFF FAIL (only its stale pending hold rows) | +0.028 | 0 | +0.0117 | | 0 | 4217 | 56.1% |
| sequencer, signoff --record, rows removed | rsq_seq | SIGNOFF PASS | +0.028 | 0 | +0.0117 | | 0 | 4217 | 56.1% |
| top, commit 7182423 | rsq_top | global route | -0.245 | -0.544 | -0.236 | 0 | | 1872 | 72.9% |
| top, commit 7182423 | rsq_top | routed, ECO, GDS | -0.052 | -0.091 | +0.011 | 0 | 0 | 2058 | 73.2% |
| top, signoff --record | rsq_top | SIGNOFF FAIL (slack, clocks, electrical) | -0.052 | | +0.0007 | | 0 | 2058 | 73.2% |
| top, ECO at commit 0f07ebf | rsq_top | ECO, GDS | +0.031 | 0 | +0.010 | 0 | 0 | 2068 | 73.3% |
| top, signoff --record | rsq_top | SIGNOFF FAIL (electrical), clocks open | +0.031 | | +0.0011 | | 0 | 2068 | 73.3% |
| clean make signoff, 843789b to 0f07ebf, THREADS=5 | all | partitions SIGNOFF PASS, top stopped in ECO (DRT-1231) | | | | | | | |
| top ECO trial, commit aa66f48 on the closure's routed top | rsq_top | ECO, GDS | +0.028 | 0 | +0.011 | 0 | 0 | | |
| top ECO trial, signoff --record | rsq_top | SIGNOFF FAIL (clocks: 157 ps clock-pin slew at TT, port skew 0.0597 ns at FF) | +0.0279 | | +0.0005 | | 0 | | |
| clean make signoff, acfe941 to a33bdfc, THREADS=6, TOP_THREADS=10 | rsq_bank | routed, ECO, GDS | +0.006 | 0 | +0.005 | 0 | 0 | 3123 | 54.5% |
| clean, signoff --record | rsq_bank | SIGNOFF PASS | +0.0090 | 0 | +0.0052 | | 0 | 3123 | 54.5% |
| clean make signoff | rsq_seq | routed, ECO, GDS | +0.028 | 0 | +0.012 | 0 | 0 | 4217 | 56.1% |
| clean, signoff --record | rsq_seq | SIGNOFF PASS | +0.0284 | 0 | +0.0117 | | 0 | 4217 | 56.1% |
| clean make signoff | rsq_top | routed, ECO, GDS | +0.031 | 0 | +0.013 | 0 | 0 | 2029 | 73.2% |
| clean, signoff --record | rsq_top | SIGNOFF FAIL (a stale pending row; port skew open) | +0.0307 | 0 | +0.0009 | | 0 | 2029 | 73.2% |
| clean, signoff --record, pending rows of a33bdfc | rsq_top | SIGNOFF OPEN (port skew 0.0706 ns) | +0.0307 | 0 | +0.0009 | | 0 | 2029 | 73.2% |
| respin on the clean build, change B without delay | rsq_bank_respin | SIGNOFF PASS | +0.0088 | 0 | +0.0051 | | 0 | 3123 | |
| respin on the clean build | rsq_seq_respin | SIGNOFF FAIL (frozen: start is the final layout itself) | +0.0284 | | +0.0117 | | 0 | | |
| respin on the clean build, no frozen table | rsq_seq_respin | SIGNOFF PASS | +0.0284 | 0 | +0.0117 | | 0 | 4217 | |
| respin, change B with six delay inverters (a33bdfc) | rsq_bank_respin | SIGNOFF PASS | +0.0087 | 0 | +0.0051 | | 0 | 3123 | |
| respin on the clean build, no frozen table | rsq_top_respin | SIGNOFF OPEN (port skew, as the base) | +0.0305 | 0 | +0.0009 | | 0 | 2029 | |
| second make signoff, 64d291b, same build folder, THREADS=6 | all, both revisions | bank, sequencer and their respins SIGNOFF PASS; top and its respin SIGNOFF OPEN (port skew); every own check PASS | | | | | | | |
| clean make signoff on a new machine, ba9d264, THREADS=6 | rsq_bank | routed, ECO, GDS | +0.030 | 0 | +0.006 | 0 | 0 | 3124 | 54.5% |
| clean, signoff --record, and --release in a run of its own | rsq_bank | SIGNOFF PASS | +0.0324 | 0 | +0.0057 | | 0 | 3124 | 54.5% |
| clean make signoff on a new machine | rsq_seq | routed, ECO, GDS | +0.028 | 0 | +0.012 | 0 | 0 | 4217 | 56.1% |
| clean, signoff --record, and --release in a run of its own | rsq_seq | SIGNOFF PASS | +0.0284 | 0 | +0.0117 | | 0 | 4217 | 56.1% |
| clean make signoff on a new machine, TOP_THREADS=10 | rsq_top | routed | -0.008 | -0.008 | -0.152 | 0 | | | |
| clean, ECO at ba9d264 | rsq_top | stopped in the ECO stage (no place clear of the partitions for a repeater) | | | | | | | |
| ECO trials on the clean route, channel-path repeaters and fed branches | rsq_top | stopped in the second round (DRT-0222, then signal 11, then unrouted nets) | +0.006 | 0 | +0.004 | | | | |
| make signoff at e24b394, stopped in the ECO's third round | rsq_top | second round: port registers -35.2 to +31.1 ps | -0.018 | -0.023 | +0.001 | | | | |
| clean make signoff, d175c13 | rsq_top | routed, ECO, GDS | -0.016 | -0.018 | +0.015 | 0 | 0 | 2139 | 73.4% |
| clean, signoff --record | rsq_top | SIGNOFF FAIL (slack, electrical; port skew 0.0300 ns passes) | -0.0163 | | -0.0031 | | 0 | 2139 | 73.4% |
| respin on the clean build, d175c13 | rsq_bank_respin | SIGNOFF PASS | +0.0322 | 0 | +0.0056 | | 0 | 3124 | 54.5% |
| respin on the clean build, no frozen table | rsq_seq_respin | SIGNOFF PASS | +0.0284 | 0 | +0.0117 | | 0 | 4217 | 56.1% |
| respin on the clean build, frozen table and tool: rows (fcfd6ec's configuration) | rsq_seq_respin | SIGNOFF OPEN (frozen, goals) | +0.0284 | | +0.0117 | | 0 | 4217 | |
| respin on the clean build, no frozen table | rsq_top_respin | SIGNOFF FAIL (slack, electrical, as the base) | -0.0162 | | -0.0031 | | 0 | 2139 | 73.4% |
| top ECO trial of fcfd6ec on the clean route, THREADS=5 | rsq_top | signoff --only slack,clocks,electrical: setup met, port skew passes, hold and one slew open | +0.0036 | 0 | -0.0029 | | | | |
| clean build folder, top ECO at c570657, TOP_THREADS=10 | rsq_top | ECO, GDS (fourth round meets all; fifth round stopped on a Tcl return, fixed) | +0.004 | 0 | +0.015 | 0 | 0 | | |
| same, signoff --record | rsq_top | SIGNOFF FAIL (only two pending rows that no longer match) | +0.0039 | 0 | +0.0150 | | 0 | 2106 | 73.3% |
| make signoff at fb112b0, THREADS=6, TOP_THREADS=10 | rsq_bank, rsq_seq | SIGNOFF PASS (cached databases) | +0.0324, +0.0284 | 0 | +0.0057, +0.0117 | | 0 | 3124, 4217 | 54.5%, 56.1% |
| same | rsq_top | routed, ECO, GDS | +0.004 | 0 | +0.015 | 0 | 0 | 2106 | 73.3% |
| same, signoff --record, and --release in a run of its own | rsq_top | SIGNOFF PASS | +0.0039 | 0 | +0.0150 | | 0 | 2106 | 73.3% |
| same, respin, and --release in a run of its own | rsq_bank_respin | SIGNOFF PASS | +0.0322 | 0 | +0.0056 | | 0 | 3124 | 54.5% |
| same, respin | rsq_seq_respin, rsq_top_respin | SIGNOFF OPEN (frozen and goals refused by the sign-off command; top also levels); --release FAIL on them | +0.0284, +0.0040 | 0 | +0.0117, +0.0150 | | 0 | 4217, 2106 | |
| trial, top built again on abstracts with derated check arcs (0c211c1 plus the abstract-stage call), THREADS=10 | rsq_top | global route | -0.387 | -24.646 | -0.273 | 0 | | 1889 | 73.0% |
| same | rsq_top | stopped in the ECO stage's first round (1,655 routing violations) | -0.202 | -2.157 | -0.163 | | 1655 | | |
| make signoff at 0c211c1, THREADS=6, TOP_THREADS=10 | all, both revisions | as at fb112b0 (cached databases); flat_sta fails, views_sta passes; 6,343 s | | | | | | | |
| make signoff at 55276e3 (views with derated check arcs), THREADS=6, TOP_THREADS=10 | all, both revisions | bank, sequencer, top and respin bank SIGNOFF PASS; sequencer and top respins OPEN (tool: rows); flat_sta and the top's views_sta fail, model_margins passes; 7,324 s | +0.0324, +0.0284, +0.0039 | 0 | +0.0057, +0.0117, +0.0150 | | 0 | | |
| release runs at 55276e3, --release -j 4 or 5, each in its own folder | all six | bank, sequencer, top and respin bank SIGNOFF PASS; sequencer respin SIGNOFF FAIL (frozen, goals), top respin SIGNOFF FAIL (frozen, levels, goals) | | | | | | | |
| make at e44349f, THREADS=6, new machine | rsq_bank | routed, ECO, GDS | +0.048 | 0 | +0.009 | 0 | 0 | 3002 | 52.6% |
| same, signoff in a folder of its own | rsq_bank | every check passes but record | +0.0455 | 0 | +0.0093 | | 0 | 3165 | |
| make at 8ab969d, THREADS=6 (RTL as before, results as at 55276e3) | rsq_seq | routed, ECO, GDS | +0.028 | 0 | +0.012 | 0 | 0 | 4217 | 56.1% |
| make at 6c3a5aa (arbiter kept), THREADS=6 | rsq_bank | routed, ECO, GDS | +0.031 | 0 | +0.007 | 0 | 0 | 2982 | 52.4% |
| same, signoff --record | rsq_bank, rsq_seq | SIGNOFF PASS | +0.0400, +0.0284 | 0 | +0.0069, +0.0117 | | 0 | 3150, 4217 | 54.5%, 56.1% |
| respin on the 6c3a5aa bank, signoff --record | rsq_bank_respin | SIGNOFF PASS (change A 25 spare cells, B 14) | +0.0387 | 0 | +0.0068 | | 0 | 3150 | 54.5% |
| top of 5bad55f on the e44349f bank, TOP_THREADS=10 | rsq_top | routed; stopped in the ECO (sequencer gate enable) | -0.225 | -0.225 | -0.035 | 0 | 0 | | |
| top of 0bf2180 (enable OR trees rebuilt), same bank | rsq_top | ECO third round; stopped when the bank changed | +0.002 | 0 | +0.009 | | | | |
| top of 6c3a5aa and 7546cd0 | rsq_top | stopped in the ECO's first round (179 routing violations) | -0.064 | -0.069 | -0.060 | 0 | 179 | | |
| top of a2ba8ef (first ECO round at 5 ps) | rsq_top | stopped in the ECO's third round (123 routing violations) | +0.025 | 0 | -0.071 | | 123 | | |
| top of bda0be5 (scan order by arrival), TOP_THREADS=10 | rsq_top | ECO (four rounds), GDS | -0.039 | -0.039 | +0.013 | 0 | 0 | | |
| same, signoff | rsq_top | SIGNOFF FAIL (slack, clocks) | -0.0375 | | -0.0304 | | 0 | 1925 | |
| top of bc72c31 (gate taps, scan_out flop last) | rsq_top | ECO (four rounds), GDS | +0.019 | 0 | +0.007 | 0 | 0 | | |
| same, make signoff in a clean clone, THREADS=6 | rsq_bank, rsq_seq, rsq_top | bank and sequencer SIGNOFF PASS; top SIGNOFF FAIL (shift output hold at scan_out[7]) | +0.0188 (top) | | -0.0119 (top) | | 0 | 1960 | |
| top of d0a168f (scan_out hold session, last session run by hand) | rsq_top | ECO, GDS | +0.005 | 0 | +0.007 | 0 | 0 | 1960 | 72.5% with the partitions |
| same, signoff --record | rsq_top | SIGNOFF PASS | +0.0186 | | +0.0073 | | 0 | 1960 | 72.5% with the partitions |
| clean rebuild at 85459af, empty build folder, THREADS=6 | rsq_bank | stopped in the ECO route (DRT-1231) | | | | | | | |
| same at e699d10 (macro buffers in name order) | rsq_bank | stopped in the ECO route (DRT-1231, 135 violations after the retry) | | | | | | | |
| same at 50d54dd (new session after DRT-1231) | rsq_bank, rsq_seq | routed, ECO, GDS | +0.031, +0.028 | 0 | +0.007, +0.012 | 0 | 0 | | |
| same, top, TOP_THREADS=10 | rsq_top | global route | -0.181 | -0.418 | -0.057 | 0 | | 1890 | 73.0% |
| same, top | rsq_top | stopped in the ECO's third round (DPL-0033, moved repeaters) | | | | | | | |
| same at a916019, top | rsq_top | ECO (four rounds and the scan session), GDS | -0.010 | -0.010 | +0.014 | 0 | 0 | | |
| same, signoff --record | rsq_bank, rsq_seq, rsq_top | SIGNOFF PASS | +0.0389, +0.0284, +0.0089 | | +0.0069, +0.0117, +0.0137 | | 0 | 3150, 4217, 1954 | 54.5%, 56.1%, 72.5% with the partitions |
| same, make respin_signoff THREADS=4 | rsq_bank_respin | SIGNOFF PASS (change A 25 spare cells, B 14) | +0.0387 | | +0.0068 | | 0 | 3150 | 54.5% |
| same, make respin_signoff THREADS=4 | rsq_seq_respin, rsq_top_respin | SIGNOFF OPEN (frozen and goals refused by the sign-off command; top also levels) | +0.0284, +0.0089 | | +0.0117, +0.0137 | | 0 | 4217, 1954 | |
| top ECO at 449c7b0 (core input ports against the die's port reference), make signoff THREADS=6 TOP_THREADS=10 on the a916019 folder | rsq_top | ECO (four rounds and the scan session), GDS | -0.010 | -0.010 | +0.014 | 0 | 0 | | |
| same, signoff --record | rsq_bank, rsq_seq, rsq_top | SIGNOFF PASS | +0.0389, +0.0284, +0.0089 | | +0.0069, +0.0117, +0.0137 | | 0 | 3150, 4217, 1979 | 54.5%, 56.1%, 72.5% with the partitions |
| same, respin part | rsq_bank_respin | SIGNOFF PASS (change A 25 spare cells, B 14) | +0.0387 | | +0.0068 | | 0 | 3150 | 54.5% |
| same, respin part | rsq_seq_respin, rsq_top_respin | SIGNOFF OPEN (frozen and goals refused by the sign-off command; top also levels) | +0.0284, +0.0089 | | +0.0117, +0.0137 | | 0 | 4217, 1979 | |
| top ECO again at 28c83c4 (comment only), make finish picture LEVEL=rsq_top THREADS=10 | rsq_top | ECO, GDS: database, DEF and netlist equal 449c7b0's | -0.010 | -0.010 | +0.014 | 0 | 0 | | |

Records, newest first:

- [2026-12-26-flat-port-reference.rst](2026-12-26-flat-port-reference.rst): the top's core input ports timed in its ECO rounds against an estimate of flat timing's port reference, and one `make signoff` on the result
- [2026-12-25-clean-rebuild.rst](2026-12-25-clean-rebuild.rst): every level rebuilt from committed files in an empty build folder, the three faults of the flow it met and their mends, the sign-off runs and own checks on its databases
- [2026-12-25-top-close.rst](2026-12-25-top-close.rst): the mended top closed: scan chains stitched by clock arrival, local gates tapped beside them, the shift mode's output hold at scan_out, its sign-off and own checks
- [2026-12-25-mends.rst](2026-12-25-mends.rst): the RTL mends with their tests, every level built again, change A on a bank whose arbiter synthesis keeps, and the mended top stopped in its ECO stage
- [2026-12-24-release.rst](2026-12-24-release.rst): release 1.0, the `make signoff` at 55276e3 and the `--release` runs of all six configurations
- [2026-12-24-model-checks.rst](2026-12-24-model-checks.rst): the flat setup miss traced to views whose setup and hold arcs lack their level's derates, the derated views, and the trial top on derated abstracts
- [2026-12-24-top-signoff.rst](2026-12-24-top-signoff.rst): the top signed off after its ECO rounds read the extraction before the SDC, the views timed against sign-off, and the release runs of all six levels
- [2026-12-24-clean-build.rst](2026-12-24-clean-build.rst): a clean `make signoff` on a new machine, the top's clock repeaters on channel paths and the feeds that close its port skew
- [2026-12-23-closure-clean.rst](2026-12-23-closure-clean.rst): one clean `make signoff`, every level and every own check, with the figures of the README
- [2026-12-23-top-eco.rst](2026-12-23-top-eco.rst): the top's ECO stage with clock repeaters, a second hold round and the DRT-1231 retry
- [2026-12-23-respin.rst](2026-12-23-respin.rst): changes A and B on the routed bank, the bench through the ports, the respin of every level and its sign-off
- [2026-12-23-closure.rst](2026-12-23-closure.rst): partitions at their locked outlines, root gates at the partitions' clk pins, the top's feeds balanced, LVS and DRC clean at the top

- [2026-12-23-views.rst](2026-12-23-views.rst): the hand-off views and spare maps of the second pass, and why the SDC is written for each corner
- [2026-12-23-respin-patches.rst](2026-12-23-respin-patches.rst): change A with the eighth loss registered, change B's bench run, gate counts and the patched trees' bench runs
- [2026-12-23-second-pass.rst](2026-12-23-second-pass.rst): the sequencer rebuilt and the top rebuilt by make, with their sign-off runs and the own checks
- [2026-12-22-top-first-pass.rst](2026-12-22-top-first-pass.rst): the top to GDS and its first full sign-off run
- [2026-12-22-seq-signoff.rst](2026-12-22-seq-signoff.rst): the sequencer to GDS and its first full sign-off run
- [2026-12-22-bank-signoff.rst](2026-12-22-bank-signoff.rst): the bank to GDS, the ECO stage and its first passing sign-off
