# Hastings-RSQ

Hastings-RSQ is the split-K reduction sequencer of one GPU cluster. Each of the
cluster's four cores leaves a partial FP32 tile in the staging memory of the bank
beside it. The sequencer runs each chain's passes in the order its descriptor gives,
so the running sum moves from bank to bank over the top's spine and the last bank
drains the result to the L2. Sums are formed in a fixed order, so results are bitwise
reproducible. The block runs at 850 MHz (1.176 ns) in ASAP7: four bank partitions
(`u_bank0` to `u_bank3`), a sequencer partition (`u_seq`) and the top, with 18 SRAM
macros.

![Top floorplan](runs/pictures/rsq_top.png)

The specification is [doc/plan.rst](doc/plan.rst) (floorplan, clocking, budgets),
[doc/interface.rst](doc/interface.rst) (ports, commands, registers, ordering rules) and
[doc/design_review.rst](doc/design_review.rst) (review findings and their tests). The notes for
chip integration are [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/README.md).

## Targets and results

The RTL was mended after release 1.0 (a region posted again read before its write-back,
the APB read data and `CORE_STATUS[0]` across a short core reset), so every level was built
again from synthesis (runs/2026-12-25-mends.rst, runs/2026-12-25-top-close.rst). Then every
level was built again from committed files in an empty build folder at a916019
(runs/2026-12-25-clean-rebuild.rst). At 449c7b0 the top's ECO rounds time its core input
ports against flat timing's port reference, and one `make signoff THREADS=6 TOP_THREADS=10`
in that folder built the top's ECO and finishing stages again and ran every sign-off run and
own check of both revisions (runs/2026-12-26-flat-port-reference.rst). The figures below come
from that run. Setup and hold are the func mode's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.176 ns, 35 ps uncertainty | bank +0.0389 ns, sequencer +0.0284 ns, top +0.0089 ns | `signoff run` per level |
| hold at FF | 8 ps uncertainty | bank +0.0069 ns, sequencer +0.0117 ns, top +0.0137 ns | `signoff run` per level |
| sign-off verdict, base | SIGNOFF PASS | bank, sequencer and top PASS | `signoff run` per level |
| sign-off verdict, respin | SIGNOFF PASS | bank PASS (setup +0.0387 ns, hold +0.0068 ns, equivalent to the patched RTL, no instance added, removed, moved or resized); sequencer and top OPEN only on the frozen check and its goals, which the sign-off command refuses for a database equal to its base (`tool:` rows), and the top's levels check that follows the sequencer's verdict; top respin setup +0.0089 ns, hold +0.0137 ns | `signoff run signoff/LEVEL_respin.toml` |
| outline | bank 8,130 to 8,440 um2, sequencer 8,105 to 8,410 um2, top at most 62,700 um2 | 8,340, 8,294 and 60,950 um2 | `signoff run` (goals) |
| throughput, four interleaved chains | at least 3.5 beats/cycle | 3.565 | bench `workload`, every level's sign-off run |
| bench at every level | all runs pass | every run passes at every level, on RTL and on the final netlists (gatesim) | `signoff run` per level |
| mutants | 26/30 and 14/20 | bank 30/30, 20/20; sequencer 30/30, 20/20; top 27/30, 20/20 | `signoff run` per level |
| coverage | 90% of lines and branches | bank and sequencer 100% and 100%, top 99.86% and 99.73% | `signoff run` per level |
| port skew | 0.0588 ns at each level | bank 0.0380 ns, sequencer 0.0160 ns, top 0.0336 ns | `signoff run` per level |
| port-register clocks, partitions against the top | within 60 ps (own check) | within 49 ps at SS and 31 ps at FF | `scripts/flat_sta.tcl` |
| flat timing | met in both modes at SS and FF | met: func setup +0.004 ns (SS) and +0.230 ns (FF), hold +0.021 ns (SS) and +0.005 ns (FF); shift setup +0.899 ns (SS) and +1.038 ns (FF), hold +0.021 ns (SS) and +0.005 ns (FF), with every register behind a clock gate timed; the respin the same to the picosecond | `scripts/flat_sta.tcl` |
| views against sign-off | within 1 ps (own check) | not met at the top at SS: setup +0.0051 ns on the views against sign-off's +0.0089 ns (FAIL); every other level and corner agrees in the func mode; the respin the same, the top's views +0.0048 ns at SS (FAIL) | `scripts/views_sta.tcl` |
| views' check arcs against derated margins | within 1 ps (own check) | PASS at every level, slow and fast views, both revisions | `scripts/model_margins.tcl` |
| clock-buffer and pin slew | 0.32 ns (Liberty) | met at every level; top worst 0.3130 ns at SS (`pin_buffer_u_bank2_scan_in_0_/A`) | `signoff run` per level |
| utilization | bank 53%, sequencer 54% (sizing target) | bank 54.5%, sequencer 56.1% with the hold buffers of the 15 ps ECO margin; top 72.5% with the partitions | `signoff run` |
| top channels | plain channels at most 12 um | 10.10 um channels, gaps 11.03 and 10.96 um beside the sequencer, no global-route overflow | `make floorplan LEVEL=rsq_top` |
| IR drop | partition 1.5%, top 1.0%, sum 2.5% | bank 0.71%, sequencer 0.67%, top 0.69%; top plus worst partition 1.36% | `signoff run` per level, `scripts/ir_split.py` |
| idle power | at most 15% of full load | 3.0% (1.35 of 45.30 mW, standard cells), and 3.0% (1.35 of 45.31 mW) on the respin | `scripts/idle_power.py` |
| SLVT share | at most 35% per level | bank 2.0%, sequencer 4.6%, top 2.2% of final cells | `scripts/vt_share.tcl` |
| spare cells | 2% of cell area, a group in every 25 um square | bank 4.40%, sequencer 3.17% of placed cell area | `scripts/check_floorplan.tcl` |
| change A / change B (respin) | at most 30 spare cells each | A 25 (3 flops, 22 gates), B 14 (1 flop, 7 gates, 6 delay inverters) on the routed base bank, no instance added, removed, moved or resized | `make respin` |
| scan | full scan, chains shift whole | bank 2 chains (3,471 flops), sequencer 8 chains (5,173), and the top's 8 chains whole through the partitions, on the final databases | `scripts/scan_shift.tcl` |
| layers | partitions M1 to M6, top M1 to M7 | as set in the flow | `flow/common.tcl` |

