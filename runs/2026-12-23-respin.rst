=========================================
2026-12-23: metal-only respin, all levels
=========================================

The respin carries change A (a partial write takes the staging write port after eight
straight losses) and change B (a sticky infinity-or-NaN flag on ``eco_out[0]`` of each
bank). Both were made on the signed-off routed bank of the closure pass, and the
sequencer and the top were taken over from their base databases. The bank reached
SIGNOFF PASS. The sequencer's and the top's respin runs are listed below with what they
gave.

Commands, with three threads throughout::

    make respin RESPIN_BASE=/var/cache/rsq/build/rsq_bank THREADS=3
    make respin_levels THREADS=3 RESPIN_BASE=... RESPIN_SEQ_BASE=... RESPIN_TOP_BASE=...
    signoff run signoff/rsq_bank_respin.toml --record -j 3 --out .../rsq_bank_respin
    signoff run signoff/rsq_seq_respin.toml --record -j 3 --out .../rsq_seq_respin
    signoff run signoff/rsq_top_respin.toml -j 3 --out .../rsq_top_respin -D reports=...

The base bank is the closure pass's (``9_final.odb`` of commit 5152a4d, SIGNOFF PASS), the
base sequencer likewise, and the base top the one of commit 0f07ebf, which is not signed
off. The sequencer and the top were copied before the run, because the top was being
rebuilt at the same time.

Bench through the ports
=======================

The first respin run of the bank failed on the bench alone. Both patches reached inside
the design: change B predicted its flag from the banks' ``sp_out`` beats and pass
commands, and change A logged the staging macros' write ports, counted losses at
``u_arbiter`` and forced its pair match. The sign-off bench may use the ports only::

    fail bench/inside: 50 places where the bench reaches inside the design:
      .../tb/rsq_tb_special.svh:16 dut.u_bank3, ...
    error final/build: ... tb/rsq_tb_port.svh:12:40: Can't find definition of 'rst_n_q'
      in dotted variable/method: 'dut.u_bank3.rst_n_q'

Both bench parts were rewritten:

- Change B. The bench's own addition now marks, for each chain, the banks whose running
  sum has an all-ones exponent, and a chain's complete event sets those banks' expected
  flag. A core reset clears it. Every check reads bit 4 over APB: exactly after the
  traffic has drained, and in mid-traffic allowing any bank that a live chain may set.
  Run ``special`` is unchanged in its cases.
- Change A. Its scenes run inside run ``barrier``, since the bank's design file already
  has eleven runs and the limit is twelve. In the first scene chain X writes its sums back
  to rows 0 to 63 of bank 1 buffer 0 while core 1 streams Y into rows 64 to 127, with a
  gap after every third write so that some writes meet a write-back on their pair. A
  later chain posts X's region again with no writes and must drain X's sums bit for bit,
  Y must drain its own rows, and no write may wait at ``pw1`` for more than nine cycles.
  The second scene refills rows 0 to 63 for Z behind the pass, as before.

The forced scene could not be kept. Write-backs alternate between the macro pairs, a
bank takes a pass command at most every second cycle, and a pass's first beat waits for
its credit round trip, so no traffic gives a head two straight losses. The old scene saw
``longest run 1`` in legal traffic and reached the eighth loss only with the pair match
forced. Through the ports, change A's turn cannot be reached, and the bench checks what
the ports show of it. The sign-off run's mutants show the same: the one survivor is the
loss counter's reset.

