Closure pass: partitions at their locked outlines, root gates at the partitions
===============================================================================

Every level was rebuilt by ``make`` from the commits named below and judged with
``signoff run signoff/NAME.toml --record``. The top's clock scheme was first tried at the
tree stage in a scratch folder, on the second-pass partitions' views. The figures of that
trial are estimates at the tree stage and are marked so.

Partition outlines
------------------

The lock now carries the die area of each partition as a goal (bank 8,130 to 8,440 um2,
sequencer 8,105 to 8,410 um2). The second pass had sized both cores on a 15% allowance for
the tree, hold buffers and repair, and ended at 54.6% and 56.4% against 53% and 54%.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells, second pass (um2)
     - final cells, second pass (um2)
     - growth measured
     - growth now
   * - rsq_bank
     - 2,873
     - 2,999
     - 20%
     - 1.20
   * - rsq_seq
     - 3,828
     - 4,029
     - 21%
     - 1.21

Both cores keep the 92.88 um height (the bank's height is no longer derived from its area),
so the bank's die is 87.21 x 95.04 um (8,288 um2) and the sequencer's 87.26 x 95.04 um
(8,293 um2), as ``make floorplan`` reported at commit 5152a4d.

Bank
----

Built at commit 5152a4d with ``THREADS=6``. The ECO stage now repairs hold to 15 ps. The
routed bank read a hold slack of -0.000 ns in the flow, so the stage ran and added 1,807 hold
buffers and 838 tie cells (``RSZ-0032 Inserted 1807 hold buffers``), +3.2% of cell area, and
routed 4,385 nets again in 21 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (SIGNOFF PASS)
     - this pass
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 groups
   * - die (um2)
     - 8,042
     - 8,288
   * - setup, func SS (ns)
     - +0.047
     - +0.009
   * - hold, func FF (ns)
     - +0.0014
     - +0.0052
   * - utilization
     - 54.6%
     - 54.5%
   * - clock pin slew (ps)
     -
     - 36.9

The 15 ps margin bought 3.8 ps of hold at sign-off, and cost 38 ps of setup and the area
that keeps the bank 1.5 points over its 53% sizing target.

Top GDS stream and LVS
----------------------

The second pass's top failed LVS and DRC on one cause: ``flow/stream.py`` read each
partition's GDS over the layout with KLayout's default of adding to a cell of the same name,
so every kit cell that a partition used held its shapes two or three times. The stream step
now copies each partition cell by cell, mapping its kit cells onto the kit's and its own via
cells onto new cells. Streamed again from the second-pass top's DEF (commit 5152a4d), the
copied ``rsq_bank`` and ``rsq_seq`` equal their own GDS on all 36 layers (XOR empty), a kit
cell such as ``BUFx2_ASAP7_75t_R`` holds 72 shapes as in the kit, and
``signoff run signoff/rsq_top.toml --only lvs`` passed 7 of 9 items. The two that failed were
the pending rows for this fault, which were then removed.

Top clock: root gates at the partitions
---------------------------------------

Trials at the tree stage (``flow/cts_top.tcl`` on a scratch copy of the top, the second-pass
partitions' views, with their insertion delays written by the new abstract step: bank
228.5 ps, sequencer 243.8 ps at the slow corner). Slack of each root gate's gating check and
the partitions' port-register arrival against the top's mean, slow corner, *(est.)*:

.. list-table::
   :header-rows: 1

   * - trial
     - bank gates (ps)
     - sequencer gate (ps)
     - partitions against the top's mean (ps)
     - what was wrong
   * - second pass, sign-off
     - -73 and -4
     - -97
     - flat: up to +148
     - gates at the root, see the plan's wake budget
   * - gates at the pins, feeds from the clk port, taps as start
     - 
     - 
     - -342 to -31
     - the port's own driver (BUFx2) drove five feeds and the tree, 200 ps at the feed root
   * - feed root buffer, placement left to the placer
     - 
     - 
     - -10 to +16
     - feed buffers gathered at their gates, the root buffer 200 um from the pin
   * - feed buffers placed along the band, gaps and channels
     - +33 to +123
     - +45 to +48
     - -16 to +11
     - port registers 380 to 526 ps against a mean of 431 ps
   * - tree builder's trunk delay removed, root buffer at the pin, leaves pulled
     - +43 to +74
     - -4 (second-pass sequencer, clk pin at its south-west corner)
     - -7 to +3
     - 

The last trial's spread of the top's own port registers was 380 to 502 ps against a mean of
440 ps. The sequencer's check in these trials rests on the second-pass sequencer, whose clk
pin stands at its south-west corner; the rebuilt sequencer has it at the middle of its north
edge, 127 um nearer the command ports.

Sequencer
---------

Built at commit 5152a4d with ``THREADS=6``, its clk pin at the middle of its north edge.
Detailed routing took 64 minutes (6,030 violations after the first pass, 0 after the
fifth). The ECO stage added 2,107 cells for the 15 ps hold margin and routed 4,183 nets
again. The first sign-off run failed only on its two pending hold rows, under which nothing
failed any more; with the rows removed the second run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - this pass
   * - verdict
     - SIGNOFF FAIL, hold -0.0018 ns
     - SIGNOFF PASS, 28 groups
   * - die (um2)
     - 7,909
     - 8,294
   * - setup, func SS (ns)
     - +0.038
     - +0.028
   * - hold, func FF (ns)
     - -0.0018
     - +0.0117
   * - utilization
     - 56.4%
     - 56.1%
   * - clock pin slew (ps)
     - 33
     - 28.9

The margin over-covers the flow's difference from sign-off at the sequencer (the flow read
+0.012 ns on the final database, sign-off +0.0117 ns). The hold buffers keep the
sequencer 2.1 points over its 54% sizing target.