## Status

The design is not signed off. One `make signoff THREADS=6 TOP_THREADS=10` run at 449c7b0
(runs/2026-12-26-flat-port-reference.rst) gave SIGNOFF PASS for the bank, the sequencer, the
top and the respin bank, on databases that `make` built stage by stage from committed files:
the partitions and the top up to its route are those of the empty-folder build at a916019
(runs/2026-12-25-clean-rebuild.rst), which make kept by their stage keys, and the top's ECO
and finishing stages are new. 28c83c4 changes only a comment in the top's ECO script; built
again at 28c83c4, the top's ECO and finishing stages gave the same database, DEF and
netlist, so the run's results stand for it. Its verdict line is
`make signoff: FAIL: views_sta respin_signoff views_sta_respin`. These misses stand in
`signoff/pending`:

- The views comparison (`scripts/views_sta.tcl`) fails at the top's slow corner: the top
  timed on its views reads setup +0.0051 ns against its sign-off's +0.0089 ns, and the
  respin's views +0.0048 ns. Every other level and corner agrees within 1 ps.
- The sequencer's and the top's respins are SIGNOFF OPEN on the frozen check and its goals,
  which the sign-off command refuses for a database equal to its base (`tool:` rows); the
  top's levels check follows the sequencer respin's verdict.

Every other own check passes on both revisions, flat timing included (hold +0.005 ns at FF,
setup +0.004 ns at SS). The top's later ECO rounds now time the core input ports against an
estimate of flat timing's port reference, the register nearest the mean clock arrival of all
the die's registers. No `--release` run was made on this base.

## Release 1.0

