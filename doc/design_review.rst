=============================
Hastings-RSQ design review
=============================

The plan was checked before design work by working concrete cases through it,
recomputing its budgets and keeping only the faults that a case shows. R1 to R9 come
from the first plan. S1 to S6 come from a second check of the plan with those fixes
in place. Each fix is part of ``plan.rst`` and ``interface.rst``, and the base RTL
carries it (for R5 and R7, the provisions that the respin builds on).

The last column names bench runs by their ``+test`` plusarg, with the task in
``tb/rsq_tb_tests.svh`` where a run holds several cases. All eleven bench runs passed
in the ``make sim`` run that measured the workload figure below. The Murphi figures
come from an earlier run of ``make model`` and were not repeated for this table. In
that run ``chain_protocol`` explored 16,216,745 states in 126 s and ``seq_pipeline``
394,450 states in 12 s, and neither found an error. A check that has no result yet is
marked so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 28 33

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - After reset the sequencer closed its gate, since each gate enable came
       from a sequencer register below a gate, and never woke. A core could then
       write 128 beats into a closed bank, each accepted and lost, and its post
       passed the ingress barrier on stale counts.
     - high
     - An always-on block in the top forms each final enable from the early enable
       and the port's valid, holds ready low while the partition is in reset, gated
       or opening, and forces all gates open until the partitions' reset registers
       have released.
     - Bench run ``wake``: with every gate seen closed, a partial write, a ``DESC``
       and posts in the first cycles. A waking transfer must be refused in its first
       cycle and taken in the next, and the tiles are checked bit for bit. While it
       watches the gates (here and in ``review``), the bench fails any ready at a
       gated partition.

       Bench run ``reset``: ready stays low through the core reset and the force-open
       window, and a transfer offered in the first cycle after it is taken.

       ``make xprop``: the four-state reset run passes on the RTL and on the
       synthesized netlists of all three levels. ``make idle_power
       POWER_STAGE=synth``: idle standard-cell power is 2.0% of the workload's on the
       synthesized netlists (limit 15%); it has not yet run on the final netlists.
   * - R2
     - The drain sent its last 8 beats and its gate closed two cycles later, so the
       8 returning credits met a stopped counter and the next chain waited for ever.
       A core reset with 8 beats held in the L2 let the credits returned after it
       raise the count to 13.
     - high
     - The credit counter runs on the ungated clock. A core reset reloads it, and
       the L2 must drop its outstanding credits on the same reset.
     - Bench run ``late_credit``: credits return 20 cycles late, ``DRN_CREDIT`` must
       read 8 after an idle gap, and ``rst_n`` falls in mid-drain with beats sent
       after it fell and stray credit pulses during the reset. The count must read 8
       after the reset and after the next chain. The bench's L2 fails on any beat
       beyond its credits in every run.

       Bench run ``review``, case 3 (late credits after the last pass).

       Murphi ``chain_protocol``: L2 credits and the core reset, with the drain's
       count and the L2's owed credits never above the reload value.
   * - R3
     - The four rotated chains of 128 beats need a region in each bank, four
       against two buffers, and with steps run one after another only two chains
       fit, about 1.3 beats a cycle. The metric was not defined.
     - high
     - The hops of a chain overlap as a wavefront, each bank serves one chain at a
       time and double-buffers with its core, and a beat counts when a partial enters
       the sum. The rate is ``4L/(L+h+c)``.
     - Bench run ``workload``: ``FIGURE beats_per_cycle 3.565`` over 2,298 cycles,
       measured by ``make sim`` on the present RTL. The run fails below 3.5.

       ``python3 -m model.perf``: 3.576 for sixteen chains.
   * - R4
     - Chain X (0,1) with its partial in bank 0 buffer 0 and chain Y (0,2) in buffer
       1 were picked in consecutive cycles. Only read ports were reserved, so both
       read bank 0 in each cycle and two beats met at one ``sp_out``.
     - high
     - A bank runs one pass of one chain at a time, so ``sp_out`` belongs to the
       bank, and each step generator issues its bank's passes in pick order.
     - Bench run ``bank_pair`` (first case of ``test_bank_pair``): X and Y as in the
       case, posted together, drained in the order they became eligible and checked
       bit for bit. In the same run ``source_credit_late`` puts X and Y back to back
       while bank 1 is busy behind a slow L2, so bank 0 starts Y before the credits
       for X arrive.

       Murphi ``chain_protocol``: each bank's ``sp_out`` carries the rows of one pass
       in order.
   * - R5
     - In the respin, a 64-beat pass writing rows 0 to 63 of bank 1 buffer 0 lost
       the port to core 1 at the ninth conflict, and the fixed-latency pipeline
       dropped the sum of that row. Three flops could not hold the counter's nine
       states.
     - high
     - Each hop is flow controlled with credits, and the read-add-write pipeline
       has one ``hold`` input, which the drain's credits already drive in the base.
       Change A registers the eighth straight loss in the ``hold`` flop, so the
       pipeline holds in the next cycle while the core write takes the port, and
       ``hold`` still comes straight from a flop. A first trial decided the win in the
       cycle that drives ``hold`` and missed setup by 0.371 ns at placement. With the
       loss registered, three flops count the seven losses before it.
     - Respin bench run ``write_port`` (in ``eco/change_a.patch``, run by ``make
       eco_sim_a``): a 64-beat pass writes rows 0 to 63 of bank 1 buffer 0 while core 1
       writes rows 64 to 127 and refills rows 0 to 63. Each row must take the pass's
       sum once and then the refill, the tiles are checked bit for bit, and in every
       run of the patched tree a ninth straight loss fails. Legal traffic loses at
       most once in a row there, so a second scene forces the arbiter's pair match
       high, and 7 writes then win after eight losses with no write lost. The run fails
       with the base arbiter's rule, with a win that does not hold the pipeline, and
       with the win at the ninth loss.

       Respin build (``make respin``): change A on the routed base bank takes 25 spare
       cells (3 flops, 22 gates), and its paths into ``hold`` meet setup by 0.103 ns at
       the slow corner on the extracted routing (0.032 ns at the placement estimate
       before routing). The respin netlist is proved equal to the synthesized patched
       RTL by the sign-off's equivalence check.

       In the base, bench run ``data`` holds the adder pipelines in mid-chain with
       late, jittered L2 credits and checks every lane, which exercises the ``hold``
       input that the change relies on.
   * - R6
     - ``fakeregfile_128x64`` is 8.36 x 33.6 um with all signal pins on its left
       edge. Four in one column are 134.4 um long against a bank edge of about
       90 um.
     - high
     - Two stacks of two, the west stack mirrored (MY), with both pin edges facing a
       shared logic strip of 15 um (14.97 um as placed, at least 10 um) for the hold
       buffers.
     - Bank placement (``make place LEVEL=rsq_bank``), which ends in
       ``check_placement`` and a macro check, then ``scripts/check_floorplan.tcl`` on
       its database: PASS for macro order, orientation, abutment, the north edge,
       the strip width and the keep-outs. The same script runs in CI.
   * - R7
     - Infinity or NaN is all eight exponent bits set. Over four lanes, reducing 32
       bits with two-input spare gates takes at least 31 cells before the sticky OR,
       more than 30.
     - medium
     - The adder's last stage registers a special-result flag for each lane in the
       base, since that flag selects the special result. Change B is then an OR of
       four flags, one sticky flop and the spare output, about 7 cells.
     - Respin build (``make respin``): change B on the result of change A takes 8
       spare cells (1 flop, 7 gates).

       Respin bench run ``special`` (in ``eco/change_b.patch``, run by ``make
       eco_sim_b``): each bank's adders make +inf, -inf and NaN from finite and special
       operands in turn, each after a core reset, and only that bank's bit reads 1 over
       APB, through later traffic, a write of ones, an APB reset and closed gates.
       Finite traffic, sums at the edge of overflow and forwarded specials leave every
       bit at 0. The run fails on the base RTL, with one lane left out of the OR, with
       the flag taken from the sum's exponent, with the flag not held, and with the
       lane flags not qualified by the sum stage's valid.
   * - R8
     - A 70 um sequencer in a 77 um centre column left gaps of 3.5 um. The 262
       spine wires of bank 1 had to run north beside it against 223 tracks at full
       use, and the way round through the channel overflowed its mouth.
     - medium
     - The sequencer takes the bank's core height (92.88 um) and its width from its
       area (81.05 um core), and the die is made wide enough (282.47 um) to leave
       11 um of top area on each side (11.05 and 10.97 um as placed).
     - ``flow/floorplan_top.tcl`` stops on a side gap below 10 um or a channel wider
       than 12 um.

       Global route of the top with its overflow read in both gaps and both
       channels: the top has not been routed yet, so there is no result.
   * - R9
     - Core 0's last write was accepted in cycle t-1 and its post in t. The write
       reached staging at the end of t at best and its count reached the sequencer
       in t+2, so the chain was eligible in t+3, not t+1, and with a pass writing
       the same buffer the post could wait 64 cycles.
     - medium
     - ``cmd<c>_ready`` is low while ``pw<c>`` has writes accepted in earlier cycles
       that are not yet in staging, so a post is accepted only when it can count and
       is eligible in the next cycle.
     - Bench run ``barrier``: 128 writes and a post offered in the next cycle. The
       post must wait until the last write is in staging (taken 2 cycles after it),
       and the chain must start no later than after a late post (released event 12
       cycles after the post in both). With a slow pass in the same buffer, the post
       must wait for the refill of the pass's last row (taken with 120 of 128 beats
       drained). The run also offers a write and a post in one cycle, and writes just
       past an active pass.

       Murphi ``chain_protocol``: posts behind the barrier. Murphi ``seq_pipeline``:
       a chain is picked in the cycle after its last post when nothing older waits.

