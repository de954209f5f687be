Bank to GDS and its first passing sign-off
==========================================

Built with ``make finish LEVEL=rsq_bank THREADS=4`` and judged with
``signoff run signoff/rsq_bank.toml -j 4 --record`` on the flow of commit d1479fd (route, ECO
and finishing stages). The route stage ran before commit d1479fd added its second routing
round for leftover violations. That round runs only when the first leaves a violation, and
the bank's left none, so its stamp was carried over rather than routed again.

What the first full run showed
------------------------------

A first run on the routed database, before the ECO stage existed, failed two groups. Every
other group passed, DRC and LVS among them.

- electrical: 28 pins over the 0.32 ns slew limit at the fast corner (worst 0.354 ns), all in
  adder lane 2. They are loads of one TIELOx1 net of over a hundred pins, which synthesis
  leaves to each module and which no repair buffers, since the net is constant.
- slack: hold -0.014 ns at the slow corner, from ``scan_in[0]`` to the first flop of segment 0,
  and up to -0.002 ns on staging-macro write data at the fast corner.

Fix
---

``flow/eco.tcl`` now runs between routing and finishing. It reads the extraction of the
routed database, gives each tie load its own tie cell, repairs slew and hold (4 ps margin),
legalizes only new and resized cells and routes the changed nets again. On the bank it
added 909 cells (838 ties, 70 hold buffers, 1 repair buffer) and rerouted 980 nets to zero
violations.

The extractor rewrites the wires it reads. The first ECO trial extracted in its own session
and then routed, and the router saw 446,569 violations. Extraction now runs in a separate
session (``flow/extract.tcl``).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before ECO
     - signoff
   * - setup WNS, slow (ns)
     - +0.051
     - +0.047
   * - hold WNS, all corners (ns)
     - -0.014
     - +0.001 (fast)
   * - slew misses
     - 28
     - 0
   * - DRC violations
     - 0
     - 0
   * - IR drop
     -
     - 0.54% (limit 1.5%)
   * - power, workload (mW)
     -
     - 34.9, of which macros 27.5
   * - clock latency / skew, slow (ps)
     -
     - 242 / 56
   * - utilization (signoff's count)
     -
     - 54.6%

The verdict was SIGNOFF PASS (27 groups passed; the record group, new with this run,
was not applicable). The full list is in ``reports/rsq_bank_signoff.txt`` and the flow's
figures per stage in ``reports/rsq_bank_flow.txt``.

Left open: hold at the fast corner has 1.4 ps of margin, below the 4 to 6 ps that flat
timing of a level inside a block can lose, so flat timing of the whole design may show
misses here.