Release 1.0 is commit 50053a2, whose message begins "Release 1.0". Its figures come from
`make signoff THREADS=6 TOP_THREADS=10` in a clean clone of 55276e3 (7,324 s), then
`signoff run signoff/NAME.toml --release` for each of the six configurations, each in a run
of its own (runs/2026-12-24-release.rst). The release commit changes only records and
documents (runs/, README.md, doc/integration.rst and the reasons of two `signoff/pending`
rows, one changed and one new, of own checks).

| configuration | `make signoff` | `--release` |
|---|---|---|
| rsq_bank | SIGNOFF PASS | SIGNOFF PASS |
| rsq_seq | SIGNOFF PASS | SIGNOFF PASS |
| rsq_top | SIGNOFF PASS | SIGNOFF PASS |
| rsq_bank_respin | SIGNOFF PASS | SIGNOFF PASS |
| rsq_seq_respin | SIGNOFF OPEN (frozen, goals) | SIGNOFF FAIL (frozen, goals) |
| rsq_top_respin | SIGNOFF OPEN (frozen, levels, goals) | SIGNOFF FAIL (frozen, levels, goals) |

Standing open at release:

- The sequencer's and the top's respins: the frozen check and its placement goals, which
  the sign-off command refuses for a database equal to its base (`tool:` rows); the top's
  levels check follows the sequencer respin's verdict. Both databases equal their bases
  byte for byte (`make respin_levels`).
- Flat timing: func SS setup -0.009 ns (TNS -0.058 ns) on `u_spine.data_q[442]` into bank
  1; the top's sign-off reads +0.0039 ns on abstracts whose check arcs lack the
  partitions' derates.
- The top timed on the hand-off views: setup -0.0116 ns at SS against sign-off's +0.0039
  ns, for the same reason; hold agrees (+0.0150 ns at FF).

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a
failing test. The wake terms keep their same-cycle path from the die ports, since the
interface specifies that a transfer which wakes a partition waits exactly one cycle. Their
gating checks are met in the layout: each partition's root gate now stands at the
partition's clk pin, at the end of an ungated feed (doc/plan.rst, wake budget).

| level | cells, synthesized | cell area, final (um2) | die (um) | core (um) | utilization |
|---|---|---|---|---|---|
| rsq_bank | 16,035 | 3,150 | 87.75 x 95.04 | 85.59 x 92.88 | 54.5% (target 53%) |
| rsq_seq | 17,959 | 4,217 | 87.26 x 95.04 | 85.10 x 92.88 | 56.1% (target 54%) |
| rsq_top | 7,028 | 1,979 | 292.79 x 208.17 | 290.63 x 206.01 | 72.5% with the partitions |

Cell area and utilization are the sign-off command's figures, except the top's utilization:
its cell area and the partitions' 41,447 um2 (the flow's placement figure) over its core
area. The bank's are those of the mended RTL, whose arbiter synthesis keeps as a module of
its own for change A.

Known open items:

- Thin margins: flat setup at SS is met by 4 ps and flat hold at FF by 5 ps, the top's
  sign-off setup by 8.9 ps, and the top's worst pin slew is 0.3130 ns against 0.32 ns.
- The top's later ECO rounds time the core input ports against an estimate of flat timing's
  port reference (`flow/eco_top.tcl`, FLAT PORT REFERENCE). No top register follows the
  die's mean clock arrival at both corners, so these paths' hold is timed about 10 ps early
  at FF, and the estimate itself lay 2.5 ps (FF) and 9.8 ps (SS) before flat timing's mean
  (runs/2026-12-26-flat-port-reference.rst). The estimate leaves out the macros' clock pins,
  which flat timing counts.
- `make signoff` carries on after a failing step, and its later steps depend on the final
  stages, so a failed stage is built again there at the default thread count (the top's ECO
  stage, in the clean rebuild). Two stages were run twice and compared: the bank's tree
  stage at `THREADS=6` (byte-identical) and the top's ECO and finishing stages at
  `THREADS=10` (identical databases, DEF and netlist; the GDS and SPEF differ only in their
  dates). No other stage was checked for repeatability.
- `CORE_STATUS[0]` is held 24 clk cycles past the force-open window, which covers two
  periods of the rated 100 MHz `pclk` and the synchronizer's uncertainty. A slower `pclk`
  could miss a minimum core reset. An APB write to `DRN_CREDIT` that fails across a core
  reset may already have changed the reload value (doc/interface.rst).
