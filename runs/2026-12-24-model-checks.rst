Partition views without their derates: the flat setup miss traced and mended
==============================================================================

Flat timing of the signed-off build (``make signoff`` at fb112b0) missed setup by 0.009 ns at
SS on ``u_spine.data_q[442]`` to ``u_bank1/u_receive.entry[0][58]``, where the top's
sign-off, which reads the bank's Liberty view, passed the same path at +0.0039 ns. This
record traces the 12.7 ps between them and the change that followed.

The two paths side by side
--------------------------

From ``build/flat_sta/func.SS.paths.rpt`` and the top's ``timing/func/SS/setup.rpt`` of that
run, in ps:

.. list-table::
   :header-rows: 1

   * - item
     - flat
     - top on the bank's view
   * - data at ``u_bank1/sp_in_data[58]``
     - 1401.5
     - 1401.7
   * - clock at ``u_bank1/clk``
     - 1377.4
     - 1380.7
   * - bank's part: data from the pin to D, setup, clock from the pin to CLK
     - 122.1 + 30.4 - 202.8 = -50.3
     - setup arc -59.9
   * - slack
     - -8.8
     - +3.9

So 3.3 ps come from the load that the view gives the clock gate at ``u_bank1/clk``, and 9.6
ps from the bank's setup arc.

Cause
-----

The bank's views are written by ``write_timing_model`` in a session of one corner
(``flow/abstract.tcl``). Probes on the bank's final database (the clean build's, in
OpenROAD, with the abstract stage's SDC and the flow's ``9_final.spef``):

- Written twice in one session, once with the SDC's derates (5% on cells and nets, 10% on
  the staging macros) and once with them set to 1, the two Liberty files are the same but
  for the library name. The model leaves the derates out.
- The bank alone with the derates set to 1 gives ``sp_in_data[58]`` (rise) 110.0 ps from
  the pin to D, 30.4 ps of setup and 200.3 ps of clock from the pin to CLK: 110.0 + 30.4 -
  200.3 = -59.9 ps, the arc as written.
- At the top, the view's delay arcs (clock to output) are derated again, since the top's
  SDC derates every cell delay, the partitions' included. Setup and hold arcs are checks,
  which that derate does not touch. So the partitions' own 5% on the data and clock paths
  inside them was nowhere in the top's sign-off.

