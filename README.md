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

Figures come from one `make signoff THREADS=6 TOP_THREADS=10` in a fresh clone of commit
d175c13 on an empty build folder (runs/2026-12-24-clean-build.rst): every level built by
`make` and judged by `signoff run signoff/NAME.toml --record`, then the respin built and
judged in the same invocation. Setup and hold are the func mode's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.176 ns, 35 ps uncertainty | bank +0.0324 ns, sequencer +0.0284 ns, top -0.0163 ns (2 endpoints, pending) | `signoff run` per level |
| hold at FF | 8 ps uncertainty | bank +0.0057 ns, sequencer +0.0117 ns, top -0.0031 ns (1 endpoint, pending) | `signoff run` per level |
| sign-off verdict, base | SIGNOFF PASS | bank PASS, sequencer PASS, top FAIL on slack and electrical (`signoff/pending`) | `signoff run` per level |
| sign-off verdict, respin | SIGNOFF PASS | bank PASS (setup +0.0322 ns, hold +0.0056 ns, equivalent to the patched RTL, no instance added, removed, moved or resized), sequencer PASS, top FAIL on the base top's slack and electrical misses; with frozen tables and `tool:` rows, sequencer OPEN | `signoff run signoff/LEVEL_respin.toml` | `signoff run signoff/LEVEL_respin.toml` |
| outline | bank 8,130 to 8,440 um2, sequencer 8,105 to 8,410 um2, top at most 62,700 um2 | 8,288, 8,294 and 60,725 um2 | `signoff run` (goals) |
| throughput, four interleaved chains | at least 3.5 beats/cycle | 3.565 | bench `workload`, every level's sign-off run |
| bench at every level | all runs pass | every run passes at each level, on RTL and on the final netlists (gatesim) | `signoff run` per level |
| mutants | 26/30 and 14/20 | bank 30/30, 20/20; sequencer 30/30, 20/20; top 27/30, 20/20 | `signoff run` per level |
| coverage | 90% of lines and branches | bank and sequencer 100% and 100%, top 99.9% and 99.7% | `signoff run` per level |
| port skew | 0.0588 ns at each level | bank 0.0367 ns, sequencer 0.0160 ns, top 0.0300 ns | `signoff run` per level |
| port-register clocks, partitions against the top | within 60 ps (own check) | means within 45 ps at SS and 30 ps at FF (the top later than the partitions) | `scripts/flat_sta.tcl` |
| flat timing | met in both modes at SS and FF | FAIL: func SS setup -0.029 ns (spine into bank 1), func SS hold -0.005 ns and FF hold -0.006 ns (`pw2_valid` into `u_aon.clk_on_q[2]`), shift met (pending) | `scripts/flat_sta.tcl` |
| clock-buffer and pin slew | 0.32 ns (Liberty) | partitions met; top one pin at 0.3339 ns at SS (pending) | `signoff run` per level |
| utilization | bank 53%, sequencer 54% (sizing target) | bank 54.5%, sequencer 56.1% with the hold buffers of the 15 ps ECO margin; top 73.4% with the partitions | `signoff run` |
| top channels | plain channels at most 12 um | 10.10 um channels, gaps 11.05 and 10.97 um beside the sequencer, no global-route overflow | `make floorplan LEVEL=rsq_top` |
| IR drop | partition 1.5%, top 1.0%, sum 2.5% | bank 0.64%, sequencer 0.69%, top 0.77% (VDD); top plus worst partition 1.46% (VDD) | `signoff run` per level, `scripts/ir_split.py` |
| idle power | at most 15% of full load | 3.3% (1.53 mW against 45.77 mW, final netlists with parasitics); respin 3.3% | `scripts/idle_power.py` |
| SLVT share | at most 35% per level | bank 2.0%, sequencer 4.6%, top 2.3% of final cells | `scripts/vt_share.tcl` |
| spare cells | 2% of cell area, a group in every 25 um square | bank 3.16%, sequencer 3.17% of placed cell area | `scripts/check_floorplan.tcl` |
| change A / change B (respin) | at most 30 spare cells each | A 29 (3 flops, 26 gates), B 14 (1 flop, 7 gates, 6 delay inverters) on the routed base bank, no instance added, removed, moved or resized | `make respin` |
| scan | full scan, chains shift whole | bank 2 chains (3,430 flops), sequencer 8 chains (5,173), top 8 chains (2,328 of its own, through the partitions in 2,718 cycles) on the final databases; every chain of the respin shifts whole at all three levels | `scripts/scan_shift.tcl` |
| layers | partitions M1 to M6, top M1 to M7 | as set in the flow | `flow/common.tcl` |

