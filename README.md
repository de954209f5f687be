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

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, 35/8 ps uncertainty | bank +0.047 / +0.001 ns (SIGNOFF PASS); sequencer +0.038 / -0.0018 ns; top -0.097 / -0.0079 ns (setup / hold) | `signoff run` per level, runs/2026-12-23-second-pass.rst |
| throughput, four interleaved chains | at least 3.5 beats/cycle | 3.565 | bench `workload` (`make sim`; sign-off figure `bench_beats_per_cycle`) |
| bench at every level | all runs pass | 11 of 11 runs pass at each level | `make ci`, commit a53f2fe (579 s, clean clone) |
| mutants | 26/30 and 14/20 | bank 30/30, 20/20; sequencer 30/30, 20/20; top 27/30, 20/20 | `make ci`, commit a53f2fe; the same at commit 55d4010 (`signoff run ... --only mutants`) |
| coverage | 90% of lines and branches | 100% and 100% | `make ci`, commit a53f2fe |
| cells, synthesized | bank 21,000, sequencer 19,000, top 14,000 (est.) | 15,842; 17,959; 7,013 | `make synth`, this commit |
| placed WNS at SS | no worse than -0.059 ns | bank +0.090, sequencer +0.075, top +0.132 | `make place`, runs/ |
| utilization | bank 53%, sequencer 54% (sizing target) | bank 48.2% placed, 54.6% routed; sequencer 47.2% placed, 56.4% routed (sign-off count) | `make place`, `signoff run` |
| top channels | plain channels at most 12 um | 10.10 um channels, gaps 11.05 and 10.99 um beside the sequencer, no global-route overflow | `make floorplan LEVEL=rsq_top`, runs/ |
| IR drop | partition 1.5%, top 1.0%, sum 2.5% | bank 0.54%, sequencer 0.69%; the top passes its 1.0% on both nets | `signoff run` per level, `scripts/ir_split.py` |
| idle power | at most 15% of full load | 2.5% on the first-pass final netlists with parasitics | `make idle_power` |
| SLVT share | at most 35% per level | bank 7.2%, sequencer 10.5%, top 7.7% of synthesized cells; final netlists 2.3%, 5.0% and 1.2% | `build/LEVEL/1_synth_cells.txt`, `scripts/vt_share.tcl` |
| spare cells | 2% of cell area, a group in every 25 um square | bank 3.27%, sequencer 2.87%, top 6.14% of placed cell area | `make place` |
| change A / change B | at most 30 spare cells each | A: 3 flops and 13 gates by synthesis, ECO not yet redone for this patch; B: 5 spare cells, placement unchanged | `flow/synth.tcl` on the patched bank (doc/plan.rst), `make eco_b` |
| scan | full scan, chains shift whole | bank 2 chains of 1,715 flops, sequencer 8 chains (5,157 flops), top 8 chains (21,227 flops through all levels) shift whole through the routed databases | `make scan_shift LEVEL=rsq_top` |
| layers | partitions M1 to M6, top M1 to M7 | as set in the flow | `flow/common.tcl` |


## Status

Every level is built to GDS by `make` and has a full sign-off run on record (runs/). The
bank passes the sign-off (SIGNOFF PASS). The sequencer misses hold by 1.8 ps on four
command inputs. The top misses the gating check of three root gates' die-port wake terms
by up to 0.097 ns, and hold by 7.9 ps on the partial-write inputs. These misses stand in
`signoff/pending` with their causes.

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review finding or a
failing test. The wake terms keep their same-cycle path from the die ports, since the
interface specifies that a transfer which wakes a partition waits exactly one cycle. The
first pass missed their gating check by up to 0.18 ns at the tree estimate, and the split
of each enable's last OR before placement brought that to +0.024 ns. The remaining miss
after routing lies in the wires and the four-input OR of the command valids, and is to be
closed in the layout.

| level | cells, synthesized | cells, placed and routed | cell area (um2) | die (um) | core (um) | utilization |
|---|---|---|---|---|---|---|
| rsq_bank | 15,842 | 21,579 | 2,999 | 84.618 x 95.04 | 82.458 x 92.88 | 54.6% (target 53%) |
| rsq_seq | 17,959 | 24,091 | 4,029 | 83.214 x 95.04 | 81.054 x 92.88 | 56.4% (target 54%) |
| rsq_top | 7,013 | 12,500 | 1,881 | 282.47 x 208.17 | 280.31 x 206.01 | 73.0% with the partitions |

The placed figures of the partitions are the sign-off command's counts. The top's are
counted on its final database without fillers, taps and the partitions' cells.

Known open items:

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

  With each of the three patched into a scratch copy, every bench run gave the same
  port values in every cycle as the unchanged design.
- Change A's first trial missed setup by 0.371 ns at the placement estimate, because the
  win was decided in the cycle that drives the pipeline hold. `eco/change_a.patch` now
  registers the eighth loss in the hold flop, and its bench run `write_port` passes in
  `make eco_sim_a`. `scripts/eco_change_a.tcl` still builds the first trial, so the ECO,
  its spare-cell count, its placement check and its timing have to be redone for the
  new patch.
- The four-state run on netlists starts unreset data registers from four start states
  (zeros, ones, two seeds) rather than X, since gate-level X pessimism at reconvergent
  decode otherwise reports unknowns that cannot occur. The RTL run is fully four-state.
- Flat timing fails on the first-pass netlists (func/SS setup -0.201 ns, FF hold
  -0.098 ns), and so does its port-register clock check: the bank copies' port registers
  arrive up to 132 ps after the sequencer's (limit 60 ps), because the feeds to the far
  banks are longer than the tree to the top's registers. On this pass's netlists flat
  timing fails in the same two ways (func/SS setup -0.162 ns on the sequencer's wake
  check, port-register clocks 148 ps apart), and the IR split passes (runs/).
- The top's LVS fails: its GDS stream adds each partition's standard cells into the kit's
  cells of the same name, so rsq_seq is not drawn as in its library (`signoff/pending`).
- `make signoff` as a whole (every level rebuilt from a clean checkout, then all checks)
  has not been run. Its steps have each been run on their own.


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
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's own checks; not in CI |
| `make eco_a`, `make eco_b` | the trial respin changes on the placed base bank |
| `make eco_sim_a`, `make eco_sim_b`, `make eco_sim_ab` | all testbench runs on a copy of the sources with change A, change B or both applied |
| `make views` | hand-off views of every level (GDS, LEF, Liberty, netlists, SPEF and SDC for each corner) and the spare-cell maps, in `build/views`; `REVISION=respin` takes `build/respin/LEVEL/9_final.odb`; not in CI |
| `make spare_map` | the spare-cell maps alone, marking the cells that changes A and B take |

`LEVEL` is `rsq_bank`, `rsq_seq` or `rsq_top`; the top is built on the partitions'
routed abstracts, which make builds first. `THREADS` (default 4) pins the thread
count, and results repeat at a fixed count. Each stage is keyed by the content of its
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
