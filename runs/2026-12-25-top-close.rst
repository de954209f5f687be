The mended top: scan order by clock arrival, local gate taps, scan output hold
==============================================================================

The mended RTL's top had no final database: its ECO stage stopped on routing violations
after the hold repair of scan inputs (runs/2026-12-25-mends.rst). The top was built again
on the signed-off partitions of 6c3a5aa three times from its tree stage and once from its
ECO stage, at ``THREADS=10`` (the last ECO stage at ``THREADS=9``), and read in between with
the sign-off command and the flat timing script. One more build from the tree stage was
stopped in global route: the first version of the 60 um tap reach picked, for both local
gates of ``u_regs``, the nearby leaf whose arrival lay nearest the target without delay
buffers, and both landed about 150 ps after it (421 and 400 ps for 265 and 269 ps). The
chooser now also weighs earlier taps with up to twelve delay buffers.

Scan hops
---------

On the routed top of the previous session (8_route with its extraction), 1,009 of the 2,335
scan hops captured up to 20 ps after their launch and 1,114 up to 20 ps before. A direct
QN-to-SI hop has about 22 ps of hold at the fast corner less that skew, so the ECO stage's
15 ps margin took a buffer on most of them. The tree stage now stitches each run of top
flops between two lockup latches again once the tree is built: flops grouped by the leaf
net that clocks them, groups in order of falling mean arrival, each in its column order
(bda0be5). The tree stage's log counts the hops that capture more than 1 ps after they
launch: 484 before the ordering and 18 after.

Builds
------

Figures are the flow's, in ns, unless the row says sign-off.

.. list-table::
   :header-rows: 1

   * - build
     - tree
     - global route (after repair)
     - ECO rounds
     - result
   * - bda0be5: scan order by arrival
     - +0.022
     - -0.110, hold -0.061 (was -0.322 and -0.117)
     - first round 54 hold endpoints, 60 buffers (was 890 and 1,063); the late-port
       round fed two leaves again, and round 3 took 658 hold buffers; every round routed
       clean; the fourth round ends at -0.039, hold +0.013
     - sign-off FAIL: setup -0.0375 (``cmd1_valid`` to ``u_icg_seq.u_cell/ENA``),
       output hold in the shift mode -0.030 (``scan_out[7]``), port skew 0.061 at TT
       (limit 0.0588, ``u_regs.access_wdata[4]``)
   * - bc72c31: scan_out flop kept last, local gates tapped within 60 um with delay
       buffers, detoured port repeaters moved
     - +0.026
     - -0.111, hold -0.057
     - first round 32 endpoints, 29 buffers, +0.025, hold -0.012; round 3 407 buffers;
       the fourth round ends at +0.019, hold +0.007
     - ``make signoff`` in a clean clone: bank and sequencer SIGNOFF PASS; top SIGNOFF
       FAIL on output hold in the shift mode alone, -0.0119 ns at FF on ``scan_out[7]``
       from ``u_apb.u_bank_status_sync.stage2[8]``; setup +0.0188 ns
   * - d0a168f: shift-mode output hold session at the end of the ECO stage; the later rounds
       hold the core input ports' paths 12 ps early
     - as above
     - as above
     - rounds as above (round 3 543 endpoints, 409 buffers); the fourth round ends at
       +0.019, hold +0.007; the last session put two HB4xp67 ahead of ``scan_out[7]``'s
       buffer (-39.7 to +15.2 ps in that session) and routed clean; finishing stage +0.005,
       hold +0.007
     - ``signoff run --record``: SIGNOFF PASS, setup +0.0186 ns, hold +0.0073 ns, port skew
       0.0442 ns, worst slew 0.2858 ns, die 60,950 um2

Causes and mends
----------------

- ``cmd1_valid`` to the sequencer gate's enable. Global route took 36 input ports of the
  west and east edges down the die edge and along the south band, since the channels
  between the banks are full, and the repair after global route buffered them there:
  ``cmd1_valid``'s three BUFx12f ran 292 um to its port buffer, which stands 105 um from
  the pin along the channel. In a later ECO round that misses setup, the repeaters of each
  input port that starts a failing path are moved evenly along the channel path. Tried
  offline on the database of bda0be5 with its extraction, the step chose ``cmd1_valid``
  alone. On the later builds no ECO round missed setup, so the step did not run.
- ``scan_out[7]``. Ordering by arrival had put the earliest group at the chain's end, so
  the flop that drives each ``scan_out`` now stays last (bc72c31). Chain 7 ends on a
  ``pclk`` flop, and in the shift mode ``scan_out`` counts from the mean ``clk`` arrival
  while the func mode, which the flow repairs, counts ``scan_out[7]`` from the mean
  ``pclk`` arrival, so it still missed by 11.9 ps. The ECO stage now ends with a session
  that reads the shift constraints on a new extraction and puts HB4xp67 delay cells ahead
  of the buffer of each ``scan_out`` port whose hold is under 10 ps there.
- Port skew. ``u_regs.access_wdata[4]`` sits behind the local gate ``_10325_`` in the
  south band, which the tree stage had tapped 149 um away from the tree north of the
  sequencer; the routed wire round the sequencer put it 61 ps after the mean. Local gates
  now take a tap within 60 um, with up to twelve BUFx4 delay buffers to land their
  registers on the target: ``_10324_`` takes the clk net 29 um away through nine delay
  buffers (264 ps for a 265 ps target) and ``_10325_`` shares that chain.
- Flat timing of bc72c31's top missed hold at FF by 4.8 ps in both modes, from
  ``cmd0_valid`` to ``u_aon.cmd_taken_q``: flat timing counts the core ports' delays from
  the mean arrival of every register, the partitions' included, while the top's rounds
  ended at +7 ps. The later ECO rounds now hold the core input ports' paths 12 ps early.