Second review
=============

The second check worked these cases through the plan with R1 to R9 fixed. All six
are handled in the RTL. The ``review`` bench run numbers its cases 3 to 6 after S3 to
S6.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 30 33

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Chain A over banks (0,1,3) is picked before chain B over (2,3), yet bank 2
       can fill bank 3's shared receive buffer with B's beats while bank 3 still
       runs A's pass, so A's beats never get in and neither chain finishes, and two
       last banks sending to the drain in one cycle meet with nothing to arbitrate.
     - high
     - A bank grants hop credits only to the source of its active pass and runs its
       passes in pick order, so B's beats cannot reach bank 3 before A's pass there
       is done. The drain grants its credits to one chain at a time, in pick order
       from the sequencer's drain-order queue, and only to that chain's last bank.
     - Bench run ``bank_pair``: A (0,1,3) and B (2,3) posted together must both
       complete, B not draining first, with every lane checked. In the same run
       ``pick_batches`` and ``three_in_one_cycle`` make chains of several last banks
       eligible in one cycle and check the drain order.

       Murphi ``chain_protocol`` runs these two orders with its deadlock check. On a
       model that granted a credit to the pending pass's source it failed with a beat
       for a bank whose active pass has another source.
   * - S2
     - With a region released only when its chain ends, two staging buffers a bank
       allow at best two chains every 2L + 3h = 286 cycles (L = 128, h = 10), 3.58
       beats a cycle, and the refill latency and credit bubbles take it below 3.5.
     - high
     - A core gets its ``released`` event when its bank's pass starts. A refill
       write is held only while its row is ahead of the active pass or still in the
       pipeline. Even and odd rows sit in different macro pairs, so a refill in step
       with the pass finds a free write port.
     - Bench run ``workload``: 3.565 beats a cycle (``make sim``), failing below
       3.5.

       Bench run ``barrier`` (``test_barrier`` and ``refill_last_row``): refills
       behind an active pass, including the row still in the pipeline, drained with
       the right values.

       ``python3 -m model.perf``: 3.576.
   * - S3
     - A root gate can close just after its bank accepts a partial write and before
       the write reaches staging, so the ingress barrier holds that core's commands
       for good, and no enable term keeps the top's gate open while drain beats wait
       for L2 credits.
     - high
     - The always-on control also holds each gate open on busy terms. A bank's
       registered idle flag is low while its FIFO, receive buffer, pass or pipeline
       holds anything, and ``pw<i>_valid`` covers the cycle that accepts a write.
       The sequencer's gate stays open for a command taken in the last cycle. The
       top's gate stays open while the spine or drain holds beats, grants or owed
       slots, and the L2 credit counter runs on the ungated clock.
     - Bench run ``review``, case 3 (``test_review``): a partial written with no
       command, every gate seen closed, then the ``DESC`` and posts. The tile must
       be correct with its last beats waiting for credits 20 cycles late after the
       ``complete`` event (56 of 64 drained then), and the gates must close again
       with ``DRN_CREDIT`` at 8.

       Bench run ``wake``.
   * - S4
     - Posts that arrive before their chain's ``DESC`` are either dropped or counted
       against the previous use of that ID, which then starts again with stale
       contents.
     - high
     - A post counts while its chain is not armed. Only the ``DESC`` write sets
       ``armed`` (the descriptor-valid bit), and the ``complete`` of the previous
       use has cleared the entry, so early posts cannot start an old use. Posted bits
       of cores that are not members are cleared at the write, each with a post
       error.
     - Bench run ``review``, case 4: ID 50 reused with the new use's posts sent
       before its ``DESC``, and nothing may be released or drained until the
       ``DESC`` is taken.

       Bench run ``errors`` (``test_errors``): a stray early post cleared with an
       error at the ``DESC``, and a non-member post in the cycle of the ``DESC``.

       Murphi ``seq_pipeline``, early posts.
   * - S5
     - A chain whose posts are all in can be picked while its ``DESC`` still waits
       for the single-port descriptor memory, so its step generators read the
       descriptor of the ID's previous use.
     - high
     - ``armed`` is set in the cycle in which the descriptor memory is written, and
       the chain can become eligible only in the next cycle, so no pick and no read
       precede the write. Writes and reads alternate while both wait.
     - Bench run ``review``, case 5: four ``DESC`` in one cycle for reused IDs with
       new lengths and regions, and each chain's post offered on another port in the
       next cycle, so posts can be taken while their ``DESC`` still waits. The tiles
       are checked.

       Bench run ``bank_pair`` (``desc_storm``): 40 ``DESC`` while four step
       generators wait to read.

       Murphi ``seq_pipeline``: every descriptor read returns the use that was
       picked.
   * - S6
     - A core can send a ``DESC`` or posts for a chain ID while the earlier use of
       that ID is still running and corrupt it.
     - high
     - An ID may be reused after its ``complete`` event, sent to the last
       contributor's core once the last bank has forwarded the last beat. A ``DESC``
       to an armed or running chain is rejected with a busy error and the entry
       unchanged, and posts to it are post errors. The drain-order queue holds 65
       entries, so a reused ID can be picked while the drain still holds its first
       use.
     - Bench run ``review``, case 6: a ``DESC`` to running chain 57 is rejected, and
       the ID is reused from another core just after ``complete``. In the same run
       ``id_reuse_in_drain`` reuses ID 0 while the drain still holds its first tile
       and checks the drain order.

       Bench run ``errors``: a ``DESC`` and a second post to running chain 7.

       Murphi ``seq_pipeline``, reuse of ID 0.