Each new check was seen to fail on a changed RTL copy:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - change to the RTL copy
     - first failure
   * - flag never set
     - ``APB 0x010 never read 00000010 under mask 00000010``
   * - flag not cleared by the core reset
     - ``BANK0_STATUS bits 5:4 read 01 after the core reset, expected 00``
   * - flag also set by a first contributor's special partial
     - ``BANK0_STATUS bits 5:4 read 01 after traffic without a special result``
   * - core write always takes the port
     - ``chain 21 beat 9 lane 0: drained 00000000, expected 433320d6`` (Y lost a write)
   * - no write-back
     - ``chain 22 beat 0 lane 0: drained ca6b3ba1, expected be800000`` (X's sums read back)
   * - any write-back blocks the core, no turn
     - ``pw1: a write into rows 64 to 127 waited 58 cycles for ready beside the pass``

``make sim`` on the base and ``make eco_sim_a``, ``eco_sim_b`` and ``eco_sim_ab`` pass
every run.

Respin build
============

Only the bench parts of the patches changed, and the synthesis key now takes only their
RTL hunks, so a bench change leaves the changed databases alone. The respin was still
rebuilt from the base once, in 63 minutes::

    eco: change a takes 26 gates and 3 flops, 29 of 30 spare cells
    eco: change b takes 7 gates and 1 flops, 8 of 30 spare cells
    eco: placement compared on 131843 instances, 0 differences
    scan_shift: PASS rsq_bank: every chain shifts whole from scan_in to scan_out

.. list-table:: Spare cells
   :header-rows: 1
   :widths: 12 52 18 18

   * - change
     - spare cells
     - total
     - limit
   * - A
     - 11 NOR2x1, 7 NAND2x1, 6 INVx1, 1 AO22x1, 1 XOR2x1, 3 SDFHx1 (``losses``)
     - 29
     - 30
   * - B
     - 5 NOR2x1, 1 NAND2x1, 1 INVx1, 1 SDFHx1 (``special_seen``)
     - 8
     - 30

Setup through the changed nets at SS, on the extracted routing: 0.203 ns (A) and
0.226 ns (B). The sequencer copy and the top's finishing stage took two minutes each,
and the chains of all three respin levels shift whole.

Sign-off of the bank
====================

``signoff run signoff/rsq_bank_respin.toml --record``, 22 minutes::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 6 (all): .../rsq_bank_arbiter.v:30: '!reset_n' stuck at 1 in
            '!reset_n | core_grant', in the logic of u_arbiter.losses
    SIGNOFF PASS rsq_bank_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved 144 of 144 outputs and 3,377 of 3,377 registers' next states equal to
the synthesized patched RTL, and the same against the RTL. The frozen check found no
change in placement, base layers, pins, outline or clock tree. Mutants: 29 of 30 and 20
of 20. The bench ran its twelve runs, the new ``special`` among them.

.. list-table:: Bank, base against respin (sign-off figures)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base (closure pass)
     - respin
   * - setup at SS
     - +0.0090 ns
     - +0.0088 ns
   * - hold at FF
     - +0.0052 ns
     - +0.0051 ns
   * - wire length
     - 95,440 um
     - 95,971 um
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (69 nets rerouted)
   * - power (workload)
     - 35.131 mW
     - 35.133 mW

Clean build
===========

The respin was built again on the bases of the clean ``make signoff``
(``runs/2026-12-23-closure-clean.rst``), in the same build folder, with four threads::

    make respin THREADS=4
    make respin_levels THREADS=4
    signoff run signoff/LEVEL_respin.toml --out build/signoff/LEVEL_respin --record

The first build took change B as above (8 spare cells), and the bank's respin passed
sign-off on it (setup +0.0088 ns, hold +0.0051 ns). Two faults showed at the other levels.

- The sequencer's run failed ``frozen`` with ``frozen.start is the final layout itself``,
  and ``goals`` with it. The sequencer has no change, so its respin database is the base
  database byte for byte (``cmp`` of the two files). Its configuration now has no frozen
  table and no frozen goals, and the comment in it says why.
- The top's status register misses hold on change B's new path. OpenSTA on the respin
  top's netlist, extraction and SDC at FF read::

      u_regs.bank_status_q[4]$_DFF_P_/D    required 326.61  actual 324.36   slack -2.26
      u_regs.bank_status_q[10]$_DFF_P_/D   required 319.57  actual 323.47   slack  3.90

  The base held these bits constant by case analysis, because ``eco_out`` is tied low,
  so the top's hold repair never saw the path, and the top keeps its netlist in the
  respin. The flag leaves the bank 200 ps after the bank's clk pin at FF, like the other
  status outputs, and reaches a register whose clock arrives 192 ps after the bank's.

The fix is in the bank's change B. ``scripts/eco_change.tcl`` takes ``ECO_PORT_DELAY``
(an output and an even count of inverters) and puts that many free spare INVx1 in series
ahead of the output's port buffer. Change B now runs with ``eco_out[0] 6``::

    eco: change b takes 7 gates and 1 flops, 8 of 30 spare cells
    eco: eco_out[0] delayed through 6 spare inverters, 14 of 30 spare cells in all
    eco_patch: 3334 registers and 144 outputs compared over 8192 random vectors, 0 differ
    eco: placement compared on 131843 instances, 0 differences

The same OpenSTA run then read +71 ps on bit 4 and +77 to +101 ps on the other three
banks' bits. The delay takes setup slack through change B at SS from 0.226 ns to
0.059 ns at the bank's output budget.

.. list-table:: Respin on the clean build
   :header-rows: 1

   * - level
     - verdict
     - setup SS (ns)
     - hold FF (ns)
     - frozen (added, removed, moved, resized)
   * - rsq_bank_respin
     - SIGNOFF PASS
     - +0.0087
     - +0.0051
     - 0, 0, 0, 0
   * - rsq_seq_respin
     - SIGNOFF PASS
     - +0.0284
     - +0.0117
     - the base database itself
   * - rsq_top_respin
     - SIGNOFF OPEN (port skew, as the base)
     - +0.0305
     - +0.0009
     - the base database itself

Equivalence passed at the bank against the synthesized patched RTL, and mutants gave 29 of
30 with the loss counter's reset as the one survivor, as before. The chains of all three
respin levels shift whole.

.. list-table:: Spare cells on the clean build
   :header-rows: 1

   * - change
     - spare cells
     - total
     - limit
   * - A
     - 11 NOR2x1, 7 NAND2x1, 6 INVx1, 1 AO22x1, 1 XOR2x1, 3 SDFHx1 (``losses``)
     - 29
     - 30
   * - B
     - 5 NOR2x1, 1 NAND2x1, 7 INVx1 (6 of them the delay), 1 SDFHx1 (``special_seen``)
     - 14
     - 30

What was not run
================

- The respin was first run step by step as above, because the clean run's parent make had
  read its recipe before the respin was merged. A second ``make signoff`` at commit
  64d291b then judged both revisions in one invocation on the same build folder
  (``runs/2026-12-23-closure-clean.rst``).
- ``make views`` and ``make views REVISION=respin`` ran to the end on the clean build, and
  the bank's respin spare map marks 29 cells for change A and 14 for change B. The views
  were not compared with the sign-off runs on this build. Flat timing, idle power and the
  four-state run were not run on the respin.
