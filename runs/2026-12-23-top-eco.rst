Top ECO: clock repeaters, a second hold round and DRT-1231
==========================================================

The closure pass left the top with nine clock-buffer inputs over the library's 0.32 ns of
slew at SS (worst ``clkbuf_leaf_1_clk_top_regs/A`` at 0.444 ns) and its clean build stopped
in the ECO stage's detailed routing on ``DRT-1231``. This record covers the fixes in
``flow/eco_top.tcl`` (commits aa66f48 and b10681a), a trial of them on the closure's routed
top, and the clean build.

Cause
-----

The tree builder's net ``clknet_4_1__leaf_clk_top_regs`` runs about 120 um from the
crossbar round the sequencer to six leaf buffers in the west gap. Its wire dominates the
transition, so a BUFx12f driver left the far loads at 0.44 ns. A second net,
``clknet_3_2__leaf_clk_regs``, feeds four loads at the west end of the bottom strip the
same way.

``DRT-1231`` names a pin that detailed routing finds no access point for, after the hold
buffers of the ECO stage have been placed beside it. The remedy in the sign-off command's
closure notes is to destroy the named net's wires and route again.

Fix
---

- Clock repeaters. A clock net with a load over 250 ps of slew at SS gets a BUFx12f at
  half its L-shaped path, on the leg clear of the partition blocks, and its loads over
  150 ps move behind it.
- A second round. After the first hold repair and routing, the stage extracts its own
  result, reports the port-register spread and any slew miss, repairs hold again if the
  slack reads under 15 ps, and routes only the nets it touched.
- ``DRT-1231``. The stage reads detailed routing's output, destroys the wires of each
  named pin's net and routes again, at most three times.
- A trial also clocked the late port registers one or two levels up the tree. It gave
  three clock pins 157 ps of slew at TT and port skew 0.0597 ns at FF (limit 0.0588 ns),
  so commit b10681a took it out again.

Trial on the closure's routed top
---------------------------------

Commit aa66f48, which still held the late-register move, ran its ECO stage on the routed top
of the closure pass in a scratch folder with ``THREADS=4`` (4,396 s). It repeated four loads
of ``clknet_3_2__leaf_clk_regs`` at (93.1, 95.0) and six of ``clknet_4_1__leaf_clk_top_regs``
at (93.7, 112.2), inserted 1,863 hold buffers and routed 3,725 nets again. Its own extraction
read WNS +0.032 ns and hold -0.020 ns with no slew miss, so the second round added 33 hold
buffers and routed 356 nets with no DRC. ``signoff run`` on it passed 28 groups, electrical
among them (worst clock-buffer input 0.298 ns at SS), with setup +0.0279 ns at SS and hold
+0.0005 ns at FF. It failed on clocks, from the move: three clock pins at 157 ps of slew at
TT, and port skew 0.0597 ns at FF (limit 0.0588 ns). The logs of this trial were lost with
its machine, so these figures are those read at the time.

Clean build
-----------

The clean ``make signoff`` (``runs/2026-12-23-closure-clean.rst``) built the top at the
stage keys of commit b10681a with ``TOP_THREADS=10``. The ECO stage read::

    routed: WNS -0.131 ns, TNS -0.185 ns, hold WNS -0.150 ns
    eco: 102 buffers at partition input pins over 150 ps
    eco: 4 loads of clknet_3_2__leaf_clk_regs behind a repeater at (93.1, 95.0)
    eco: 6 loads of clknet_4_1__leaf_clk_top_regs behind a repeater at (93.7, 112.2)
    [INFO RSZ-0032] Inserted 1855 hold buffers.
    first round: WNS 0.031 ns, TNS 0.000 ns, hold WNS -0.016 ns
    eco: port registers from -44.1 to 75.0 ps about the mean
    eco: 0 slew misses after the first round
    [INFO RSZ-0032] Inserted 60 hold buffers.
    eco: 120 nets routed again in the second round
    final: WNS 0.031 ns, TNS 0.000 ns, hold WNS 0.013 ns

Detailed routing raised no ``DRT-1231`` in this build, so the retry was not exercised on a
real database. It was seen to destroy and route again on a small database built for it.

.. list-table:: Top, sign-off figures
   :header-rows: 1

   * - figure
     - closure, ECO of 0f07ebf
     - clean build
   * - worst clock-buffer input slew, SS
     - 0.444 ns, 9 pins over 0.32 ns
     - no pin over
   * - setup, func SS
     - +0.031 ns
     - +0.0307 ns
   * - hold, func FF
     - +0.0011 ns
     - +0.0009 ns
   * - port skew, SS
     - 0.0735 ns, 4 of 193
     - 0.0706 ns, 3 of 193
   * - port skew, TT
     - not read
     - 0.0634 ns, 3 of 193

Port skew stays open in ``signoff/pending``. The late registers are ``u_regs.chains_done``
on the bottom strip's leaves 59 and 64 (around x = 140 um, y = 6 um), which one long net
feeds from the west gap round the sequencer. Four attempts have missed it, the move above
among them.
