The top's core input ports closed against flat timing's port reference
======================================================================

On the databases of a916019 (runs/2026-12-25-clean-rebuild.rst) flat timing
(``scripts/flat_sta.tcl``) missed hold at FF by 0.128 ps in the func and shift modes, from
``cmd0_valid`` into ``u_aon.cmd_taken_q``, and the respin by 0.323 ps on the same path. The
top's sign-off met hold there. This record gives the cause, the change to the top's ECO
stage (449c7b0) and one ``make signoff THREADS=6 TOP_THREADS=10`` run on the result.

Cause
-----

Both analyses count a core input port's delay from the clock arrival at a reference register,
the register nearest the mean clock arrival of the registers they see (``at_mean_arrival`` in
the sign-off command's SDC helper). The top's own sessions see the top's registers alone;
flat timing sees every register of the die, of which the partitions hold 89%, and
their clocks arrive earlier. On the top of a916019, read again in a flow session with both
corners loaded and in a copy of the sign-off command's FF timing script with a path report
added:

.. list-table::
   :header-rows: 1

   * - reference
     - register
     - clock at FF, early (ps)
     - midpoint of early and late (ps)
   * - top's ECO rounds
     - ``u_spine.data_q[451]``
     - 266.0
     - 283.7
   * - top's sign-off, FF
     - ``u_spine.data_q[290]``
     - 266.5
     - 284.3
   * - flat timing, FF
     - ``u_bank0/g_lane[1].u_fadd/sum_frac[11]``
     - 242.8
     - 260.2

The sign-off script reads +23.8 ps of hold on the path (its worst hold, +13.7 ps, is on
another path), and flat timing -0.128 ps: the 23.7 ps between the early clocks of the two
references. The later ECO rounds lowered the minimum delay of the core input ports by a
fixed 12 ps, which was not enough here. At SS the gap is larger: in the run below, flat
timing's reference arrives at 445.1 ps and the ECO's at 481.5 ps, since the partitions'
registers and the top's do not scale alike between the corners.

The change (449c7b0)
--------------------

- ``flow/partition_registers.tcl``: the top's first ECO session measures each partition's
  register count and mean clock arrival behind its ``clk`` port at SS and FF on the
  partition's final database, with the SDC that its views were written from (no driving
  cell, so no slew at ``clk``). Bank: 3,473 registers, 130.3 ps at FF and 219.0 ps at SS;
  sequencer: 5,181 registers, 133.1 ps and 225.5 ps.
- ``flow/eco_top.tcl`` (FLAT PORT REFERENCE): each later round estimates the die's mean at
  each corner from the top's registers and, for each partition instance, the arrival at its
  ``clk`` pin plus that partition's mean. It then times every core input port (``pw*``,
  ``cmd*``, ``drn_credit``, ``scan_in``) against the top register whose leads over the
  estimate at the two corners differ least. The minimum delay is lowered by the larger lead
  and 1 ps. The maximum delay moves by the SDC's reference's lead over that register at the
  corner where it is larger, so setup at each corner is timed no more kindly than against
  the SDC's reference.
- ``scripts/flat_sta.tcl`` prints the register that each clock's port delays count from,
  its arrival and the die's mean.

Tried on the a916019 top before the run, in a flow session: the estimate read 257.8 ps at
FF and 435.2 ps at SS, and the ECO's view of the failing path -13.7 ps at FF. No top register
follows the die's mean at both corners, so the chosen register,
``u_regs.bank_status_q[10]``, leads the estimate by 45.6 ps at FF and 55.0 ps at SS. The
rounds therefore time these paths' hold about 10 ps early at FF, on top of the 1 ps.

The run
-------

``make signoff THREADS=6 TOP_THREADS=10`` ran once, unbroken, in this checkout at 449c7b0.
The build folder held the stages of a916019, so make kept every stage whose key was
unchanged: the partitions whole, and the top up to its route. It built the top's ECO and
finishing stages again (the ECO stage 1,920 s at 10 threads), then ran every sign-off run
and own check of both revisions, with the respin of the top finished again on the new base.

The top's ECO rounds (``runs/reports/rsq_top_flow.txt``): from the third round on, the
rounds counted the core input ports from ``u_regs.bank_status_q[10]``, with a minimum delay
of -55.9 ps and maximum delays 8.3 ps lower. The third round found 751 endpoints under its
hold margin (415 in the a916019 build) and routed 1,667 nets again; the fourth round left
setup +0.007 ns and hold +0.010 ns in that view. The finishing report reads -0.010 ns of
setup and +0.014 ns of hold, as in a916019.

Sign-off runs (``runs/reports/LEVEL_signoff.txt``), func mode, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ns)
     - hold (ns)
     - port skew (ns)
     - IR drop
   * - rsq_bank
     - SIGNOFF PASS
     - +0.0389
     - +0.0069
     - 0.0380
     - 0.71%
   * - rsq_seq
     - SIGNOFF PASS
     - +0.0284
     - +0.0117
     - 0.0160
     - 0.67%
   * - rsq_top
     - SIGNOFF PASS
     - +0.0089
     - +0.0137
     - 0.0336
     - 0.69%