Top
---

Built by ``make`` on the rebuilt partitions: floorplan to tree stage at commit 7182423,
global route and detailed route there, and the ECO and finishing stages again at commit
0f07ebf (the tree stage's figures below are from that build). The die is 291.71 x
208.17 um (60,725 um2, goal at most 62,700 um2).

The tree stage moved the top datapath's gate onto the root buffer's net, put five delay
buffers ahead of the top's own tree, and left the partitions' port registers within -7 to
+4 ps of the top's mean (``cts: u_seq port registers at 470 ps, top mean 477 ps``). It fed
23 leaves anew. After routing, on the ECO stage's extraction, every root gate met its gating
check:

.. list-table::
   :header-rows: 1

   * - gate
     - wake term
     - slack after routing (ps)
   * - bank 0 to 3
     - ``pw<i>_valid``
     - +118, +111, +110, +124
   * - sequencer
     - ``cmd0_valid``
     - +87
   * - top datapath
     - ``u_bank1/sp_out_valid``
     - +93

Two faults remained after routing and are now mended in the top's ECO stage
(``flow/eco_top.tcl``):

- ``u_spine.route_q[1]`` to ``u_bank1/sp_in_data[17]`` missed setup by 0.052 ns at
  sign-off. The net reached the bank's pin with 2.1 ns of slew and 0.69 ns of wire delay,
  since a partition's view sets no slew limit at its input pins, and setup repair could not
  buffer it (``RSZ-0075 makeBufferedNet failed``). The stage now buffers every partition
  input pin over 150 ps (102 pins).
- Eight leaf inputs behind the tree stage's BUFx4 chains read 0.52 ns of slew against the
  library's 0.32 ns (the electrical group). Clock buffers whose loads read over 200 ps now
  take a BUFx12f (3 buffers).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
   * - tree built
     - +0.023
     - 0.000
   * - global route, after repair
     - -0.245
     - -0.236
   * - detailed route
     - -0.131
     - -0.150
   * - ECO (2,498 hold buffers in the first build), finished
     - +0.031
     - +0.010

The top's sign-off run on the ECO of commit 0f07ebf (``signoff run --record``) passed 27
groups, slack among them (setup +0.031 ns at SS, hold +0.0011 ns at FF), DRC, LVS, IR
(0.77% VDD, 0.72% VSS), levels and goals (60,725 um2). It failed on nine clock-buffer
inputs over 0.32 ns (``slew/func/SS: 9 pins over; worst clkbuf_leaf_1_clk_top_regs/A
0.444 ns``), and port skew stayed open (``0.073493 ns (at most 0.0588),
spare_c0_r4_flop0/CLK at 0.5465, mean 0.473; 4 of 193 port registers over``). The slow
net runs from the crossbar round the sequencer to six leaves in the west gap. A trial that
puts a BUFx12f halfway to such loads cleared them in the flow, but read hold -0.004 ns and
was not signed off.

Own checks on these databases: flat timing passes in func at both corners and in shift at
SS, with the port-register clocks of all levels 0.025 ns apart at SS (was 0.148 ns); the IR
split passes (VDD top plus worst partition 1.46%); the four-state run on the final netlists
passes; SLVT share 2.0%, 4.6% and 2.1%; scan shift passes on both partitions (2 chains of
1,715 flops, 8 chains of 646 and 647). Idle power and the top's scan shift were started but
not finished before this record.

Clean make signoff
------------------

``make signoff THREADS=5`` ran in a fresh clone with an empty build folder, started at
commit 843789b. The clone was advanced to 0f07ebf before the top's stages began; those
commits changed top files only, and the partitions' stage keys were equal. Both partitions
passed their sign-off runs. The top's ECO stage stopped in detailed routing on
``DRT-1231`` (a pin without an access point), so the top's sign-off run judged no layout.
The ECO stage does not yet destroy and route again the nets that such an error names.