- Hand-made mutants of the mends that survive the bench, since no port shows them within
  the specified status lag: the status held 28 cycles instead of 24, the status starting
  one cycle later, and the two redundant clear and set terms of `req_stale_q`; in the
  bank, three mutants of `row_busy` that only add stall cycles. `make sim` checks
  `row_busy` against the pipeline stages in every active cycle, but the sign-off bench
  cannot reach inside the design, so that assertion runs only there.
- The partitions' abstracts, on which the top is built and signed off, lack the
  partitions' own derates in their setup and hold arcs (11.0 to 30.4 ps of setup, median
  15.9 ps, on the bank at SS, runs/2026-12-24-model-checks.rst).
  On the base of 449c7b0 they show at the top's worst setup: on the views, whose partition
  arcs carry the derates, the top reads +0.0051 ns at SS against sign-off's +0.0089 ns, so
  `make views_sta` fails there; flat timing meets setup by 0.004 ns at SS.
- The respins of the sequencer and the top stay SIGNOFF OPEN on the frozen check and its
  goals (`tool:` rows); the sequencer respin's frozen check was tried again with signoff 1.6d
  and is still refused.
- The partitions' ECO stage and every level's finishing stage still read the SDC before the
  extraction, so their port delays count from a register chosen on the unextracted tree
  and their own reports can differ from sign-off's on port paths (at 449c7b0 the top's
  finishing report reads setup -0.010 ns where sign-off reads +0.0089 ns). Only the top's later ECO rounds
  read the extraction first. The partitions were left alone so that their signed-off
  databases keep their stage keys.
- The tree stage still leaves the chain ends out of its port-register balancing, so the ECO
  stage alone brings them to the mean.
- After DRT-1231 the ECO stage starts again in a new session with the named pin's net
  unrouted (`flow/eco_route.tcl`). The clean rebuild's bank took that path once; the path
  in the top's later rounds has not run in a build.
- Change B delays `eco_out[0]` through six spare inverters for hold at the top's status
  register, which leaves 0.108 ns of setup through the change on the mended base (slow
  corner, extracted).
- Utilization is over the sizing targets (bank 54.5% against 53%, sequencer 56.1% against
  54%) by the hold buffers of the 15 ps ECO margin. The locked outline goals pass.
- Three top-level mutants survive, and no test within the specification can show them
  at a port. The mutant bars are met.
  - Step generator 0's prefetch flag `next_full` and the ERR_STATUS pulse register
    `err_q`, each without its reset. The reset run takes a core reset of the 4-cycle
    minimum while every prefetch flag is set and errors are in flight, and either
    register still clears two cycles before that reset ends, because the registers
    feeding it are reset. A 2-cycle core reset, half the minimum, shows the `err_q`
    mutant as a stale ERR_STATUS bit.
  - Bank 3's root gate held open through its test enable. A bank reports idle only when
    no register of it would change, so the extra edges change nothing, and
    `BANK3_STATUS[3]` shows the gate's enable rather than its clock. The bench probes
    nothing inside the design. The idle power check sees this mutant.
- Change A's turn after eight losses cannot be reached from the ports, so the bench
  checks its effects at the ports only, and its loss counter's reset survives as a mutant.
- The four-state run on netlists starts unreset data registers from four start states
  (zeros, ones, two seeds) rather than X, since gate-level X pessimism at reconvergent
  decode otherwise reports unknowns that cannot occur. The RTL run is fully four-state.
- The views comparison covers the functional mode only: in the shift mode the kit's own
  sequential Liberty passes no rising edge through a clock gate held by its test enable,
  so the views drop the gated registers from shift timing (doc/integration.rst).

## Building and testing

The test command is `make ci`. It runs, for each level, the sign-off command's lock,
design, bench, coverage and mutant checks, and beside them the flow of the bank
through placement, `signoff run --early` on every level and the floorplan check.
`.ci/run` installs what it needs and calls it.