The top's worst pin slew is 0.3130 ns at SS (limit 0.32 ns,
``pin_buffer_u_bank2_scan_in_0_/A``), its mutants 27 of 30 and 20 of 20, its coverage
99.86% of lines and 99.73% of branches, and its cell area 1,979 um2 (1,954 um2 at a916019).

Own checks of the base (``runs/reports/own_checks.txt``):

- Flat timing PASS in both modes at both corners. func: setup +0.004 ns at SS and +0.230 ns
  at FF, hold +0.021 ns at SS and +0.005 ns at FF; shift: setup +0.899 ns and +1.038 ns,
  hold +0.021 ns and +0.005 ns. The worst hold at FF is now inside the spine, from
  ``u_bank2/sp_out_data[54]`` to ``u_spine.data_q[310]``. The port delays count from
  ``u_bank0/u_ingress.entry[4][107]`` at FF (260.3 ps, the die's mean 260.3 ps over 21,291
  registers) and from ``u_seq/u_table.g_entry[18].length[5]`` at SS (445.1 ps). The ECO's
  estimate was 2.5 ps early at FF and 9.8 ps early at SS; flat timing also counts the 18
  macros' clock pins, which the estimate leaves out.
- Scan shift PASS at every level; four-state runs PASS on RTL and on the final netlists;
  partitions' floorplan checks PASS; SLVT share 2.0%, 4.6% and 2.2%; IR split PASS (1.36% on
  VDD, top plus worst partition); idle power PASS, 1.3538 of 45.2966 mW (3.0%).
- Views against sign-off FAIL at the top's slow corner, as at a916019: setup +0.0051 ns on
  the views against +0.0089 ns. Hold there, and every other level and corner, agree within
  1 ps.
- Check arcs against derated margins PASS at every level, slow and fast views.

Respin
------

The respin bank's stages were kept (their keys did not change); the top's respin, its base
database finished again on the respin partitions, was built again from the new base, and
equals it byte for byte, as does the sequencer's. Change A takes 25 spare cells (3 flops, 22
gates) and change B 14 (1 flop, 7 gates, 6 delay inverters), as before.

- rsq_bank_respin: SIGNOFF PASS, setup +0.0387 ns, hold +0.0068 ns.
- rsq_seq_respin: SIGNOFF OPEN on the frozen check and its goals alone (``tool:`` rows).
- rsq_top_respin: SIGNOFF OPEN on the frozen check, its goals and the levels check, which
  follows the sequencer respin's verdict; setup +0.0089 ns, hold +0.0137 ns.

The respin's own checks: scan shift PASS at every level; SLVT share PASS (2.0%, 4.6%,
2.2%); the four-state run on the respin netlists PASS; flat timing PASS with the base's
figures to the picosecond (func setup +0.004 ns at SS and +0.230 ns at FF, hold +0.021 ns
and +0.005 ns; shift setup +0.899 ns and +1.038 ns, hold +0.021 ns and +0.005 ns), its port
delays counted from ``u_bank3/g_lane[1].u_fadd/sum_exp[7]`` at FF (260.3 ps) and
``u_bank1/u_ingress.entry[3][106]`` at SS (445.2 ps); idle power PASS, 1.3538 of 45.3123 mW
(3.0%). The respin's views time as its sign-off runs did within 1 ps at every level and
corner but the top's slow corner, where they read setup +0.0048 ns against +0.0089 ns
(FAIL). Their check arcs hold the derated margins at every level (PASS).

The run's verdict line: ``make signoff: FAIL: views_sta respin_signoff views_sta_respin``.
``respin_signoff`` fails on the two SIGNOFF OPEN respins; the views comparison fails on both
revisions at the top's slow corner.

The ECO stage built again
-------------------------

28c83c4 changes only the comment of FLAT PORT REFERENCE in ``flow/eco_top.tcl``, which changes
the top's ECO stage key. ``make finish picture LEVEL=rsq_top THREADS=10`` at 28c83c4 built the
ECO and finishing stages again from the same routed top (ECO 1,849 s). Its ``8_eco.odb``,
``9_final.odb``, ``9_final.def``, ``9_final.v``, ``9_final.sdc`` and picture equal those of the
run above byte for byte; ``9_final.spef`` differs only in its date line, and ``9_final.gds``
only in the date fields of its library and structure records (compared with those fields set
to zero). The sign-off runs and own checks above were not run again on it.

Not done
--------

- The build folder was not empty: the partitions and the top up to its route are the
  stages of a916019 (runs/2026-12-25-clean-rebuild.rst), which make kept by their keys.
- No ``--release`` run was made.
- Only the estimate and the flat run above compare the two references; no other build was
  tried.
