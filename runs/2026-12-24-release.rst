Release 1.0: make signoff at 55276e3 and the release runs
===========================================================

``make signoff THREADS=6 TOP_THREADS=10`` ran in a clean clone of 55276e3 whose build folder
held the stages of the earlier runs (runs/2026-12-24-clean-build.rst,
runs/2026-12-24-top-signoff.rst). Every stage key matched, so no database was built again:
the run judged the databases signed off before, built the respin levels and both
revisions' views, and ran every own check. It took 7,324 s and ended
``make signoff: FAIL: flat_sta views_sta respin_signoff flat_sta_respin
views_sta_respin``. A run at 0c211c1 just before it (6,343 s) ended ``make signoff:
FAIL: flat_sta respin_signoff flat_sta_respin``; 55276e3 adds the derated check arcs of the
views and their comparison (runs/2026-12-24-model-checks.rst).

Then ``signoff run signoff/NAME.toml --release -j 4 --out DIR`` ran for each of the six
configurations, each in a run of its own with its own folder, the base levels first and the
respin partitions only after the top respin's run of ``make signoff`` had ended (the top's
levels check reads the newest report of each partition).

Sign-off command, signoff 1.6d
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` (``--record``)
     - ``--release``
     - setup SS / TT / FF (ns)
     - hold SS / TT / FF (ns)
   * - rsq_bank
     - SIGNOFF PASS
     - SIGNOFF PASS (660 s)
     - +0.0324 / +0.1375 / +0.1665
     - +0.0346 / +0.0209 / +0.0057
   * - rsq_seq
     - SIGNOFF PASS
     - SIGNOFF PASS (760 s)
     - +0.0284 / +0.1221 / +0.1558
     - +0.0217 / +0.0191 / +0.0117
   * - rsq_top
     - SIGNOFF PASS
     - SIGNOFF PASS (1,580 s)
     - +0.0039 / +0.1964 / +0.2701
     - +0.0334 / +0.0214 / +0.0150
   * - rsq_bank_respin
     - SIGNOFF PASS
     - SIGNOFF PASS (606 s)
     - +0.0322 / +0.1374 / +0.1663
     - +0.0354 / +0.0215 / +0.0056
   * - rsq_seq_respin
     - SIGNOFF OPEN (frozen, goals)
     - SIGNOFF FAIL (frozen, goals; 560 s)
     - as rsq_seq
     - as rsq_seq
   * - rsq_top_respin
     - SIGNOFF OPEN (frozen, levels, goals)
     - SIGNOFF FAIL (frozen, levels, goals; 1,262 s)
     - +0.0040 / +0.1963 / +0.2701
     - +0.0334 / +0.0214 / +0.0150

Setup and hold are the register paths of the functional mode (``slack`` items
``setup/func/CORNER`` and ``hold/func/CORNER`` of each ``report.json``). The respins of the
sequencer and the top are open on the frozen check, which the command refuses ("frozen.start
is the final layout itself": their databases equal their bases byte for byte), and on the
four placement goals that come from it (``tool:`` rows of ``signoff/pending``). A release run
admits nothing open, so those two fail.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
   * - scan shift, every chain
     - PASS at all three levels
     - PASS at all three levels
   * - four-state runs (RTL, final netlists)
     - PASS
     - PASS
   * - SLVT share
     - 2.0%, 4.6%, 2.4%
     - 2.0%, 4.6%, 2.4%
   * - idle power
     - 3.2% (1.4681 mW against 45.5993 mW)
     - 3.2% (1.4681 mW against 45.6089 mW)
   * - floorplan check, IR split
     - PASS
     - not run on the respin
   * - flat timing
     - FAIL: func SS setup -0.009 ns (``u_spine.data_q[442]`` to
       ``u_bank1/u_receive.entry[0][58]``), TNS -0.058 ns; hold +0.011 ns SS, +0.002 ns FF;
       shift met
     - FAIL, the same path and figures
   * - views against sign-off
     - bank and sequencer agree at every corner; top setup -0.0116 / +0.1844 / +0.2662 ns
       against +0.0039 / +0.1964 / +0.2701 ns, hold agrees
     - as the base: top setup -0.0116 / +0.1843 / +0.2661 ns against +0.0040 /
       +0.1963 / +0.2701 ns, hold agrees
   * - views' check arcs against derated margins
     - PASS at every level, slow and fast
     - PASS at every level, slow and fast

The top's views read worse than its sign-off by 12 to 15.5 ps of setup because the
partitions' views now carry their derates in their setup and hold arcs and the abstracts
that the sign-off reads do not; flat timing, which needs no model, misses by 0.009 ns on
the same kind of path. Both stay open (``signoff/pending``).