| command | what it does |
|---|---|
| `make ci` | the test command above |
| `make sim` | all testbench runs on the RTL (Verilator), with the workload's throughput and the assertions that `tb/rsq_tb_checks.sv` binds into the banks |
| `make model` | the two Murphi models (needs the Debian package `rumur`); not in CI |
| `make place LEVEL=rsq_bank` | one level up to a stage: `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `finish`, `abstract` |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's own checks, then the respin of every level with its sign-off runs, scan shift, four-state run, SLVT share, flat timing and idle power, and the views of both revisions timed against their sign-off runs and compared with their derated margins; not in CI |
| `make respin` | the metal-only respin of the bank: change A and then change B on the routed base bank, their timing, GDS, SPEF, views and scan shift, in `build/respin/rsq_bank/`; `RESPIN_BASE=DIR` takes the base from another folder |
| `make respin_levels` | `make respin`, then the sequencer's respin (a copy of its base) and the top's (its base database finished again on the respin partitions), with scan shift at each level; `RESPIN_SEQ_BASE` and `RESPIN_TOP_BASE` name other bases |
| `make respin_signoff` | `make respin_levels`, then `signoff run signoff/LEVEL_respin.toml` at each level; also the last step of `make signoff` |
| `make eco_sim_a`, `make eco_sim_b`, `make eco_sim_ab` | all testbench runs on a copy of the sources with change A, change B or both applied |
| `make views` | hand-off views of every level (GDS, LEF, Liberty, netlists, SPEF and SDC for each corner) and the spare-cell maps, in `build/views`; `REVISION=respin` takes `build/respin/LEVEL/9_final.odb`; also run by `make signoff`; not in CI |
| `make views_sta` | the views of `REVISION` timed in OpenSTA against the sign-off runs of the same revision, functional mode, each corner; also run by `make signoff` |
| `make model_margins` | the setup and hold arcs of the views of `REVISION` against the derated margins of each level's own session, slow and fast corners; also run by `make signoff` |
| `make spare_map` | the spare-cell maps alone, marking the cells that changes A and B take in the respin build |

`LEVEL` is `rsq_bank`, `rsq_seq` or `rsq_top`; the top is built on the partitions'
routed abstracts, which make builds first. `THREADS` (default 4) pins the thread
count (the bank's tree stage and the top's ECO and finishing stages, each run twice at one
count, gave identical databases; no other stage was compared); `TOP_THREADS` (default `THREADS`) sets the
top's count in `make signoff`. Each stage is keyed by the content of its
inputs, so make redoes a stage only when a script, source or setting behind it
changed. Point `build/` at a cache folder to keep results between checkouts.

Tools needed, as installed on the build machine: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`),
tcllib, and `rumur` for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Own checks

The sign-off command does not trace scan chains, check four-state behaviour after
reset, time the levels flat or measure some targets, so these scripts do. Each was
seen to fail on a bad input.

| script | checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers against the plan |
| `scripts/scan_shift.tcl` | a shift simulation through every chain |
| `scripts/xprop.sh` | a four-state Icarus run in which no control output is unknown after reset (netlists from four flop start states) |
| `scripts/idle_power.py` | standard-cell power of the idle run against the workload, at most 15% |
| `scripts/vt_share.tcl` | SLVT share of cells per level |
| `scripts/flat_sta.tcl` | flat timing of the three levels together, both corners and modes, with the kit's clock gates read from a copy that passes both clock edges when ENA or SE is held at 1, as sign-off reads them. In every run each register is clocked on both edges, and in each level the registers behind clock gates end timed paths unless all their inputs are constant. In the functional mode the mean clock arrival at each level's port registers may differ by at most 60 ps between the top and any partition |
| `scripts/views_sta.tcl` | the hand-off views (netlist, SPEF, functional SDC of each corner, partition Liberty) timed in OpenSTA, worst setup and hold within 1 ps of the sign-off run at each level and corner |
| `scripts/model_margins.tcl` | each view's setup and hold arcs against the margins that the level's own session gives with its SDC's derates, at most 1 ps apart (an arc that matches the session neither with the derates nor without them is named and left out) |
| `scripts/ir_split.py` | the IR drop split from the sign-off runs, each partition within 1.5%, the top within 1.0% and the top plus the worst partition within 2.5% |
