Top signed off: ECO rounds on the extraction, views against sign-off, release runs
==================================================================================

The build folder of the clean clone (runs/2026-12-24-clean-build.rst) was still on this
machine, so the partitions and the top up to its routed stage were reused at unchanged stage
keys. Only the top's ECO stage and what follows it ran again.

Cause of the top's hold miss
----------------------------

The clean build's top missed hold by 3.1 ps at FF on ``apb_pwdata[0]`` to
``u_apb.req_wdata_q[0]``, where the ECO stage's own extraction read +15 ps. The SDC counts
each port delay from the register nearest the mean clock arrival (``at_mean_arrival``), and
that register is chosen when the SDC is read. The flow's sessions read the SDC before any
parasitics, so the register was chosen on the unextracted tree. Sign-off reads the SPEF
first. Probes on the clean build's final top, all in OpenROAD on the flow's ``9_final.spef``:

.. list-table::
   :header-rows: 1

   * - session
     - pclk reference register
     - its FF arrival (ps)
     - hold on ``apb_pwdata[0]`` (ps)
   * - SDC, then SPEF; slow and fast corners (the ECO stage's order)
     - ``u_apb.u_bank_status_sync.stage1[14]``
     - 138.0
     - +35.4
   * - SDC, then SPEF; fast corner alone
     - ``u_apb.u_bank_status_sync.stage1[14]``
     - 138.0
     - +35.4
   * - SPEF, then SDC; slow and fast corners
     - ``u_apb.core_rdata_q[1]``
     - 98.1
     - -4.5
   * - SPEF, then SDC; fast corner alone
     - ``u_apb.u_bank_status_sync.stage2[1]``
     - 99.5
     - -3.1
   * - sign-off run (``timing/func/FF/hold.rpt``)
     - ``u_apb.u_bank_status_sync.stage2[1]``
     - 99.5
     - -3.1

Commit a98b4bf runs each later round of the top's ECO stage in a session of its own, which
reads the round's extraction before the SDC, and prints the reference registers it got. A
later round also mends slew on the routed wires: each input pin over the limit on the
extraction has its load moved behind a BUFx12f halfway along its driver's channel path
(the clean build's slew miss was the wire from ``scan_in[5]``'s port buffer round bank 2 to
its ``scan_in[1]`` pin buffer, 0.334 ns at SS). The first ECO run of a98b4bf met setup, hold
and slew after its fourth round and then stopped, because openroad refuses a ``return``
outside a procedure; c570657 makes a round a procedure. A fifth round alone, run by hand on
that database, read the result and changed nothing (43 s).

The stage's log at fb112b0 (``runs/reports/rsq_top_flow.txt``)::

    eco: port delays of clk count from u_spine.data_q[267]$_DFF_P_/CLK
    eco: port delays of pclk count from u_apb.req_wdata_q[9]$_DFF_P_/CLK
    first round: WNS 0.006 ns, TNS 0.000 ns, hold WNS -0.004 ns
    second round: WNS 0.003 ns, TNS 0.000 ns, hold WNS -0.076 ns
    eco: 1 loads of net1339 behind a repeater at (198.5, 16.8)
    third round: WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.013 ns
    fourth round: WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.015 ns
    eco: the fourth round meets setup, hold and slew and has no late port registers, so round 5 changes nothing

The stage took 1,596 s at ``THREADS=10`` (9.5 GB). The finishing stage still reads the SDC
before the SPEF, so its report (``final: ... hold WNS 0.010 ns``) is not sign-off's figure. The
partitions' ECO stage (``flow/eco.tcl``) has the same order; it was not changed, so that the
signed-off partitions keep their stage keys.

Sign-off figures
----------------

``make signoff THREADS=6 TOP_THREADS=10`` in the clean clone at commit fb112b0, 6,885 s. From
``signoff run signoff/NAME.toml --record`` (excerpts in ``runs/reports/``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / TT / FF (ns)
     - hold SS / TT / FF (ns)
     - port skew SS (ns)
     - cells (um2)
     - utilization
   * - rsq_bank
     - SIGNOFF PASS
     - +0.0324 / +0.0924 / +0.1161
     - +0.0346 / +0.0209 / +0.0057
     - 0.0367
     - 3,124
     - 54.5%
   * - rsq_seq
     - SIGNOFF PASS
     - +0.0284 / +0.1106 / +0.1285
     - +0.0217 / +0.0191 / +0.0117
     - 0.0160
     - 4,217
     - 56.1%
   * - rsq_top
     - SIGNOFF PASS
     - +0.0039 / +0.1964 / +0.2701
     - +0.0334 / +0.0214 / +0.0150
     - 0.0310
     - 2,106
     - 73.3%
   * - rsq_bank_respin
     - SIGNOFF PASS
     - +0.0322 / +0.0925 / +0.1162
     - +0.0354 / +0.0215 / +0.0056
     - 0.0368
     - 3,124
     - 54.5%
   * - rsq_seq_respin
     - SIGNOFF OPEN (frozen, goals)
     - +0.0284 / +0.1106 / +0.1285
     - +0.0217 / +0.0191 / +0.0117
     - 0.0160
     - 4,217
     - 56.1%
   * - rsq_top_respin
     - SIGNOFF OPEN (frozen, levels, goals)
     - +0.0040 / +0.1963 / +0.2701
     - +0.0334 / +0.0214 / +0.0150
     - 0.0310
     - 2,106
     - 73.3%

The top's worst slew is 0.2863 ns at SS (limit 0.32), its clock-pin slew 40.1 ps at TT
(limit 60), and its mutants 27 of 30 and 20 of 20. The first run of this build, at c570657,
failed the top only on the two pending rows that no longer matched a miss ("nothing fails
under the pending row ... remove the row"); fb112b0 removed them.

The respin bank's frozen group passed (5 of 5: no instance added, removed, moved or
resized); changes A and B took 29 and 14 spare cells. The respins of the sequencer and the
top were tried again with their ``[frozen]`` tables: signoff 1.6d still stops with
"frozen.start is the final layout itself", so frozen and the four placement goals stay open
under their ``tool:`` rows, and the top respin's levels check is open because the sequencer
respin is. Nothing else is open at either.

The runs/signoff.csv rows of rsq_top and rsq_top_respin come from two further
``signoff run ... --record`` runs on the same databases with their own ``--out`` folders,
since the clean clone's copy of the file was reset before it was saved. Their figures equal
those of the ``make signoff`` run. The top's rerun ended SIGNOFF FAIL on its levels check
alone: it read ``rel2_rsq_seq_respin/report.json``, the sequencer respin's release run (FAIL
on its ``tool:`` rows), as the sequencer's newest report, because that run had ended after
the ``make signoff`` run. The top's own release run, made before the respins' release runs,
read the sequencer's passing report and passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - respin
   * - scan shift on the final databases
     - PASS at all three levels
     - PASS at all three levels
   * - four-state run
     - PASS (RTL and final netlists)
     - PASS (final netlists)
   * - floorplan check (placed partitions)
     - PASS
     - not run (placement unchanged)
   * - SLVT share
     - PASS: 2.0%, 4.6%, 2.4%
     - PASS: 2.0%, 4.6%, 2.4%
   * - IR split
     - PASS: VDD 0.64% / 0.69% / 0.77%, 1.46% top plus worst partition; VSS 1.38%
     - not run
   * - flat timing
     - FAIL: func SS setup -0.009 ns (TNS -0.058 ns), hold met (+0.011 ns SS, +0.002 ns FF),
       shift met, port-register clock means within 25 ps (limit 60)
     - FAIL: the same figures
   * - idle power
     - PASS: 1.468 mW against 45.60 mW, 3.2%
     - PASS: 1.468 mW against 45.61 mW, 3.2%

The flat setup miss is ``u_spine.data_q[442]`` to ``u_bank1/u_receive.entry[0][58]``, a
1.0 ns spine route of eleven buffers into three of the bank's input hold buffers. The top's
port registers arrive 24 ps after the bank's (0.499 against 0.475 ns mean at SS); the top's
own run, on the bank's Liberty view, reads that path with +0.0039 ns. It stays in
``signoff/pending``.

Views against sign-off
----------------------

``make signoff`` now builds the views of both revisions and times them in OpenSTA against
the sign-off runs (``scripts/views_sta.tcl``: the written netlist, SPEF and functional SDC of
each corner and, at the top, the partitions' Liberty views). On the clean build's views
(d175c13) it agreed at every level and corner. Given a sign-off folder of the other partition
it failed as it should (``views_sta: FAIL views of rsq_bank slow, ... differ from sign-off``).

In the run at fb112b0 the partitions agreed to 0.1 ps, and the top's hold did not: +0.0218 /
+0.0154 / +0.0085 ns from the views against +0.0334 / +0.0214 / +0.0150 ns at sign-off, on
paths from the partitions' outputs. The views' partition models differed from the abstract
stage's, which sign-off reads: every clock-to-output arc of the bank's fast model was 6.8 ps
earlier (``ctl_ready``: 192.1 against 198.9 ps at the smallest load). Written again on the bank
in trial sessions, the model equalled the abstract stage's with the original SDC, and with
the written SDC only once timing had been brought up to date before
``write_timing_model``. Commit 2a60f07 does that. ``make views THREADS=4`` and then ``make
views_sta``, for each revision, ran side by side in the clean clone at 2a60f07 on the same
databases. Both ended PASS: every level and corner within 0.1 ps of its sign-off run (top,
base: setup +0.0039 / +0.1964 / +0.2701 ns and hold +0.0334 / +0.0214 / +0.0150 ns at SS / TT
/ FF, views and sign-off alike; respin setup +0.0040 ns at SS, the rest as the base). The six
partition Liberty models of the views now equal the abstract stage's, date lines aside.
The shift mode is not compared (``doc/integration.rst``).

Release runs
------------

``signoff run signoff/NAME.toml --release`` in runs of their own, each with its own
``--out``, on the databases above:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - rsq_bank
     - SIGNOFF PASS (29 passed)
   * - rsq_seq
     - SIGNOFF PASS (29 passed)
   * - rsq_top
     - SIGNOFF PASS (30 passed)
   * - rsq_bank_respin
     - SIGNOFF PASS (30 passed)
   * - rsq_seq_respin
     - SIGNOFF FAIL: frozen and goals, the ``tool:`` rows, which a release may not leave open
   * - rsq_top_respin
     - SIGNOFF FAIL: frozen, levels and goals, as above
