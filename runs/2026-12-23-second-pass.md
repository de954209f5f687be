# Second pass: the sequencer rebuilt, the top rebuilt by make on the routed partitions

Every level was built by `make` with `THREADS=4` from the commits named below, on the
routed partitions' views, and judged with `signoff run signoff/NAME.toml --record`. The top
was first tried in scratch folders on the same views (trial figures below), and then built
from floorplan to GDS in `build/` in one `make finish LEVEL=rsq_top` run.

## What changed and why

| finding of the first pass | cause | change |
|---|---|---|
| sequencer M4 spacing fault at (38.03, 70.73) um | the upper descriptor macro's rd_out[0] sits 48 nm above its lower edge, against the lower macro's obstruction; rerouting the net gave the same fault | the two macros stand 0.48 um apart (flow/floorplan_seq.tcl) |
| 4 sequencer clock pins at 121 ps | a gated leaf reached 2 of its 6 registers over 35 um | the ECO stage gives register clock pins over 55 ps at the slow corner a leaf buffer of their own (flow/clock_leaves.tcl) |
| top pclk leaf at 0.55 ns | the tree's leaf stood 90 um from its 12 registers | the same leaf repair right after the top's tree |
| top wake checks -0.07 ns at sign-off, -0.18 ns at the tree estimate | each die-port wake term entered a slow input of an OR4x1 (151 ps at SS) or sat behind an OR5 | before placement each enable's last OR is split, so the port term enters an OR2 right before its gate (flow/floorplan_top.tcl) |
| top scan hop -0.085 ns | a bank's chain end (BUFx2) drove 56 fF across the die; nothing limits slew at a partition's input pin, so repair left it | a BUFx6f at each partition scan_out and a repeater every 40 um (flow/cts_top.tcl) |
| 15 top port registers 0.21 ns early | the two always-on local clock gates were sinks of the early macro tree beside the root gates | each is moved to the register-tree net that puts its registers at the mean |
| top hold -0.098 ns, hold repair left out | repair at global route ran 45 minutes on global-route parasitics, and crashed the legalizer on the placement estimate | hold is repaired at the tree stage and in the ECO stage on the extracted routing |
| top VSS drop 5.9% in the west gap | the VSS M7 strap overhung the end of the gap's M6 pieces and got no via | M7 at a 5.4 um pitch with a pair in each edge strip, the top grid 0.5 um from the partitions |
| crossings: no bound on clk to the APB scan inputs | a false path | a one-cycle crossing bound with no hold check |

Two trials were dropped: repeaters on the wake wires themselves (at the tree estimate
-82 ps against +24 ps for the split alone), and hold repair with a 30 ps margin at the tree
stage (RSZ-0060, the buffer limit, after 3,191 buffers).

## Bank

The ECO stage's new steps found nothing on the bank, and its rerun gave a byte-identical
final DEF, netlist, LEF and three views, so the record of 2026-12-22 (SIGNOFF PASS) stands.

## Sequencer

Rebuilt from the floorplan at commit c115a06. `signoff run signoff/rsq_seq.toml -j 4
--record`: SIGNOFF FAIL on one item. Hold misses by 1.8 ps at the fast corner on 4 of
10,821 endpoints, all command inputs (`cmd_data[254]` to `u_front.port_opcode[6]` and three
like it, minimum input delay 0), which the ECO stage's own fast-corner timing read at
+0.005 ns. The rows stand in `signoff/pending`. The routing and clock-slew groups failed in
that run only because their pending rows no longer matched a miss, and the rows are removed.