A first idea, giving the views the edges that the top drives into each partition (48.6 ps
at the bank's ``clk`` pin, 17 ps at its data pins, at SS), was tried on the bank's abstract
stage and dropped: it moved the same arc to -66.6 ps, further from flat, because it adds
the edges' delay but still no derate.

The margins that the views leave out were measured by ``scripts/model_margins.tcl`` (below)
on the views of the build at 0c211c1 (``VIEWS_DIR=build/views``), as the derated margin
over the model's value, in ps:

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup arcs: least, median, most
     - hold arcs: least, median, most
   * - bank, SS (592 arcs each)
     - 11.0, 15.9, 30.4
     - 14.0, 16.3, 20.7
   * - bank, FF
     - 6.3, 9.0, 16.8
     - 8.1, 9.2, 11.7
   * - sequencer, SS (508)
     - 10.1, 17.8, 33.6
     - 13.3, 18.2, 20.2
   * - sequencer, FF
     - 5.9, 9.9, 18.3
     - 7.9, 10.1, 11.0
   * - top, SS (1,640)
     - 9.3, 11.4, 47.9
     - 10.7, 11.7, 34.5
   * - top, FF
     - 4.4, 6.8, 29.7
     - 6.2, 7.0, 21.6

The top's own view, handed to the chip, had the same fault.

Change
------

``flow/model_checks.tcl`` rewrites each setup and hold arc of a written view with the margin
that the level's session gives with its derates. At each input pin the input delay is set
to 0 against the arc's clock, the pin's slack is read with the derates and again with all
derates unset, and the arc takes the model's value plus the difference. Without derates
every arc must imply the same clock uncertainty as the others of its kind (35 ps setup, 8
ps hold on ``clk``; 300 and 8 ps on ``pclk``) to 0.05 ps, or it keeps the model's value and
is named.

Tried on the abstract stage first (a trial build of 0c211c1 with the call also in
``flow/abstract.tcl`` and in the abstract stage's key): all 1,184 arcs of the slow view were rewritten, 11.0 to
30.4 ps added, and ``sp_in_data[58]`` became setup -44.40 / -44.31 ps and hold 115.79 /
120.64 ps (rise / fall), the derated margins of the probe. The insertion delays did not
change.

The top was then built again on those abstracts, from synthesis, with ``THREADS=10``:

.. list-table::
   :header-rows: 1

   * - stage (flow's own report)
     - derated abstracts
     - the signed-off build
   * - tree built
     - WNS +0.022 ns, hold -0.000 ns
     - +0.023 ns, -0.000 ns
   * - global route
     - WNS -0.387 ns, TNS -24.646 ns, hold -0.273 ns
     - -0.284 ns, -0.459 ns, -0.304 ns
   * - ECO stage, on its first extraction
     - WNS -0.202 ns, TNS -2.157 ns, hold -0.163 ns
     - -0.008 ns, -0.008 ns, -0.152 ns
   * - ECO first round
     - 2,142 hold buffers, 96 input-pin buffers, 4,217 nets routed again; detailed
       routing went from 5,049 violations to 1,657 in five iterations and ended its 64th at 1,655 (842 shorts,
       502 end-of-line keep-outs, 155 spacing), most between x = 90 and 160 um, and the
       stage stopped: "the ECO route leaves 1655 violations, the route left 0"
     - 1,778 hold buffers, 71 input-pin buffers, 3,448 nets routed again, routed clean

The derated arcs ask more of the top on every partition input, and the first ECO round's
buffers no longer fit the centre column. Closing that needs room or a different repair, and
was not done in this revision. So the abstracts, and with them the top's sign-off, stay as
``write_timing_model`` leaves them, and only the hand-off views carry the derated arcs:
``flow/views_timing.tcl`` calls ``derate_model_checks`` on every view it writes (55276e3).
On the views of the top written this way, 3,280 of 3,286 arcs took 9.3 to 47.9 ps at SS;
``presetn`` (arcs to both clocks) and ``rst_n`` (a reset under its own bound, whose arcs the
model takes otherwise) keep the model's values.

``scripts/model_margins.tcl`` (``make model_margins``, and in ``make signoff`` for both
revisions) compares every view's arcs with the derated margins of its session and fails
where one is short by more than 1 ps. It failed at every level and corner on the views of
0c211c1 (the figures above), and passed on the bank's slow view with the derates taken out
of its SDC, and on bank and top slow views written with the change (every difference 0.0
ps).

Results
-------

In ``make signoff`` at 55276e3 (runs/2026-12-24-release.rst), on the signed-off databases:

- ``model_margins``: PASS at every level, slow and fast, on both revisions; every
  compared difference 0.0 ps. At the top, ``presetn`` (two clocks) and the two setup arcs
  of ``rst_n`` are named and left out.
- ``views_sta``: the bank's and the sequencer's views time as their sign-off runs did (their
  own netlists; the arcs play no part there). The top timed on the derated partition views
  reads setup -0.0116 / +0.1844 / +0.2662 ns at SS / TT / FF against sign-off's +0.0039 /
  +0.1964 / +0.2701 ns; hold agrees at +0.0334 / +0.0214 / +0.0150 ns. The check fails on
  both revisions and stands in ``signoff/pending`` with flat timing.
- Flat timing is unchanged: func SS setup -0.009 ns, TNS -0.058 ns.

Open: the top's sign-off rests on abstracts without the derates. The next step is a top built on
derated abstracts whose first ECO round routes, for which the 1,655 violations of the trial
are the starting point.