## Status

The block is not signed off. One `make signoff` on a clean checkout rebuilt every level.
The bank and the sequencer pass their sign-off runs (SIGNOFF PASS), and `signoff run
--release` passed at both on the same databases. The top's port skew, open after four
attempts on the earlier build, now passes (0.0300 ns against 0.0588 ns), because the ECO
stage feeds the branches of late port registers again on the routed extraction. That
change costs the top three small misses, and the top is SIGNOFF FAIL on them:

- setup -0.0163 ns at SS on two spine paths into bank 1, because the new feeds load the
  delay chain behind the clk port and the top's tree lands 24 ps later against the
  partition feeds,
- hold -0.0031 ns at FF on one APB input (`apb_pwdata[0]`), which the ECO stage's own
  extraction read at +0.015 ns,
- one pin at 0.3339 ns of slew at SS (limit 0.32 ns), the input of the ECO stage's buffer
  at bank 2's `scan_in[1]`.

Since that run the ECO stage gives each tapped net one BUFx12f, shared by every branch fed
from it, and taps no net behind a BUFx4 (commit fcfd6ec). On the same routed top, an
ECO trial with `THREADS=5` judged by `signoff run --only slack,clocks,electrical` then read
setup +0.0036 ns at SS with port skew passing, and the hold and slew misses unchanged
(-0.0029 ns, 0.3336 ns). No full `make signoff` has been run on that change. The hold and
slew misses stand in `signoff/pending` with their causes. Of the own checks, flat timing fails on
the same late tree (func SS setup -0.029 ns, hold -0.005 ns at SS and -0.006 ns at FF on
`pw2_valid`), and scan shift, the four-state runs, the floorplan check, the SLVT share and
the IR split pass. The respin bank (changes A and B in metal) and the respin sequencer pass their sign-off
runs, and the top's respin, which keeps the base database, fails on the same misses. On
the respin, scan shift, the four-state run and the SLVT share pass, and flat timing and
idle power give the base's figures (flat timing fails, func SS setup -0.029 ns and hold -0.005 ns; idle power 3.3%). `make signoff` ended `make signoff: FAIL: signoff-rsq_top flat_sta respin_signoff flat_sta_respin` after 8,305 s. No release has been made,
since the top is not signed off and the release runs of the top and the respin did not fit
in this pass.

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a
failing test. The wake terms keep their same-cycle path from the die ports, since the
interface specifies that a transfer which wakes a partition waits exactly one cycle. Their
gating checks are met in the layout: each partition's root gate now stands at the
partition's clk pin, at the end of an ungated feed (doc/plan.rst, wake budget).

| level | cells, synthesized | cell area, final (um2) | die (um) | core (um) | utilization |
|---|---|---|---|---|---|
| rsq_bank | 15,842 | 3,124 | 87.21 x 95.04 | 85.05 x 92.88 | 54.5% (target 53%) |
| rsq_seq | 17,959 | 4,217 | 87.26 x 95.04 | 85.10 x 92.88 | 56.1% (target 54%) |
| rsq_top | 7,013 | 2,139 | 291.71 x 208.17 | 289.55 x 206.01 | 73.4% with the partitions |