Flat timing in the shift mode
-----------------------------

The restored shift check ran on real layouts for the first time. On bda0be5's top it read 30
clock gate cells without the SE condition and timed every register behind a clock gate:
1,969 of the top's 2,344 registers, all 3,477 of each bank and all 5,183 of the
sequencer, each ending timed paths. With one probe line added to a copy of the shift
constraints, ``set_max_delay 20 -through [get_pins {u_bank0/scan_out[0]}]``, the same run
failed shift/SS setup by -0.560 ns on the hop from ``u_bank0/scan_lockup_0/Q`` to the
sequencer's first flop of that chain (``u_seq/g_step[1].u_step.u_queue.write_ptr[4]/SI``).
The probe constraints were not committed.

How the final top was made
--------------------------

``make finish picture LEVEL=rsq_top THREADS=9`` at d0a168f's ECO script (before its last
mend) ran the ECO stage's four rounds as on bc72c31 and then stopped in the new last
session: ``scan_out[6]`` has no hold path that the session times in the shift mode, and
the script raised an error there. The script was mended to leave such a port to sign-off
(the commit d0a168f holds the mended script), the last session was run by hand on the
stage's saved database with the stage's environment (``ECO_ROUND=scan``, ``THREADS=9``),
its log was appended to ``8_eco.log``, and the stage's stamp was written by hand with the
key that ``make -n`` printed for d0a168f. ``make finish picture LEVEL=rsq_top
THREADS=10`` then ran the finishing stage and the picture. So the final top was not made
by one unbroken ``make`` run; a clean run of d0a168f repeats the four rounds and runs the
last session in the stage itself.

Sign-off and own checks
-----------------------

Each on the databases that ``make`` built (bank and sequencer of 6c3a5aa, the top as
above), in the main checkout:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/rsq_top.toml -j 8 --record``
     - SIGNOFF PASS: setup +0.0186 ns, hold +0.0073 ns, port skew 0.0442 ns (SS), worst
       slew 0.2858 ns, IR 0.69% (VDD), mutants 27/30 and 20/20, coverage 99.86% and
       99.73%, DRC and LVS clean, die 60,950 um2
   * - ``make respin_levels THREADS=4``
     - the sequencer's and the top's respin databases equal their bases; scan shift
       passes at all three respin levels
   * - ``signoff run signoff/rsq_seq_respin.toml -j 4 --record``
     - SIGNOFF OPEN: frozen and goals only (``tool:`` rows, signoff 1.6d)
   * - ``signoff run signoff/rsq_top_respin.toml --record -D reports=build/signoff``
       (``-j 4``, then ``-j 8``)
     - first run: SIGNOFF FAIL on power, ir and levels, since it ran beside the sequencer
       respin's run, which had emptied the folder whose report it reads; run again after
       it: SIGNOFF OPEN on frozen, levels and goals only (``tool:`` rows), setup
       +0.0186 ns, hold +0.0073 ns
   * - ``scripts/flat_sta.tcl``
     - PASS: func SS setup +0.014 ns, hold +0.001 ns; func FF hold +0.004 ns; shift SS
       setup +0.895 ns, hold +0.001 ns; shift FF hold +0.004 ns. Every register of each
       level clocked on both edges, and every one behind a clock gate ends timed paths in
       both modes (top 1,969 of 2,344). Port-register clocks of the top and the
       partitions differ by 56 ps at SS and 36 ps at FF (limit 60 ps)
   * - ``make views``, ``make views_sta``, ``make model_margins``
     - PASS; the top on its views reads setup +0.0186 ns at SS and hold +0.0073 ns at FF,
       as sign-off does
   * - ``make idle_power``
     - PASS, 3.0% (1.3618 of 45.2074 mW)
   * - ``scripts/ir_split.py``
     - PASS: top 0.69% (VDD) and 0.64% (VSS); top plus worst partition 1.36%
   * - ``scripts/vt_share.tcl``
     - PASS: top 2.1%, bank 2.0%, sequencer 4.6% SLVT, also on the respin netlists of
       the bank and the sequencer
   * - ``scripts/xprop.sh --name final`` on the three final netlists
     - PASS
   * - ``make signoff`` in a clean clone of bc72c31 (stopped)
     - bank and sequencer SIGNOFF PASS with ``--record``; scan shift, the four-state runs,
       SLVT share and the IR split passed on that top; then stopped, since the next ECO
       stage replaced its top

Respin own checks, on the respin sign-off runs above and the respin bank's run of 6c3a5aa:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``scripts/flat_sta.tcl`` with ``FLAT_REVISION=respin``
     - PASS: func SS setup +0.014 ns, hold +0.002 ns; func FF hold +0.005 ns; shift SS hold
       +0.002 ns; shift FF hold +0.005 ns
   * - ``make views REVISION=respin``, ``make views_sta REVISION=respin``, ``make
       model_margins REVISION=respin``
     - PASS
   * - ``scripts/xprop.sh --name final_respin``
     - PASS
   * - ``scripts/vt_share.tcl`` on the three respin netlists
     - PASS: bank 2.0%, sequencer 4.6%, top 2.1%
   * - ``make idle_power`` with the respin netlists and SPEF
     - PASS, 3.0% (1.3618 of 45.2229 mW)

A first ``make views_sta REVISION=respin`` was stopped at its start, since the top
respin's sign-off folder was being written again; the run in the table came after.

``.ci/run`` on a clean clone of d0a168f with an empty HOME passed (10 passed, 323 s). Not
run: ``make signoff`` as one run on d0a168f, and ``--release`` runs of any configuration.
