Clean build on a new machine: top clock repeaters and port skew
===============================================================

The machine had been replaced and the build folder was empty, so every level was built
again by ``make`` in a fresh clone. The partitions were built side by side with
``THREADS=6`` (bank 1,649 s, sequencer 3,671 s to their abstracts). The sequencer's
sign-off figures equal those of the last clean build to the last digit. The bank's setup
slack at SS reads +0.0324 ns against +0.0090 ns there, and its TT and FF figures agree
within 0.1 ps, so this machine does not repeat the bank's slow-corner result of the
last one. ``signoff run --release`` passed at both partitions on these databases before
the top was built (SIGNOFF PASS, 29 groups each).

Repeater placement
------------------

The top's ECO stage at the committed scripts (commit ba9d264) stopped with::

    eco: no place clear of the partitions for a repeater on clknet_3_3__leaf_clk_regs

That tree net starts at (104.1, 115.2), at the sequencer's north-west corner, and feeds
leaf buffers in the west gap (98.7, 36.0 and 98.9, 60.6), in the bottom strip (131.0,
16.1) and in the east gap (193.3, 59.0). The repeater went halfway along an L from the
driver to the centre of the far loads, and on this build both corners of that L lay inside
the sequencer. Each far load now takes the shortest path from the driver that stays in the
channels, an L or a Z whose middle leg runs 2 um outside a partition's edge, and loads
whose halfway points lie within 25 um of each other share a repeater. The net got three::

    eco: 2 loads of clknet_3_3__leaf_clk_regs behind a repeater at (98.7, 78.4)
    eco: 1 loads of clknet_3_3__leaf_clk_regs behind a repeater at (100.3, 52.3)
    eco: 1 loads of clknet_3_3__leaf_clk_regs behind a repeater at (176.9, 115.2)

Port skew
---------

