Every level rebuilt from committed files in an empty build folder
==================================================================

``make signoff THREADS=6 TOP_THREADS=10`` ran in a clean clone whose ``build/`` pointed at an
empty folder, so that every stage of every level was made again from the repository alone.
The earlier sign-off of the top (runs/2026-12-25-top-close.rst) stood on partitions built at
6c3a5aa and on an ECO stage whose last session was run by hand. The run was stopped three
times by a fault of the flow, each mended in a commit of its own, and restarted in the same
folder, where make kept every stage whose inputs had not changed.

Determinism of the partitions' tree stage (85459af)
---------------------------------------------------

The bank's tree stage made a database that differed from the earlier build of the same stage
key. The placement and every report up to global route matched, but the DEFs differed in the
order of the four macro clock buffers: ``flow/cts.tcl`` sorted the macros' database handles,
whose order follows their memory addresses and so changes from session to session. The global
route guides then moved a little (an M5 guide query of 1,959 against 1,960), and the bank's
ECO route stopped with DRT-1231 on ``u_ingress.entry[1][116]$_DFF_P_/SI``, the scan input of a
register that no change touched.

e699d10 takes the macros in order of name. The bank's tree stage run twice from the same placed
database at ``THREADS=6`` then gave byte-identical databases. No other stage was run twice in
this way.

A pin without access in the ECO route (e699d10)
-----------------------------------------------

With the buffers in name order the bank's ECO route stopped with DRT-1231 on the same pin.
The recovery that the top's ECO stage had (the named pin's net loses its wires, and the route
runs again in the same session) was moved into ``flow/eco_route.tcl`` for every level, and on
the bank it did not help: the second route started from 135 violations and ended with 135.
The stage was run up to its detailed route on a copy of the routed bank and its database saved.
On that database in one session, a failed route followed by the removal of all 18,788 signal
wires still started its next route from 135 violations, so the router keeps the failed
attempt's partial routes in its own state. In a new session on the same saved database, with
only the wire of ``net3291`` (the pin's net) removed, the route ended with 0 violations.

50d54dd makes the stage run itself again in a new session after DRT-1231, with the nets of
the named pins unrouted along with the changed ones, at most three sessions. In this run the
bank's first session stopped on that pin and the second routed clean; the bank's flow figures
then equal the earlier build's (final WNS +0.031 ns, hold +0.007 ns).

Moved port repeaters in the top's later ECO rounds (50d54dd)
------------------------------------------------------------

The top's third ECO round ran ``straighten_port_repeaters`` for the first time in a build: the
four repeaters of ``cmd0_valid`` ran 302 um to their last, and three were moved onto a 120 um
channel path. The round's legalizer then locked every cell that existed before the round,
so the moved repeaters stayed off the sites and overlapping, and ``check_placement`` stopped
the stage (DPL-0033). a916019 locks only the cells that kept their master and place.

``make signoff`` carries on after a failing step, and its later steps (the views) depend on
the final stage, so after this failure they started the top's ECO stage again at the default
``THREADS``. That run was stopped.

Results at a916019
------------------

The partitions were built at 50d54dd and the top from its ECO stage on at a916019; a916019
changes only the top's ECO script, so every stage key in the folder is a916019's. The flow's
own figures (``runs/reports/LEVEL_flow.txt``):

- bank: final WNS +0.031 ns, hold +0.007 ns, as in the earlier build.
- sequencer: final WNS +0.028 ns, hold +0.012 ns; its sign-off figures equal the earlier
  build's to the last digit.
- top: global route -0.181 ns after repair (the earlier build -0.111 ns), worst a spine net
  into ``u_bank1/sp_in_data[57]`` with 680 ps of estimated wire delay; first ECO round
  -0.009 ns, third +0.007 ns with hold -0.000 ns, fourth +0.007 ns with hold +0.011 ns; the
  finishing report -0.010 ns on ``cmd3_valid`` into ``u_icg_seq``, whose port delay it
  counts from the unextracted tree.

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
     - 0.0335
     - 0.69%

The top's worst pin slew is 0.3132 ns at SS (limit 0.32 ns, ``pin_buffer_u_bank2_scan_in_0_/A``),
its mutants 27 of 30 and 20 of 20, its coverage 99.86% of lines and 99.73% of branches, and its
cell area 1,954 um2.

Own checks of the base, from the log of ``make signoff`` and, for the views, of
``make views``, ``make views_sta`` and ``make model_margins`` run after it
(``runs/reports/own_checks.txt``):

- scan shift PASS at every level; four-state runs PASS on RTL and on the final netlists;
  SLVT share 2.0%, 4.6% and 2.3%; partitions' floorplan checks PASS; IR split PASS (1.36%
  on VDD, top plus worst partition); idle power PASS, 1.3538 of 45.2207 mW (3.0%).
