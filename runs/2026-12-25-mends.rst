RTL mends, a new layout of every level and the respin made again
=================================================================

Three RTL faults were mended (a region posted again read before its write-back, the APB read
data and ``CORE_STATUS[0]`` across a short core reset) and the placement stage's setup margin
was given in ps. Each changes a laid-out level, so every level was built again from synthesis
on a new machine (``THREADS=6`` for the partitions, ``TOP_THREADS=10`` for the top), and the
respin was made again on the new base.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test
     - before (a9e0efe's RTL)
     - after
   * - a first-position pass read a row whose write-back from the previous pass was still
       in the read-add-write pipeline
     - ``rsq_bank_pass`` holds ``issue`` on ``row_busy``, a flop computed one cycle ahead
       from the row that issues next and the stages as they will stand
     - write-back sweep in bench run ``review`` (145 cases, ``tb/rsq_tb_writeback.svh``);
       ``make sim`` also checks ``row_busy`` against the stages in every active cycle
       (``tb/rsq_tb_checks.sv``)
     - 97 of 145 cases wrong, exactly L = 1 to 5 with the bank at position 1 to 3, in
       ``make sim``, ``make eco_sim_a`` and ``make eco_sim_ab``
     - 0 wrong in all three; workload still 3.565 beats a cycle
   * - after a core reset the clk side took the pending request again and reloaded
       ``ack_rdata_q`` while the APB side could be capturing it
     - ``req_stale_q`` in ``rsq_top_regs``: no request is taken after a core reset until
       ``req`` was seen low
     - handshake sweep in bench run ``apb`` (``tb/rsq_tb_handshake.svh``): 132 reads of
       ``CHAINS_DONE`` with a reset 2 to 12 cycles after the acknowledge at 12 pclk phases
     - 96 reads returned 0 with ``PSLVERR`` = 0
     - 114 returned the acknowledged value, 18 failed with ``PSLVERR`` = 1 and 0
   * - the 7-cycle reset window could fall between two pclk edges, so ``CORE_STATUS[0]``
       missed a minimum reset and a waiting access was not failed
     - ``reset_status_q`` in ``rsq_top_aon`` holds the status 24 cycles past the window (31
       cycles, 36.5 ns, with the shortest reset)
     - same run: 120 waiting accesses across a reset, and 104 back-to-back polls of
       ``CORE_STATUS``
     - 20 accesses not failed, 74 resets never read as 1
     - 0 and 0

The existing runs ``reset`` and ``errors`` read clk registers straight after a core reset.
With the longer status they failed (``PSLVERR`` 1), so the bench now lets the status show
for three pclk cycles and polls it back to 0 first, as software must. Every run starts 85 ns
later (``workload_start_ns`` 221.3 to 306.0), and the throughput is unchanged. The two new
sweeps run inside existing runs, since the sign-off design check allows 12 bench runs and
change B's ``special`` run makes the respin's twelfth. The function checks of CI passed at
59e10e5 (bank and sequencer mutants 100%, top 27 of 30 as before, coverage 100/100% and
99.86/99.73%).

Layout
------

Placement now repairs setup to 10 ps (it read 0.01 ps). The partitions built once each:

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS
     - tree WNS
     - global route (after repair)
     - final (flow)
     - sign-off
   * - rsq_bank (e44349f's RTL)
     - +0.085
     - +0.023
     - +0.030
     - +0.048 / hold +0.009
     - all checks pass but ``record``
   * - rsq_bank (arbiter kept, 6c3a5aa)
     - +0.078
     - +0.030
     - +0.032
     - +0.031 / hold +0.007
     - SIGNOFF PASS, setup +0.0400 ns, hold +0.0069 ns
   * - rsq_seq
     - +0.040
     - +0.025
     - +0.030
     - +0.028 / hold +0.012
     - SIGNOFF PASS, setup +0.0284 ns, hold +0.0117 ns

The first respin on the new bank stopped in change A: ``eco_patch.py`` raised a KeyError
(a later proof's cone held a net already replaced by a base net), and once that was mended
the change needed 48 gates and 3 flops against the limit of 30 spare cells. Synthesis had
merged the arbiter's request into the write enables, so the cone went down into the ingress
in-flight compares. The arbiter is now kept as a module of its own, which costs nothing in
timing, and change A takes 22 gates and 3 flops (25 spare cells), change B 7 gates, 1 flop
and 6 delay inverters (14). Through change A the slow corner meets setup by 0.103 ns on the
extracted routing, and the respin bank is SIGNOFF PASS.

The top
-------

The top was built four times on the new partitions, each from the stage that changed, at
``TOP_THREADS=10``. Figures are the flow's, in ns.

.. list-table::
   :header-rows: 1

   * - build
     - tree
     - global route (after repair)
     - routed, extracted
     - ECO stage
   * - 5bad55f's RTL on the e44349f bank
     - -0.037
     - -0.278
     - -0.225
     - first round could not buffer the sequencer gate's enable (RSZ-0075); stopped
   * - enable OR trees rebuilt (0bf2180), same bank
     - +0.021
     - -0.120
     - -0.036
     - rounds 1 to 3: +0.006 / +0.002 / +0.002, hold -0.006 / -0.060 / +0.009; stopped
       when the bank changed
   * - bank with the arbiter kept (6c3a5aa)
     - +0.022
     - -0.322
     - -0.064, hold -0.060
     - first round at 15 ps: 2,084 hold endpoints, 2,925 buffers, 179 routing violations;
       again 179 after the 208 nets in them were routed again (7546cd0)
   * - first round at 5 ps (a2ba8ef)
     - as above
     - as above
     - as above
     - first round: 890 endpoints, 1,063 buffers, 0 violations, +0.029, hold -0.016;
       second round +0.025, hold -0.071; third round 1,621 endpoints, 543 buffers, 3,581 nets routed again, 123 violations (126 nets routed again did not clear them)

Synthesis of the mended top nested the sequencer's four command valids in two OR4 cells, and
the floorplan's split of the root gates' enables took only one die-port term, so the
sequencer's enable was left as synthesized, with an OR4 in the west channel 200 um from its
gate (-0.278 ns at global route). The split now rebuilds each enable's whole OR tree.

The ECO stage's hold repair then dominates. Its worst endpoints are scan inputs
(``u_regs.ack_rdata_q[26]/SI`` at -54.6 ps, ``u_aon.status_count[0]/SI`` at -92 ps with a
25 ps margin at the tree stage, which ran out of buffers after 3,160, RSZ-0060). The chains
are stitched by location, so a hop can join registers whose clocks differ by most of the
spread that the ECO's late-port feeds make (-46 to +57 ps about the mean in the second
round). Thousands of hold buffers in the centre column leave shorts on M2 at y 140 to 155
um that a second route of the nets involved does not clear. The worst hold path at global route
shows where the spread comes from: ``u_regs.beats_drained[25]`` to
``u_regs.ack_rdata_q[26]/SI`` at -116.7 ps (fast corner), where the capturing register sits
behind the local clock gate ``_10324_``, whose clock buffer the tree stage tapped 126 um away
(``clkbuf_gate__10324_``, 152 ps from its input to its output at FF) while its scan
neighbour hangs on an ordinary leaf at 272 ps. The next step is to tap the top's local
gates beside them, then to stitch the top's chains by clock arrival or put a lockup latch on
each hop between branches, so that the scan inputs need few hold buffers. So the mended top has no final database, and no
sign-off run of it was made.

What was not run
----------------

- The top's sign-off run, its scan shift, flat timing (both modes, so the restored shift
  check has not yet run on a layout), the views and their comparisons, idle power, the IR
  split, the four-state run on final netlists and the SLVT share of the top.
- The respins of the sequencer and the top, which need the top's base, and ``--release``
  runs of any configuration.
- ``make signoff`` as one run: its partition steps ran (bank and sequencer SIGNOFF PASS,
  scan shift, the four-state RTL run, floorplan checks, SLVT share), then it was stopped
  when the top's ECO stage failed. The bank and sequencer were judged again with
  ``--record`` for the figures in runs/signoff.csv.

The pictures in runs/pictures of the bank and the sequencer are of these builds. Those of the
top are still release 1.0's (55276e3), since the mended top has no final database.