The clock reaches the top at its south edge, at (121, 2). The tree of the always-on and
register flops (``clk_regs``) has its root buffer north of the sequencer, at (146, 116).
Its feed from the port runs round the sequencer and reads 74 ps and 148 ps of slew on the
routed extraction, and the gates and leaves of the bottom strip are fed back down round
it (``clknet_1_0_0_clk_regs``, 88 ps and 150 ps). The tree stage balances port registers on
estimated wires, which cross the partitions, so these registers come out late after
routing. After the ECO's first round, port registers lay from -35.5 to +83.3 ps about the
mean of all registers (late arrivals at SS on the flow's extraction). The latest were the
last flops of chains 1 and 2 (``u_regs.credit_reload[3]`` and ``[4]``, leaves 65 and 66,
+83 ps), which reach ``scan_out`` through the chain's lockup latch, open in the functional
mode while the clock is low, and ``u_aon.pw_open_q[3]`` in the east gap (+66 ps). The tree
stage's own balancing leaves the chain ends out, so only the ECO stage sees them.

The ECO stage now feeds such branches again on the routed extraction. For each port
register more than 30 ps after the mean, the lowest pin above it (a buffer input, or the
buffer ahead of a clock gate, so that no register leaves its gate) is fed from a net higher
on its own path: a BUFx12f beside that net's driver, a channel path of at most 150 um, and
as many BUFx4 at the pin as land the register nearest the mean (0.3 ps/um of wire, 25.5 ps
a BUFx4 at SS). Eight branches were fed::

    eco: clkbuf_leaf_39_clk_regs (+66 ps from the mean) fed from clk_regs over 127 um and 5 BUFx4, about 1 ps off
    eco: clkbuf_gate__10301_ (+40 ps from the mean) fed from clkbuf_root_delay_2_net over 30 um and 10 BUFx4, about 0 ps off
    eco: clkbuf_leaf_65_clk_regs (+83 ps from the mean) fed from clkbuf_port_root_net over 15 um and 10 BUFx4, about 3 ps off
    eco: clkbuf_leaf_7_clk_regs (+41 ps from the mean) fed from clknet_0_clk_regs over 145 um and 3 BUFx4, about 4 ps off

The first version repaired hold in the same round as the new branches, before they were
routed, so the fed registers were timed as if they had no wire. After routing, port
registers lay from -35.2 to +31.1 ps about the mean, but setup read -0.018 ns at SS on
``u_spine.data_q[442]`` to ``u_bank1/sp_in_data[58]``, a path that starts on a fed leaf whose
launch clock came out 36 ps after the mean. The branches are now routed in a round of their
own, and each later round repairs setup and hold on its own extraction.

Two trials on the way to the fix did not finish: destroying a buffer left without loads
crashed the detailed router in the same session (signal 11 in pin access), and buffers
created before the incremental global route was started were left without guides. The
stage therefore leaves a pin that is the only load of its net alone, and makes every change
after ``global_route -start_incremental``.

Sign-off figures
----------------

``make signoff THREADS=6 TOP_THREADS=10`` ran in the fresh clone at commit d175c13, on the
partitions built above (their stage keys are unchanged since ba9d264) and a top rebuilt
from its ECO stage. From ``signoff run signoff/NAME.toml --record``:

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
     - SIGNOFF FAIL (slack, electrical)
     - -0.0163 / +0.1832 / +0.2591
     - +0.0006 / -0.0005 / -0.0031
     - 0.0300
     - 2,139
     - 73.4%

The top's misses::

    fail setup/func/SS: -0.016298 ns (at least 0), u_spine.data_q[442]$_DFF_P_/QN to u_bank1/sp_in_data[58]; 2 of 6027 endpoints miss
    fail hold/func/FF: -0.003127 ns (at least 0), apb_pwdata[0] to u_apb.req_wdata_q[0]$_DFF_P_/D; 1 of 5943 endpoints miss
    fail slew/func/SS: 1 pins over; worst pin_buffer_u_bank2_scan_in_1_/A 0.3339 ns (at most 0.32)

Port skew at the top went from 0.0706 ns (3 of 193 over) on the earlier build to 0.0300
ns (none over) at SS, 0.0268 ns at TT and 0.0267 ns at FF. The setup miss is the feeds'
own cost. Three of the eight BUFx12f hang on the BUFx4 delay chain behind the ``clk``
pin, which slowed that chain and put the whole top tree about 24 ps later against the
partition feeds (``u_spine.data_q[442]`` clocked at 533.9 ps against 509.6 ps before the
feeds). Setup repair on the next extraction could not buffer the spine path (RSZ-0075).
The hold miss is on an APB input that the ECO stage's own extraction read at +0.015 ns,
and the slew miss is the input of the first round's buffer at bank 2's ``scan_in[1]``,
which no later round repairs.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final databases
     - PASS: bank 2 chains (3,430 flops), sequencer 8 chains (5,173), top 8 chains (2,328 of
       its own, through the partitions in 2,718 cycles)
   * - four-state run
     - PASS on RTL in both reset orders and on the final netlists from four start states
   * - floorplan check (placed partitions)
     - PASS
   * - SLVT share (final netlists)
     - PASS: bank 2.0%, sequencer 4.6%, top 2.3%
   * - IR split
     - PASS: VDD 0.64% bank, 0.69% sequencer, 0.77% top, 1.46% top plus worst partition;
       VSS 1.38%
   * - flat timing
     - FAIL: func SS setup -0.029 ns (``u_spine.data_q[442]`` into bank 1), hold -0.005 ns at
       SS and -0.006 ns at FF (``pw2_valid`` to ``u_aon.clk_on_q[2]``); port-register clock
       means within 45 ps at SS and 30 ps at FF (limit 60 ps), the top's latest; shift met
   * - idle power
     - PASS: 1.531 mW idle against 45.77 mW under the workload, 3.3% (limit 15%)

Shared feed buffers (trial)
---------------------------

The ECO stage was then changed (commit fcfd6ec) so that each tapped net takes one BUFx12f,
shared by every branch fed from it, and only nets driven by a BUFx8 or stronger or by a
clock gate are tapped. It ran with ``THREADS=5`` on a copy of this build's routed top (the
clean make signoff's top ran with ``THREADS=10``), and the gate feeds and one leaf moved off
the delay chain::

    eco: clkbuf_leaf_3_clk_regs (+35 ps from the mean) fed from clknet_0_clk_regs over 68 um and 4 BUFx4, about 3 ps off
    eco: clkbuf_gate__10301_ (+40 ps from the mean) fed from clkbuf_port_root_net over 30 um and 7 BUFx4, about 9 ps off
    second round: WNS 0.003 ns, TNS 0.000 ns, hold WNS -0.076 ns
    fourth round: WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.015 ns

``signoff run signoff/rsq_top.toml --only slack,clocks,electrical`` on it read:

.. list-table::
   :header-rows: 1

   * - figure
     - make signoff, d175c13
     - trial, fcfd6ec
   * - setup, func SS
     - -0.0163 ns
     - +0.0036 ns
   * - hold, func FF
     - -0.0031 ns
     - -0.0029 ns
   * - port skew
     - 0.0300 ns
     - passes (clocks 16 of 16)
   * - worst slew
     - 0.3339 ns
     - 0.3336 ns

The hold miss on ``apb_pwdata[0]`` and the slew miss at bank 2's ``scan_in[1]`` are
unchanged and stay in ``signoff/pending``. No full ``make signoff`` has been run on this
change, so the other groups, flat timing and the respin were not judged on it.

Respin
------

The same ``make signoff`` built the respin on this base (changes A and B on the routed bank
took 29 and 14 spare cells, as before) and judged it:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS (ns)
     - hold FF (ns)
     - frozen
   * - rsq_bank_respin
     - SIGNOFF PASS
     - +0.0322
     - +0.0056
     - 0 added, removed, moved or resized; equivalent to the patched RTL (144 outputs, 3,377
       registers)
   * - rsq_seq_respin
     - SIGNOFF PASS
     - +0.0284
     - +0.0117
     - no table in the configuration of d175c13
   * - rsq_top_respin
     - SIGNOFF FAIL (slack, electrical, as the base)
     - -0.0162
     - -0.0031
     - no table in the configuration of d175c13

Scan shift passed at all three respin levels, and the four-state run and the SLVT share
passed on the respin's final netlists. The sign-off command still refuses a frozen start
equal to the final layout (``error run: frozen.start is the final layout itself``, tried
again with signoff 1.6d). The sequencer's and the top's respin configurations now keep
their frozen tables and goals, with ``tool:`` rows in ``signoff/pending``. With them,
``signoff run signoff/rsq_seq_respin.toml`` on the same databases (a run of its own with
``--out``) gave ``SIGNOFF OPEN rsq_seq_respin: 28 passed; open: frozen, goals``. The top's
respin was not judged again with its frozen table.

``make -j2 views THREADS=1``, for the base and with ``REVISION=respin``, ran beside
``make signoff`` on this build's databases and ended without error. The views were not
compared with the sign-off runs.

On the respin's final netlists flat timing failed as on the base (func SS setup -0.029 ns,
hold -0.005 ns at SS and FF on ``pw2_valid``), and idle power passed at 3.3%. The
invocation ended after 8,305 s with::

    make signoff: FAIL: signoff-rsq_top flat_sta respin_signoff flat_sta_respin

Not done
--------

- No full ``make signoff`` has judged the shared feed buffers (commit fcfd6ec).
- The release runs (``signoff run --release``) were made only at the two partitions, on
  this build's databases before the top was built. The top and the respin levels had no
  release run, and release 1.0 was not made.
- The views were not compared with the sign-off runs.