- Flat timing FAIL: hold -0.128 ps at FF in the func and shift modes, from ``cmd0_valid`` to
  ``u_aon.cmd_taken_q``. The port delay counts from the clock of
  ``u_bank0/g_lane[1].u_fadd/sum_frac[11]`` (242.8 ps), and the capturing register is clocked
  at 325.9 ps. func SS setup +0.004 ns, hold +0.017 ns; func FF setup +0.230 ns; shift SS setup
  +0.899 ns, hold +0.017 ns, shift FF setup +1.038 ns; port-register clocks within 49 ps at SS
  and 31 ps at FF (limit 60 ps).
- Views against sign-off FAIL at the top's slow corner: setup +0.0051 ns on the views against
  +0.0089 ns; hold and the other corners and levels agree within 1 ps. The views' partition
  arcs carry the partitions' derates and the abstracts that sign-off reads do not; the path
  behind the 3.8 ps was not reported.
- Check arcs against derated margins PASS at every level, slow and fast views.

Respin
------

``make respin THREADS=4`` and ``make respin_levels THREADS=4`` ran in the same folder once the
bank and then the top were final, beside the base's sign-off runs, and
``make respin_signoff THREADS=4`` once the top was signed off. Change A took 25 spare cells
(3 flops, 22 gates) and change B 14 (1 flop, 7 gates, 6 delay inverters), as before; the
sequencer's and the top's respin databases equal their bases byte for byte.

- rsq_bank_respin: SIGNOFF PASS, setup +0.0387 ns, hold +0.0068 ns; the frozen check finds
  no instance added, removed, moved or resized.
- rsq_seq_respin: SIGNOFF OPEN on the frozen check and its goals alone (``tool:`` rows).
- rsq_top_respin: SIGNOFF OPEN on the frozen check, its goals and the levels check, which
  follows the sequencer respin's verdict; setup +0.0089 ns, hold +0.0137 ns.

The respin's own checks ran as the commands of ``make signoff``'s respin part, one after the
other, beside the base's views: SLVT share PASS at every level; the four-state run on the
respin netlists PASS; idle power PASS, 1.3538 of 45.2365 mW (3.0%); flat timing FAIL on the
same path as the base, hold -0.323 ps at FF in both modes, whose port delay counts from
``u_bank2/u_pass.grant_left[6]`` (242.6 ps); func SS setup +0.004 ns.
The respin's views time as its sign-off runs did within 1 ps at every level and corner but
the top's slow corner, where they read setup +0.0048 ns against +0.0089 ns (FAIL), as on the
base. Their check arcs hold the derated margins at every level (PASS).

How the run was made
--------------------

``make signoff`` ran the build, the sign-off runs of the three levels, scan shift, the
four-state runs, the partitions' floorplan checks, SLVT share, the IR split, flat timing and
idle power. It was then stopped, before its views and its respin part, so that those could
run beside each other in the same folder as separate targets (``make views``,
``make views_sta``, ``make model_margins`` and the respin commands above). No stage was
built or stamped by hand, and no ``--release`` run was made.