Cell area and utilization are the sign-off command's figures.

Known open items:

- The top's hold and slew misses above, and the setup miss of the recorded run, which the
  shared feed buffers remove on the trial (runs/2026-12-24-clean-build.rst). The tree
  stage still leaves the chain ends out of its port-register balancing, so the ECO stage
  alone brings them to the mean.
- The ECO stage's retry after DRT-1231 (destroy the named pin's net and route again) was
  exercised only on a small database built for it, since the clean build raised no
  DRT-1231.
- The respins of the sequencer and the top keep their `[frozen]` tables, but their
  databases equal their bases byte for byte and the sign-off command refuses a frozen
  start that is the final layout itself, so the frozen check and its four placement goals
  stand in `signoff/pending` under rows whose reasons begin with `tool:`. `make
  respin_levels` compares the files in their place. The runs of `make signoff` recorded
  here judged these two levels on configurations without the frozen tables.
- Change B delays `eco_out[0]` through six spare inverters for hold at the top's status
  register, which leaves 0.059 ns of setup through the change at the bank's output
  budget.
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
- The comparison of the hand-off views with the sign-off runs was made on the second
  pass and not repeated on either clean build. `make signoff` does not call `make
  views`, which ran beside it on this build's databases (runs/2026-12-24-clean-build.rst).
- Release 1.0 is not made. The top is not signed off, and the release runs of the top and
  of the respin levels were not made on this build.

## Building and testing

The test command is `make ci`. It runs, for each level, the sign-off command's lock,
design, bench, coverage and mutant checks, and beside them the flow of the bank
through placement, `signoff run --early` on every level and the floorplan check.
`.ci/run` installs what it needs and calls it.

| command | what it does |
|---|---|
| `make ci` | the test command above |
| `make sim` | all testbench runs on the RTL (Verilator), with the workload's throughput |
| `make model` | the two Murphi models (needs the Debian package `rumur`); not in CI |
| `make place LEVEL=rsq_bank` | one level up to a stage: `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `finish`, `abstract` |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's own checks, then the respin of every level with its sign-off runs, scan shift, four-state run, SLVT share, flat timing and idle power; not in CI |
| `make respin` | the metal-only respin of the bank: change A and then change B on the routed base bank, their timing, GDS, SPEF, views and scan shift, in `build/respin/rsq_bank/`; `RESPIN_BASE=DIR` takes the base from another folder |
| `make respin_levels` | `make respin`, then the sequencer's respin (a copy of its base) and the top's (its base database finished again on the respin partitions), with scan shift at each level; `RESPIN_SEQ_BASE` and `RESPIN_TOP_BASE` name other bases |
| `make respin_signoff` | `make respin_levels`, then `signoff run signoff/LEVEL_respin.toml` at each level; also the last step of `make signoff` |
| `make eco_sim_a`, `make eco_sim_b`, `make eco_sim_ab` | all testbench runs on a copy of the sources with change A, change B or both applied |
| `make views` | hand-off views of every level (GDS, LEF, Liberty, netlists, SPEF and SDC for each corner) and the spare-cell maps, in `build/views`; `REVISION=respin` takes `build/respin/LEVEL/9_final.odb`; not in CI |
| `make spare_map` | the spare-cell maps alone, marking the cells that changes A and B take in the respin build |

`LEVEL` is `rsq_bank`, `rsq_seq` or `rsq_top`; the top is built on the partitions'
routed abstracts, which make builds first. `THREADS` (default 4) pins the thread
count, and results repeat at a fixed count; `TOP_THREADS` (default `THREADS`) sets the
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
| `scripts/flat_sta.tcl` | flat timing of the three levels together, both corners and modes, and in the functional mode the mean clock arrival at each level's port registers, which may differ by at most 60 ps between the top and any partition |
| `scripts/ir_split.py` | the IR drop split from the sign-off runs, each partition within 1.5%, the top within 1.0% and the top plus the worst partition within 2.5% |
