# Respin patches: change A with the eighth loss registered, change B with its bench run

Both patches in `eco/` were redone and given the bench runs that the design review asks for
(R5 and R7). Every run below used `taskset -c 0,1`. No layout stage was run, so neither
patch has an ECO database, a placement check or a timing result from this record.

## Change A

The first trial decided the win in the cycle that drives `hold`, so the pipeline's wide
enable tree hung off the request and pair-match logic, and the trial missed setup by
0.371 ns at the placement estimate. The arbiter now sends the eighth straight loss to the
D input of the credit block's `hold` flop, so the pipeline holds in the next cycle, the
sum stage does not write, and the ingress head takes the port. `hold` comes straight
from its flop as in the base. The loss is decoded from a count of 7 and the loss itself,
so three flops are enough. The arbiter gains `clk`, `reset_n` and the output `core_turn`,
and the credit block gains the input `core_turn`.

Rows alternate between the macro pairs, so legal traffic never reaches the eighth loss.
The bench run `write_port` therefore has two scenes. Both run a 64-beat pass over rows 0
to 63 of bank 1 buffer 0 while core 1 writes rows 64 to 127 and refills rows 0 to 63, and
log every write to that buffer at the macro ports. The second scene forces the arbiter's
`same_pair` high.

```
info: write port in legal traffic: 21 ingress losses, longest run 1, 0 grants after eight, 128 rows checked, 0 wrong
info: write port with every pass write seen as a conflict: 63 ingress losses, longest run 8, 7 grants after eight, 128 rows checked, 0 wrong
```

## Change B

The RTL is the trial's sticky flag (`sum_valid` and any lane flag, cleared by the core
reset). The top ties the bank's `eco_in` low, so the flag cannot be cleared over APB,
and `doc/interface.rst` in the patch says so. The bench's prediction of bit 4 from the
beats on `sp_out`, which the other runs use, moved into `tb/rsq_tb_special.svh`. The run
`special` makes +inf, -inf and NaN at each bank from finite and special operands, each
after a core reset, and reads bit 4 of every bank after the synchronizers.

## Gate counts

`yosys -c flow/synth.tcl` (`LEVEL=rsq_bank`) on copies of the sources with each patch
applied. The whole bank moved by 18 cells when only the net `core_grant` was renamed, so
the change is read from modules kept apart.

| count | base | change A | change B |
|---|---|---|---|
| bank, `flow/synth.tcl` as it is | 15,842 | 15,865 | 15,848 |
| flops in the bank | 2,442 + 4 x 222 | 2,445 + 4 x 222 | 2,443 + 4 x 222 |
| `rsq_bank_arbiter`, kept as a module | 4 | 19 | |
| `rsq_bank_credit`, kept as a module | 158 | 159 | |
| flag logic synthesized alone | | | 1 flop and 4 gates |
| cells the change adds | | 3 flops and 13 gates | 1 flop and 4 gates |

The first trial of A added 4 flops and 15 gates to the arbiter on the same count.

## Simulation

| command | runs | result | wall time |
|---|---|---|---|
| `make sim BUILD=/var/cache/rsq/h_respin` (base, fresh build) | 11 | all pass, `beats_per_cycle` 3.565 | 68 s |
| `make eco_sim_a BUILD=/var/cache/rsq/h_respin` | 12 | all pass, 3.565 | 84 s |
| `make eco_sim_b BUILD=/var/cache/rsq/h_respin` | 12 | all pass, 3.565 | 71 s |
| `make eco_sim_ab BUILD=/var/cache/rsq/h_respin` (B on top of A) | 13 | all pass, 3.565 | 74 s |

Each patch applies to the base with `patch -p1` without fuzz. B on top of A applies with
offsets of 6 lines in `rtl/rsq_bank.v` and 1 line in `tb/rsq_tb.sv`.

## Checks seen to fail

Each edit below went into a copy of the patched tree, which was rebuilt and ran the new run
alone.

| edit | run | result |
|---|---|---|
| `core_turn` tied to 0 (the base rule, pass always wins) | `write_port` | FAIL: nine losses in a row (longest 63), no grant after eight |
| the head wins at the eighth conflict without the hold | `write_port` | FAIL: 3 rows of bank 1 buffer 0 missing a write, tiles wrong |
| the turn at the ninth loss | `write_port` | FAIL: nine losses in a row |
| base RTL (`eco_out` tied low) | `special` | FAIL: bit 4 never set |
| lane 3 left out of the OR | `special` | FAIL: bit 4 not set by cases in lane 3 |
| flag taken from an all-ones exponent in the sum word | `special` | FAIL: set by forwarded partials |
| flag not held (`sum_valid & (|lane_special)` each cycle) | `special` | FAIL: bit 4 not seen set |
| lane flags not qualified by `sum_valid` | `special` | FAIL: set again after a core reset |

The last edit survived the first version of the run, which always sent finite traffic
through a bank before its next core reset. The run now also resets right after a special
result on a bank's last beat.

## Not checked

- `scripts/eco_change_a.tcl` still builds the first trial. The ECO of the new change A,
  its spare-cell count, the placement comparison, its equivalence with the patch and its
  setup timing at placement have not been done.
- `make eco_b` was not rerun. The RTL of change B is the trial's, so its earlier result
  (5 spare cells) should stand.
- The signoff command was not run on either patched tree.