| figure | first pass | this pass |
|---|---|---|
| setup WNS, slow (ns) | +0.023 | +0.038 |
| hold WNS, fast (ns) | +0.004 | -0.0018 |
| router markers | 1 | 0 |
| clock pin slew, typical (ps) | 121 | 33 |
| IR drop | 0.67% | 0.69% |
| power, workload (mW) | 8.25 | 8.27 |
| cells (placed) / cell area (um2) | | 24,091 / 4,029 |
| utilization (signoff's count) | 56.7% | 56.4% |
| DRC (deck), LVS | 0, pass | 0, pass |

## Top

Built by `make finish LEVEL=rsq_top THREADS=4` at commit c4f6124 on the routed partitions
in `build/`. The finishing stage was then run again after commit 785ac0b: KLayout had read
the partitions' LEFs by a relative path from the DEF's folder, found none, and put the three
mirrored bank copies one bank size off their place in the GDS. The database, netlist and
parasitics of that rerun are the same. `signoff run signoff/rsq_top.toml -j 14 --record`
on it:

| group | result |
|---|---|
| lock, size, structure, design, crossings, equiv, placement, bench, electrical, parasitics, corners, grid, rtl, coverage, macros, gatesim, routing, power, exceptions, constrained, sdc, mutants, ir | pass |
| slack | setup -0.097 ns on 3 wake gating checks (cmd2_valid, pw0_valid, pw2_valid); hold -0.0079 ns on 307 partial-write inputs at FF |
| clocks | 3 pclk clock pins at up to 96 ps (limit 60); 16 port registers, the event registers, up to 68 ps after the mean (limit 59) |
| lvs | the top GDS draws rsq_seq differently from its library: the stream step adds each partition's standard cells into the kit's cells of the same name, so their shapes appear two or three times |
| drc | the same cell difference; the deck ran on 122 of the die's 609 windows and left no judged marker |
| levels | the bank's GDS file was written again by its finishing stage and has no run of its own yet; the sequencer's run fails |

SIGNOFF FAIL: 24 groups passed; drc, lvs and levels failed, slack and clocks open (their
misses stand in `signoff/pending`). The run took 37 minutes, most of it the deck.

Before and after, from the sign-off runs:

| figure | first pass | this pass |
|---|---|---|
| setup WNS, slow (ns) | -0.085 (scan hop) | -0.097 (wake checks) |
| scan hop bank 2 to sequencer (ns) | -0.085 | +0.038 (flow's final report) |
| hold WNS, fast (ns) | -0.098, 414 endpoints | -0.0079, 307 endpoints |
| pclk clock pin slew (ps) | 543 | 96 |
| port registers over the skew limit | 15, up to 214 ps early | 16, up to 68 ps late |
| IR drop VDD / VSS | 1.47% / 5.92% | 0.87% / 0.34% |
| crossings, electrical | fail | pass |

Flow figures by stage are in `reports/rsq_top_flow.txt`. Global route again read setup
much worse than extraction (-0.195 ns against -0.107 ns routed and extracted), and the run
went on to detailed routing as `flow/grt_top.tcl` allows.

## Own checks on this pass

- Scan shift, `make scan_shift LEVEL=rsq_top` on the final databases: PASS, 8 chains,
  21,227 flops through all levels, each stream out after exactly the traced length.
- IR split, `scripts/ir_split.py`: PASS. VDD bank 0.51%, sequencer 0.69%, top 0.87%, top
  plus worst partition 1.56%. VSS 0.54%, 0.56%, 0.34%, 0.90%.
- Flat timing, `make flat_sta`: FAIL. func/SS setup -0.162 ns (cmd2_valid to the
  sequencer's root gate, 65 ps worse than the top's own run on the sequencer's view; the
  paths behind the difference have not been read yet), func/FF hold -0.004 ns (sequencer to bank 2);
  shift mode passes at both corners. The port-register clock check fails: bank 3's port
  registers arrive 148 ps after the sequencer's at SS (101 ps at FF), limit 60 ps.
- Idle power, `make idle_power` on this pass's final netlists with their typical
  parasitics: PASS, 1.092 mW idle against 43.80 mW under the workload, 2.5% (limit 15%).
- `make ci` on a clean clone of commit a5c27f3 with an empty HOME: 10 passed, 837 s.

## Not done in this pass

- The stream step's fix (copy each partition GDS under its own cell mapping), and with
  it LVS and the deck's cell check at the top.
- The wake gating checks at the top, the sequencer's 1.8 ps and the top's 7.9 ps hold
  misses, the three pclk clock pins, the event registers' port skew, and the feeds to
  the far banks, which arrive up to 148 ps after the sequencer in flat timing.
- A new sign-off run of the bank on its rewritten GDS file.
