Top to GDS and its first full sign-off run
==========================================

The top was built in a scratch folder on the partitions' views while the sequencer was
still routing: the bank's final views, and a sequencer view written from its global-routed
database (propagated clock, global-route parasitics). Its route, ECO and finishing stages
read the sequencer's final views, and the sign-off run read the final LEF, Liberty and GDS
of both partitions from ``build/``. Flow of commit 99f5ef6 with the top's first-pass stages
(``flow/cts_top.tcl``, ``flow/grt_top.tcl``, ``flow/eco_top.tcl``), ``THREADS=4``; the finished
files were copied to ``build/rsq_top`` for ``signoff run signoff/rsq_top.toml -j 8 --record``.
Two stages were carried over rather than rerun after changes that did not touch their
inputs' content (the bank's abstract key and a trial stop), and ``make`` has not yet rebuilt
the top from the committed files in one go.

Clock structure
---------------

The first tree trial left the root gates' single-sink nets to the partitions unbuffered
(the tree builder skips a net with one sink; 4.7 ns to the sequencer's clock pin) and,
balancing the gated branches, put 164 delay buffers (about 1 ns) ahead of the root gates.
The floorplan now puts the six root gates in a row above the clk pin with chains of
BUFx12f to each partition (3 or 4 buffers to a bank, 1 to the sequencer), and the top's
tree is built on its own clock nets only.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placed (interim views)
     - +0.132
     - 0
     -
   * - tree built and repaired
     - -0.036
     - -0.066
     - -0.000
   * - routed
     - -0.177
     - -0.498
     - -0.145
   * - ECO (slew only) and finished
     - -0.085
     - -0.221
     - -0.098

Global route had no overflow in either channel or either gap beside the sequencer.
Hold repair at global route had not finished its first iteration on 1,624 endpoints after
45 minutes, so this pass leaves hold to sign-off.

Sign-off
--------

SIGNOFF FAIL. The DRC, levels and record groups had not finished when this record was written, and the run ended with the session, so the top has no DRC result yet. The failing groups and their causes are in ``signoff/pending``; the verdicts
are in ``reports/rsq_top_signoff.txt``.

- structure (16 unread APB write bits) and crossings (83 crossings with no entry) failed
  for want of configuration entries. With the entries added, ``--only crossings,structure``
  passes.
- slack: setup -0.085 ns on a scan hop from bank 2 to the sequencer, hold -0.098 ns on 414
  endpoints.
- electrical and clocks: one pclk leaf at 0.55 ns slew, and 15 always-on port registers up
  to 0.214 ns before the mean clock arrival.
- ir: 1.47% on VDD and 5.9% on VSS (limit 1.0%).
- constrained: a false path on clk-to-pclk scan inputs removes a crossing's bound.

The root gates' wake paths (a command or partial-write valid to a root gate's enable)
missed their gating check by up to 0.18 ns at the tree stage estimate. The gates are
clocked at the root, about 0.35 ns before the mean register arrival that the port budgets
count from. This is the structural question for the next pass: move the gates' clock
later with the feeds shortened to match, or register the wake terms, which changes the
specified wake latency and the RTL.

Not run on the top yet: flat timing of the three levels, the scan shift simulation of the
top chains, and the idle power check on the final netlists.
