=====================
Hastings-RSQ plan
=====================

Hastings-RSQ is the split-K reduction sequencer of one GPU cluster. Each of the
cluster's four cores leaves a partial FP32 tile of up to 128 beats (128 bits, four
lanes a beat) in the staging memory of the bank beside it. When every contributor
of a chain has posted, the running sum passes from bank to bank in the order the
chain's descriptor gives, each bank adding its partial, and the last bank sends
the result to the L2 crossbar. The order is fixed, so repeated runs of a chain give
the same bits. The block runs at 850 MHz (1.176 ns) in ASAP7 with about 117,000 placed
cells and 18 SRAM macros.

The port-level behaviour, the command formats and the register map are in
``interface.rst``. The findings of the plan's review and their tests are in
``design_review.rst``. Figures marked *(est.)* are estimates that synthesis,
placement or the bench will replace.

Function and data flow
======================

A chain goes through these steps:

- Each contributor core writes its partial into its bank over ``pw<i>``, one
  beat a cycle, at beat addresses inside one of the bank's two staging buffers.
- Any core sends the chain's descriptor as a ``DESC`` command. Each contributor
  sends a ``POST`` after its last write. Posts may come before the descriptor.
- When the descriptor is in the descriptor memory and every member has posted, the
  chain is eligible in the next cycle. The sequencer picks the oldest eligible chain,
  one a cycle, and queues one pass for each member bank.
- A pass is one bank's share of one chain. The first bank reads its rows and
  forwards them unchanged. Each later bank takes each incoming beat, reads its
  row, adds the two (running sum first), writes the sum back in place and forwards
  it. The last bank forwards to the drain.
- When a bank starts its pass, its core gets a ``released`` event and may refill
  that region at once. The bank holds refill writes behind the pass. When the last
  bank finishes, the last contributor's core gets a ``complete`` event.

The hops of a chain overlap, so a four-contributor chain moves through the four
banks as one wavefront, eight cycles apart. Each bank works on one pass at a time
and serves its passes strictly in pick order, so an earlier chain never waits for
a later one.

Partitions
==========

The design has three levels. The bank is hardened once and placed four times, the
sequencer once, and the top holds the spine, the drain, the APB registers, the
always-on control and the root clock gates.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - level
     - cells
     - contents
   * - ``rsq_bank`` (``u_bank0`` to ``u_bank3``)
     - 21,000
     - ingress FIFO (8 entries), four ``rsq_rf128x64`` staging macros, four FP32
       adder lanes in four stages, 8-entry receive buffer at ``sp_in``, pass control,
       five credit counters
   * - ``rsq_seq`` (``u_seq``)
     - 19,000
     - command front end, two ``rsq_ram64x28`` descriptor macros, 64-entry chain
       table, wakeup and pick, four step generators, drain-order queue, four event
       queues, early clock enables
   * - ``rsq_top``
     - 14,000
     - spine registers and crossbar, drain FIFO and north-edge registers, L2 credit
       counter, always-on control, six root gates, APB slave and registers, event
       output registers

The cell counts are the specified estimates.

Partition interfaces
--------------------

Each partition output is driven by a register. Budgets count from the mean clock
arrival at the partition's registers, as the sign-off timing does. For an output,
the partition's share runs from that arrival to the pin. For an input, it runs from
the pin to the capturing register, setup included. The top gets the rest of the
1.176 ns cycle, out of which it pays for the route, its logic, the skew between
the two ends and, at a die port, the external delay. Each level's timing also takes
the 35 ps uncertainty out of its share, which we keep as margin against the
skew between partitions.

The shares come from the longest route on the floorplan below, at 0.7 ps/um for a
buffered M5 wire *(est.)*, with about 90 ps for a clock-to-output at the slow corner,
35 ps for a setup time and 60 ps for skew between two partitions' mean arrivals
*(est.)*.

.. list-table:: Bank ports (``rsq_bank``)
   :header-rows: 1
   :widths: 30 6 8 11 11 34

   * - ports
     - dir
     - width
     - bank share (ps)
     - top share (ps)
     - far end and longest route *(est.)*
   * - ``clk``
     - in
     - 1
     -
     -
     - root gate ``u_icg_bank<i>``
   * - ``rst_n``
     - in
     - 1
     - 476
     - 700
     - core reset synchronizer, 200 um
   * - ``pw_valid``, ``pw_data``, ``pw_addr``
     - in
     - 1, 128, 8
     - 586
     - 120
     - die edge, 10 um (470 ps outside)
   * - ``pw_ready``, ``sts_pw_pending``
     - out
     - 1, 1
     - 586
     - 120
     - die edge and ``cmd<i>_ready`` gating, 30 um (470 ps outside)
   * - ``ctl_valid``, ``ctl_chain``, ``ctl_base``, ``ctl_len``, ``ctl_first``,
       ``ctl_dest``, ``ctl_src``
     - in
     - 1, 6, 8, 7, 1, 3, 2
     - 476
     - 284
     - ``u_seq`` register, 416 ps share there, 110 um
   * - ``ctl_ready``, ``sts_start``, ``sts_done``, ``sts_active``
     - out
     - 1 each
     - 416
     - 284
     - ``u_seq`` register, 476 ps share there, 110 um
   * - ``sts_idle``
     - out
     - 1
     - 296
     - 880
     - root gate enable, 200 um
   * - ``sp_out_valid``, ``sp_out_data``, ``sp_out_dest``, ``sp_credit_out``,
       ``sp_credit_to``
     - out
     - 1, 128, 3, 1, 2
     - 416
     - 760
     - spine register in the centre, 145 um
   * - ``sp_in_valid``, ``sp_in_data``, ``sp_credit_in``
     - in
     - 1, 128, 5
     - 706
     - 470
     - spine register through the crossbar, 160 um
   * - ``eco_in`` / ``eco_out``
     - in / out
     - 2 / 2
     - 476 / 416
     - 700 / 760
     - tied low / ``BANK<i>_STATUS`` source register
   * - ``scan_en``, ``scan_in`` / ``scan_out``
     - in / out
     - 1, 2 / 2
     - 5,000
     - 5,000
     - timed in the shift mode only (10 ns)

.. list-table:: Sequencer ports (``rsq_seq``)
   :header-rows: 1
   :widths: 30 6 8 11 11 34

   * - ports
     - dir
     - width
     - seq share (ps)
     - top share (ps)
     - far end and longest route *(est.)*
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - , 476
     - , 700
     - root gate ``u_icg_seq``, reset synchronizer
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 4, 256
     - 466
     - 240
     - die edge through a channel, 130 um (470 ps outside)
   * - ``cmd_ready``
     - out
     - 4
     - 416
     - 290
     - die edge after the readiness gating, 130 um (470 ps outside)
   * - ``ctl<k>_*`` (as the bank's ``ctl_*``)
     - out
     - 28 each
     - 416
     - 284
     - bank ``k``, 110 um
   * - ``ctl<k>_ready``, ``sts<k>_start``, ``sts<k>_done``
     - in
     - 1 each
     - 476
     - 284
     - bank ``k``, 110 um
   * - ``evt``
     - out
     - 32
     - 416
     - 760
     - event output registers at the south edge, 60 um
   * - ``en_bank``, ``en_seq``, ``en_top``, ``seq_idle``
     - out
     - 4, 1, 1, 1
     - 296
     - 880
     - root gate enables, 60 um
   * - ``drn_head_valid``, ``drn_head_bank``, ``drn_head_chain``,
       ``drn_head_len``
     - out
     - 1, 2, 6, 7
     - 416
     - 760
     - drain, 90 um
   * - ``drn_head_done``
     - in
     - 1
     - 706
     - 470
     - drain register, 90 um
   * - ``err``, ``chain_done``
     - out
     - 16, 1
     - 416
     - 760
     - core-domain register block, 60 um
   * - ``scan_en``, ``scan_in`` / ``scan_out``
     - in / out
     - 1, 8 / 8
     - 5,000
     - 5,000
     - timed in the shift mode only (10 ns)

The split follows from what each side must do:

- A register-to-port share of 416 ps covers the clock-to-output, up to 40 um of
  route inside the partition with one buffer and the drive into the top's wire, with
  about 200 ps left for placement.
- ``sts_idle``, ``seq_idle`` and the early enables end at a latch-based gate near the
  clock root. That gate sees the clock about one partition insertion delay (250 ps
  *(est.)*) before the launching registers do, so the top's share carries that
  difference on top of the route, an OR gate and the gate's setup. The partition is
  left 296 ps, which a registered output meets with one buffer.
- The spine share on the way in (``sp_out`` to the spine register) is about 145 um
  of route, about 100 ps, and has the most slack of any path.
- The spine share on the way out is the tightest in the top. It holds the
  clock-to-output of the spine register, the fan-out of one route bit to 128 AND-OR
  gates, two levels of AND-OR, up to 160 um of route (110 ps) and the skew, about
  400 ps of the 470 ps. The bank's 706 ps cover the write of a beat into one of
  eight receive-buffer entries.
- Die ports keep the specification's external delays (470 ps for partial writes,
  commands and events, 650 ps for the drain, 5 ns for APB). The top puts an edge
  register or a single gate next to each, so its share there is short.

Pipeline and the 14-cycle bound
===============================

Cycle numbers count from the cycle ``I`` in which bank A issues the read of row
``j``. Bank B is the next contributor.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - I
     - A issues the read of its row (address registered into the macro). The incoming
       beat, or zero for a first pass, moves into the operand register.
   * - I+1
     - Macro data out (0.218 ns in the typical view, 0.240 ns with the 10% derate
       *(est.)*) straight into the align stage, registered.
   * - I+2
     - Add, registered.
   * - I+3
     - Leading-zero count, registered.
   * - I+4
     - Normalize and round into the sum register, with one infinity-or-NaN flag per
       lane.
   * - I+5
     - The sum register drives A's write port (written at the end of I+5, not for a
       first pass) and loads A's ``sp_out`` register if A holds a credit for its
       destination. Without a credit, ``hold`` freezes every stage for the cycle.
   * - I+6
     - ``sp_out`` crosses to the spine register in the top's centre.
   * - I+7
     - The crossbar passes the beat to B's ``sp_in`` and B's receive buffer.
   * - I+8
     - B issues the read of its row ``j``.
   * - I+13
     - B writes the sum of row ``j`` into its staging memory.

The hop latency ``h`` from a read at A to the read of the same row at B is 8
cycles, and the write at B lands 13 cycles after A's read, one cycle inside the
bound of 14. The bound holds only without contention, that is with a credit
already at A and nothing ahead of the beat in B's receive buffer. A beat from the
last bank reaches ``drn_data`` at I+9 at the earliest.

While ``hold`` is high the macro's read enable is low, so the macro keeps its read
data and no beat is lost or repeated. The 8-entry receive buffer covers the credit
loop, which is about 6 cycles from a grant at B to the beat it allows arriving back
at B *(est., from the register stages)*. A bank therefore streams one beat a cycle
across a hop.

Throughput
==========

We count a beat each time a bank's partial enters the sum, that is at each read a
pass issues. Each bank can issue one read a cycle, so four banks give at most four
beats a cycle. The requirement is 3.5 for four interleaved chains.

Steady state
------------

Take chains of length ``L`` in the rotated orders (0,1,2,3), (1,2,3,0), (2,3,0,1)
and (3,0,1,2), repeated, with each core alternating between its two staging
buffers. Bank ``k`` serves its passes in pick order. Passes overlap in the
pipeline, since a pending pass becomes active as soon as the previous one has issued
its last read. A pass reads a row only after every beat of an earlier pass that
writes that row back has written it, since a read and a write of one row in one
cycle return the old data. A pass over rows just written by the pass before it, such
as a short region posted again, therefore waits for those write-backs. In the
rotated orders a bank's consecutive passes use different buffers, so no read waits
and a bank loses no cycles to emptying its pipeline. A bank's pass of a chain starts
when its previous pass has issued its last read and the beats from its source are
arriving. With the first bank of chain ``n`` starting at ``n·P``, each bank is busy
for ``L`` cycles out of ``P`` and idle for the rest. Two effects make up the idle
part:

- The hop latency. A chain's wavefront reaches its second bank ``h`` cycles after
  its first, and in the rotated orders that second bank has just finished the
  previous chain, so it waits ``h`` cycles once a chain.
- The credit bubble. A bank grants credits only to the source of its active pass
  (the fix for the receive-buffer deadlock). When a pass becomes active with its
  source already holding beats, the first grant has to travel to the source and the
  beat back. That loop passes six registers (the grant at B, the top's credit
  register, the source's counter, ``sp_out``, the spine register and the receive
  buffer), so ``c`` is about 6 cycles.

This gives ``P = L + h + c`` and a rate of ``4L / (L + h + c)``. For ``L`` = 128,
``h`` = 8 and ``c`` = 6 the rate is 3.61 *(est.)*. It stays at or above 3.5 while
``h + c`` is at most ``L/7``, about 18 cycles, so the design has four cycles of
margin in the hop and the credit loop together.

Refill and release
------------------

A chain can start only when all its member cores have refilled a buffer for it. With
release at the end of a pass, a core can refill its buffer only after the last
bank of the chain that used it has finished, which is ``3h + L`` after that chain
started, and then needs ``L`` cycles to write. Two buffers a bank then allow two
chains per ``2L + 3h`` cycles at best, 3.66 for ``h`` = 8 and 3.58 for the
``h`` of 10 first planned. The credit bubbles of both chains and the refill
latency (release event, ingress FIFO, the ingress barrier, pick and descriptor
read, about 14 cycles *(est.)*) come on top, and the rate falls to about 3.35,
below the requirement.

Three decisions remove that bound:

- Release at pass start. A core is released when its bank's pass starts, not when
  the chain ends.
- Refill behind the pass. The bank holds a refill write to a row of the active
  pass's region until the pass has written that row back (or, for a first pass, read
  it), so the core can stream its next partial right behind the pass.
- Interleaved rows. Even rows of both buffers sit in one macro pair and odd rows in
  the other. A pass writes the two pairs in alternate cycles, so a refill stream in
  step with it finds a free write port in each cycle.

A chain two places later in a bank's sequence then needs its refills done by
``2P`` after its predecessor's start, and they are done by ``3(h + c) + L + r``,
where ``r`` is the refill latency. That holds while ``L`` is at least ``h + r + c``,
about 28 cycles *(est.)*. For shorter tiles the refill becomes the limit again.
What remains for long tiles is the ``h + c`` idle cycles per chain in each bank.

Workload figure
---------------

The bench's workload runs sixteen 128-beat chains in the rotated orders. Each core
presents its post before it starts its next refill. The run prints
``FIGURE beats_per_cycle`` (the figure ``bench_beats_per_cycle``) over the window
from the cycle after the post that makes the first chain eligible (the first cycle
in which a read may issue, since the read itself is not seen at the ports) to the
last drained beat. The run fails below 3.5. The start and tail of a finite run cost
about ``3h`` more.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - source
     - window (cycles)
     - beats a cycle
   * - performance model (``python3 -m model.perf``, sixteen chains, 8 L2 credits
       returned 2 cycles after each beat)
     - 2,291
     - 3.576
   * - bench run ``workload`` on the RTL (``make sim``, L2 credits 1 cycle after
       each beat)
     - 2,298
     - 3.565

The RTL reaches 2% above the requirement.

The drain must keep pace. It takes one beat a cycle while a chain drains, so the
L2 link must return credits within the credit count. The drain reuses a credit 3
cycles plus the L2's response time after it sent the beat, so the default of 8
credits covers an L2 that answers within 5 cycles. A slower L2 needs a larger
``DRN_CREDIT`` value. With 8 credits and a 20-cycle return the model
(``python3 -m model.perf --l2-return 20``) gives 1.45 beats a cycle.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 16 34

   * - use
     - macro (wrapper)
     - count
     - size (um)
     - organisation
   * - staging
     - ``fakeregfile_128x64`` (``rsq_rf128x64``), 1R1W
     - 16
     - 8.36 x 33.6
     - four a bank, two pairs, each pair with its own read and write port
   * - descriptors
     - ``fakeram7_64x28`` (``rsq_ram64x28``), single port
     - 2
     - 14.63 x 6.0
     - in the sequencer, low and high 28 bits of each descriptor

A staging address ``a[7:0]`` has the buffer in bit 7 and the row in bits 6:0. Pair
``a[0]`` holds the row at macro row ``{a[7], a[6:1]}``. In each pair the low macro
holds lanes 0 and 1 (bits 63:0) and the high macro lanes 2 and 3 (bits 127:64).
Both read and write clocks are ``clk``. A macro keeps its read data until its next
read, which is what lets ``hold`` freeze the pipeline.

The descriptor macros share one address. A ``DESC`` write and a step generator's
read are granted in alternate cycles while both wait, and one read serves each step
generator whose next chain is the chain read.

Both macros come with a typical Liberty view only. They carry a 10% derate, and
any timing figure that rests on them is an estimate. All signal pins are on the
macro's left edge on M4, and each input needs about 50 ps of hold, so the logic
faces that edge with room for hold buffers. The staging macro has no GDS, so the
stream step leaves it empty and DRC and LVS treat it as a black box.

Clocks and clock gating
=======================

``clk`` (850 MHz) enters at the south edge and feeds the top's clock root, six root
gates ``rsq_icg`` (one for each bank, one for the sequencer, one for the top's spine
and drain) and the always-on registers, which stay on the ungated clock. The top
datapath's gate stands at the clock root. Each partition's gate stands at that
partition's ``clk`` pin, at the end of an ungated feed from the root, and its output is
the partition's ``clk`` pin. Each partition builds its tree below its gate, and the top
balances each feed so that the partition's port registers see the edge at the mean
arrival of the top's registers (see the wake budget below). ``pclk`` (100 MHz,
asynchronous) exists only in the top and clocks the APB slave.

A gate's final enable is formed in the always-on control from these terms:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - gate
     - early enable (sequencer, registered)
     - wake terms (die ports, same cycle)
     - busy terms (hold the gate open)
   * - bank ``i``
     - ``en_bank[i]``
     - ``pw<i>_valid``
     - ``!sts_idle`` of bank ``i``
   * - sequencer
     - ``en_seq``
     - any ``cmd<c>_valid``
     - ``!seq_idle``, a command taken in the last cycle
   * - top datapath
     - ``en_top``
     - any ``sp_out_valid`` or ``sp_credit_out`` of a bank
     - spine or drain holding data or credits, drain head valid

All gates are also forced open during a core reset and for 4 cycles after it, and
while ``CTRL.cg_disable`` (synchronized into ``clk``) is set. The enable is
registered by the latch inside the gate, so the gate passes the edge that ends the
cycle in which the enable was high.

- The early enable. ``en_bank[k]`` is high in every cycle in which the sequencer
  presents a pass to bank ``k`` or bank ``k`` has a queued, pending or active pass,
  so that credits for a queued pass cannot be lost. ``en_top`` is high while any chain
  runs, and ``en_seq`` while the sequencer is not idle. These are launched from
  sequencer leaf registers and must reach a gate near the clock root, which sees the
  edge about one insertion delay earlier than the leaves. We compute them one cycle
  ahead of need so that this path has most of a cycle.
- The wake terms. A partial write or a command arriving at a gated partition opens
  its gate for the next edge. The port's ready is low in that first cycle, because
  it follows the registered enable, so the transfer is taken one cycle later.
- The busy terms. A partition reports idle only when no register of it would change
  at the next edge without an input transfer, and all its pulse outputs are low
  while idle. A bank with an accepted write still in its FIFO, or a drain with beats
  waiting for L2 credits, therefore keeps its gate open. The sequencer's registered
  idle flag does not yet show a command taken in the last cycle, which sits in its
  port register, so that cycle holds the sequencer's gate as well.

With no chain outstanding, only the always-on registers, the gate latches, the
partition feeds, the reset synchronizers and the APB side are clocked. This is what the idle
limit of 15% of full-load standard-cell power rests on. A script of ours measures it
on the final netlists.

Wake budget
-----------

A gate's clock-gating check ends at the gate's own clock pin, while the die ports' 470 ps
count from the mean clock arrival at the top's registers. A wake term therefore has one
period, less the port delay, the uncertainty, the gate's setup, and the time by which the
gate sees the edge before that mean. On the second pass all six gates stood at the clock
root. In the top's sign-off run of that pass (commit d83f6c1) the sequencer's gate saw the
edge at 0.064 ns against a mean-arrival reference of 0.384 ns at the slow corner, and the
wake term from ``cmd2_valid`` took 0.41 ns through the port buffer, 274 um of wire, an
``OR4x1`` of the four command valids (137 ps) and the last ``OR2``, for a slack of
-0.097 ns. Flat timing read -0.162 ns, because there the reference register is a bank
register, and the banks' registers then arrived up to 0.15 ns after the top's.

We weighed two fixes, in ns at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - second pass, gates at the root
     - A, gate at the partition's ``clk`` pin
     - B, registered wake term
   * - time the gate sees the edge before the mean
     - 0.32
     - 0.27 (insertion 0.24 and the gate)
     - a flop at the port sees the mean
   * - time left for the wake term
     - 0.31
     - 0.36
     - 0.62, a whole cycle less the budget
   * - sequencer wire, port to gate
     - 274 um, 0.16
     - 150 um, 0.10 (gate at the north edge)
     - unchanged, on the next cycle
   * - sequencer logic
     - 0.23 (``OR4x1``, buffer, ``OR2``)
     - 0.14 (``NOR2``, ``NAND2``, ``OR2``)
     - one flop and the ``OR2``
   * - slack *(est.)*
     - -0.10
     - +0.10
     - +0.4
   * - cost
     -
     - the feeds run ungated, about 25 uW
     - wake latency of two cycles, an interface, model and bench change

We chose A, since it keeps the specified one-cycle wake. The sequencer's ``clk`` pin moves
to the middle of its north edge, where the command valids from both die edges meet above
the sequencer, and the four-input OR of the valids becomes two ``NOR2`` and a ``NAND2``.
The bank gates gain most, since their partial-write ports lie beside their ``clk`` pins
(153 um of wire instead of 307). At the tree stage on the second-pass partitions the bank
gates met their checks by 43 to 66 ps.

The feeds are balanced at the tree stage. Each partition's port registers see the edge at
its ``clk`` pin plus its insertion delay, which each abstract view writes (the mean clock
arrival at the partition's port registers at that view's corner). Delay buffers go ahead
of the top's own tree until the latest partition lies within 12 ps of the top's mean, and
then at the start of each feed that is still early. The top datapath's gate is moved onto
the ungated tree where its registers land at the mean of the other registers, since it
clocks most of the top's registers.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. No ASAP7 scan flop has an asynchronous reset, so all registers use a
synchronous reset. Each reset is synchronized by two flops of its domain in the
top, and each partition registers the core reset once more. ``presetn`` is also
synchronized into ``clk`` for the one core-domain register it resets, the credit
reload value.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - core (``rst_n``)
     - Every chain is dropped and the table cleared. The ingress FIFOs, receive
       buffers, queues and the drain FIFO are emptied. Staging contents are
       undefined. The L2 credit counter is reloaded from the reload value, and the L2
       must drop its outstanding credits on the same reset. The error status and the
       counters are cleared. ``CORE_STATUS[0]`` stays set for 24 cycles after the
       force-open window, so that ``pclk`` samples even the shortest reset, and APB
       accesses to core-domain registers fail while it is set. The core side of the
       handshake then takes no request until it has seen the request low, so the read
       data of an access acknowledged before the reset stays as it was.
   * - APB (``presetn``)
     - The ``pclk`` registers return to their defaults (``CTRL.cg_disable`` to 0) and
       the credit reload value to 8. An access in progress is abandoned, and the core
       side of the handshake sees its request drop and returns to idle. Chains keep
       running.

No port accepts a transfer while the logic behind it is in reset or in the
force-open window. The exact cycles are in ``interface.rst``.

Scan
====

The design has full scan with ``SDFH`` flops. The flow stitches the chains after
placement, taking the flops column by column (up one 2.16 um column and down the
next). The top has eight chains. Chain ``k`` enters at ``scan_in[k]``, passes through
segment ``k mod 2`` of bank ``k/2`` (rounded down), then through segment ``k`` of the
sequencer, then through its share of the top's flops, and leaves at ``scan_out[k]``.

- Each partition segment ends in a lockup latch (``DLLx1``) beside its ``scan_out``
  pin. The latch is open while the partition's clock is low, so the next segment may
  sit on a later clock branch.
- In the top, each chain takes its share of the gated datapath flops, then of the
  always-on flops, and chain 7 ends with the ``pclk`` flops. A ``DLLx1``, clocked by
  the branch before it, stands at each change of branch. Every chain gets the same
  number of top flops.
- Once the top's clock tree is built, each run of top flops between two lockup latches
  is stitched again: its flops are grouped by the leaf net that clocks them, the groups
  go in order of falling mean clock arrival, and each group keeps its column order. A
  hop then captures no later than it launches, up to the spread within one leaf, so the
  scan inputs need few hold buffers.
- The two stages of a synchronizer stay together, first stage ahead, so no chain
  ends on a first stage.
- In the shift mode both clocks run at 10 ns from the tester in phase, and the shift
  constraints time them as one clock.
- Each clock gate has its test enable on ``scan_en``, so all registers shift (46
  gates in the bank, 546 in the sequencer).

.. list-table:: Scan flops after ``make place``, counted by ``scripts/check_floorplan.tcl``
   :header-rows: 1
   :widths: 25 25 20 30

   * - level
     - flops
     - segments
     - flops a segment
   * - ``rsq_bank``
     - 3,430 (spares included)
     - 2
     - 1,715
   * - ``rsq_seq``
     - 5,157 (spares included)
     - 8
     - 644 or 645
   * - ``rsq_top``
     - about 2,200 *(est.)*, not placed yet
     - 8
     - about 275 *(est.)*

The longest top chain holds about 1,715 + 645 + 275 = 2,635 flops *(est.)*, so a load
takes about 26 us at 100 MHz.

Floorplan
=========

Sizes
-----

Each partition's core is sized by its floorplan script from the synthesized netlist
and the utilization target. The script adds the area that the scan flops take over
plain flops, 2.5% for spare cells and an allowance for the clock tree, hold buffers and
repair, and leaves 0.8% of the core for tap cells. The allowance is what the second pass
measured from the spared scan netlist to the routed partition: 20% for the bank (2,873 um2
planned on 15%, 2,999 um2 final) and 21% for the sequencer (3,828 and 4,029 um2). Both
cores are 92.88 um tall, so that the sequencer stands beside the two south banks with the
crossbar north of it and the top's rows line up, and each width follows from its area. Heights are whole rows (0.27 um) and widths whole sites (0.054 um).

.. list-table:: Figures from synthesis and ``make floorplan`` of each partition
   :header-rows: 1
   :widths: 34 33 33

   * - step
     - ``rsq_bank``
     - ``rsq_seq``
   * - synthesized cells
     - 15,842 cells, 2,195 um2
     - 17,959 cells, 2,879 um2
   * - with scan flops
     - 2,437 um2
     - 3,247 um2
   * - with spares (2.5%) and growth (20% and 21%)
     - 2,998 um2
     - 4,027 um2
   * - macros
     - 4 x 8.36 x 33.6 = 1,124 um2
     - 2 x 14.63 x 6.0 = 176 um2
   * - utilization target, less taps
     - 53% - 0.8% = 52.2%
     - 54% - 0.8% = 53.2%
   * - core area
     - 4,122 / 0.522 = 7,896 um2
     - 4,203 / 0.532 = 7,901 um2
   * - core height
     - 344 rows, 92.88 um
     - 344 rows, 92.88 um
   * - core width
     - 7,896 / 92.88 = 85.02 um, rounded up to 85.05 um
     - 7,901 / 92.88 = 85.07 um, rounded up to 85.10 um
   * - die, 1.08 um margin
     - 87.21 x 95.04 um, 8,288 um2
     - 87.26 x 95.04 um, 8,293 um2

The die areas lie inside the locked outline goals (bank 8,130 to 8,440 um2, sequencer
8,105 to 8,410 um2). On the placed databases of commit 5152a4d
``scripts/check_floorplan.tcl`` finds a planned utilization of 52.9% (bank) and 53.7%
(sequencer), against 46.7% and 45.1% as placed, before the tree and repair.

The first estimate used 0.11 um2 a cell. The netlists average 0.14 um2 (bank) and
0.16 um2 (sequencer), because flops take 44% and 51% of their cell area. The bank's
core came out 4% larger than estimated (7,657 against 7,370 um2) and the sequencer's
52% larger (7,526 against 4,962 um2). At the first width of 54 um the sequencer would
be 140 um tall and reach about 45 um above the channels into the crossbar region. We
keep it at the bank's height instead, so its 81 um width replaces the first estimate
of about 56 x 88 um, and the die grows in width.

Top level
---------

.. code-block:: text

                          north: drn_*
     +------------+------------------------+------------+
     | u_bank0    |  drain FIFO, north     | u_bank2    |
    pw0  R0       |  registers, L2 credits |       MY  pw2
     |            |                        |            |
     |            |  spine registers and   |            |
     |            |  crossbar              |            |
     +------------+   +----------------+   +------------+
   cmd0/1  channel    |                |     channel  cmd2/3
     +------------+   |  u_seq  R0     |   +------------+
     | u_bank1    |gap|                |gap| u_bank3    |
    pw1  MX       |11 |                |11 |     R180  pw3
     |            |um |                |um |            |
     |            |   +----------------+   |            |
     |            |  clock root, gates,    |            |
     |            |  APB, event registers  |            |
     +------------+------------------------+------------+
          south: apb_*, evt*, scan_*, clk, pclk, rst_n, presetn

The top's die follows from the two partition outlines:

- Width: 2 x (4 um edge strip + 87.21 um bank + 11 um gap) + 87.26 um sequencer =
  291.68 um, rounded up to whole sites of the core, 291.71 um.
- Height: 2 x (4 um + 95.04 um) + 10 um channel = 208.08 um, rounded up to whole
  rows, 208.17 um. The rounding widens the channels to about 10.1 um.

.. list-table:: Outlines, in um
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - die
     - core
   * - ``rsq_bank``
     - (0, 0) to (87.21, 95.04)
     - (1.08, 1.08) to (86.13, 93.96), 344 rows
   * - ``rsq_seq``
     - (0, 0) to (87.26, 95.04)
     - (1.08, 1.08) to (86.18, 93.96), 344 rows
   * - ``rsq_top``
     - (0, 0) to (291.71, 208.17), 60,725 um2 (goal at most 62,700)
     - (1.08, 1.08) to (290.63, 207.09), 763 rows

.. list-table:: Placement, lower-left corners in die coordinates
   :header-rows: 1
   :widths: 20 16 20 44

   * - instance
     - orientation
     - origin (um)
     - reason
   * - ``u_bank0``
     - R0
     - (4.03, 109.15)
     - partial-write pins west, spine pins toward the centre
   * - ``u_bank1``
     - MX
     - (4.03, 4.01)
     - mirrored so its spine pins rise toward the centre
   * - ``u_bank2``
     - MY
     - (200.53, 109.15)
     - mirrored so its partial-write pins face east
   * - ``u_bank3``
     - R180
     - (200.53, 4.01)
     - both mirrors
   * - ``u_seq``
     - R0
     - (102.29, 18.91)
     - centred between the banks, top edge 4.8 um above the channels

The origins are the script's. ``place_macro`` then moves each instance by less than
one track (48 nm) so that its pins lie on the top's routing tracks. The top floorplan
(``make floorplan LEVEL=rsq_top``) at commit 7182423 reports side gaps of 11.05 and
10.97 um and channels of 10.10 um.

- The die is 291.71 x 208.17 um. A 4 um band along each die edge holds the port
  buffers and edge registers.
- The banks sit at the corners beside their cores' edges. Between the two banks of
  a column runs a plain channel of about 10.1 um (the limit is 12 um). It carries the
  command ports from the die edge to the sequencer, because the top can cross a
  partition only on M7, which runs vertically.
- The centre column between the banks is 109.3 um wide. From the south it holds the
  clock root, the top datapath's root gate, the always-on control, the APB block and the event
  registers (a band of 14.9 um), then the sequencer (18.89 to 113.93 um), then the
  spine registers and crossbar just above the channels, then the drain with its
  north-edge registers and the L2 credit counter (90.2 um above the sequencer in all).
- The gaps beside the sequencer are 11 um of top area. The spine wires of the south
  banks (269 each) run north through them. M3, M5 and M7 give about 700 vertical
  tracks in 11 um, so the spine wires use about 40% of them *(est.)*.
- The floorplan script stops when a side gap is below 10 um, a channel wider than
  12 um, or the sequencer's top edge within 20 um of the north core edge.
- The two gaps and the two channels are checked for overflow at global route before
  any detailed routing.

Against the earlier estimate of 252 x 205 um, the sequencer's 27 um of extra width
and the banks' 1.7 um each make the die 30 um wider. The longest spine route into the
centre, from the lowest spine pin of bank 1 to the crossbar above the sequencer, grows
from about 130 um to about 145 um (53 um across and 92 um up).

Spine wire delay
----------------

The kit's M5 has 19.3 ohm/um and 0.17 fF/um. We size the spine with the buffered
wire estimates of "IPEM - Interconnect Performance Estimation Model", its section on
the critical length for buffer insertion, using the slow-corner ``BUFx8`` tables
(0.82 fF input) as the driver and repeater. *(All est.)*

- One segment of 80 um takes about 52 ps, 0.65 ps/um. One of 130 um takes about
  80 ps and ends with a 77 ps slew, and one of 145 um about 90 ps.
- Splitting a wire with one repeater pays only beyond about 250 um, because the
  wire's RC (``0.38 r c l²``, 21 ps at 130 um) stays small against a
  buffer's delay. That is the critical length for this layer and buffer.
- The longest spine routes, about 145 um into the centre and 160 um out of it,
  therefore take 90 to 110 ps with or without a repeater. Repair adds repeaters for
  slew and capacitance only.

One register in the centre is enough, and the spine is limited by congestion, not
by delay. About 1,200 signal wires meet in the crossbar region.

Bank
----

- Four staging macros stand in two stacks of two (67.2 um tall), flush with the
  north edge of the master. The west stack is mirrored (MY) and the east stack is
  R0, so both pin edges face a shared logic strip that holds the macro-side
  registers and the hold buffers. The strip is limited to 60% density. Each macro has
  a 2 um halo.
- As placed, the west stack spans x = 15.98 to 24.34 um and the east stack 39.31 to
  47.67 um, both up to y = 93.94 um. The strip between them is 14.97 um (15 um less
  the snap to the 0.432 um placement grid, at least 10 um).
- Pair 0 is the west stack and pair 1 the east stack, low macro (lanes 0 and 1)
  below and high macro above.
- The ingress FIFO lies in a band along the west (core) edge, 30% of the width that
  the stacks leave and at least 10 um (14.9 um as placed). The adder lanes, receive
  buffer, pass control and ``sp_out`` registers lie in the 35.9 um east of the
  macros, next to the spine pins. Below the stacks 25.7 um (at least 12 um) lets the
  logic flow round the macros.
- Partial-write pins are on the west edge between 10% and 95% of the height.
- Pass control and status pins are on the east edge in the lowest 12%, and the
  spine and credit pins above them from 14% to 75%.
- ``clk``, ``rst_n``, scan and ``eco_*`` are on the south edge in its eastern 30%.
- Pins on vertical edges use M4 and pins on horizontal edges M5. After mirroring,
  each bank presents its spine pins at the corner nearest the die centre.

Sequencer
---------

- The two descriptor macros stand one above the other in R0 at the middle of the
  north half, 0.48 um apart, with their pin edges facing west toward the write stage
  and the step generators. The halo is 2 um. As placed they span x = 38.02 to
  52.65 um and y = 64.70 to 77.18 um. Abutted, the upper macro's first output pin
  (48 nm above its lower edge) could not be routed without an M4 spacing fault
  against the lower macro.
- A 10 um band west of their pin edges is held to 50% density in global placement,
  for the hold buffers of the macro inputs.
- ``cmd0`` and ``cmd1`` enter on the west edge where the west channel meets it, and
  ``cmd2`` and ``cmd3`` on the east edge at the east channel.
- The pass control and status of banks 1 and 3 are on the west and east edges below
  the command pins, and those of banks 0 and 2 at the upper ends of the same edges.
- ``drn_head_*`` and ``drn_head_done`` are on the north edge, facing the drain.
- The enables, ``evt``, ``err``, ``chain_done``, ``seq_idle``, clock, reset and scan
  are on the south edge.

Power grid
----------

- Partitions use M1 and M2 rails, M5 straps and M6 straps, and present M6 straps as
  their supply pins. The M5 straps cross the macros and meet their M4 supply rails.
- The top adds M7 straps over the whole die and joins the partitions from M7 to
  their M6 pins. M6 to M7 vias need ``add_pdn_connect -cut_pitch``, since the ASAP7
  rules want 45 nm between those cuts. The top's supply pins are on M7.
- The static IR drop limit of 2.5% is shared out because the drops of the levels
  add. Each partition gets 1.5% from its M6 pins to its cells and macros, and the top
  1.0% from its M7 pins to the partitions' pins and its cells.
- Macro power for the analysis is 2.5 mW for each ``fakeregfile_128x64`` (10 mW a
  bank) and 0.6 mW for each ``fakeram7_64x28``.

Vt mix
------

Synthesis maps to LVT, which is also the flavour of the flops and clock buffers.
Timing repair may swap cells to SLVT on critical paths, and our floorplan and
placement check holds SLVT to at most 35% of each level's cells.

Spare cells
-----------

ASAP7 has no MUX2 cell, so an ``AO22`` stands in for it. A spare group is two
``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one ``AOI22x1``, one ``AO22x1``, one
``XOR2x1`` and two ``SDFHx1``, 1.62 um2 in all. The flops are clocked from a nearby
leaf of their partition's tree and chained in scan in the base.

.. list-table:: Partitions after ``make place`` (``scripts/check_floorplan.tcl``), top *(est.)*
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - level
     - placement
     - groups
     - area (um2)
     - share of cells
   * - ``rsq_bank``
     - 11.8 x 11.6 um lattice
     - 44, and 2 at the write ports
     - 79.4
     - 3.2%
   * - ``rsq_seq``
     - 11.6 x 11.6 um lattice
     - 56
     - 93.1
     - 2.8%
   * - ``rsq_top``
     - one in every 25 um tile that has rows
     - about 85
     - 138
     - 8%

A lattice pitch below 25 um puts a group in every 25 um square. A lattice point that
falls on a macro or its halo moves to the nearest free site in the same square. The
two extra bank groups sit in the strip beside the write enables of the two pairs,
where change A is made, and each has four more ``SDFHx1``. The bank's areas include
the tie cell of each group. The top's estimate scales the first one (70 groups) by its
area outside the partitions, which grows from about 15,400 to 18,700 um2 with the
wider die.

Respin provisions
=================

Both changes are built from spare cells with metal and via changes only. Each is a
script on the routed base database, proved equivalent to the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - change
     - what the base provides
     - spare cells
     - limit
   * - A
     - The write arbiter's request and grant nets, which synthesis keeps by keeping
       the arbiter a module of its own, the registered ``hold`` of the
       read-add-write pipeline, and the spare groups in the strip. The change adds a
       loss counter of three flops that clears when the ingress head is written. The
       eighth straight loss is ORed into the D input of the ``hold`` flop, so the
       pipeline holds in the next cycle, the sum stage does not write, and the head
       takes the port. ``hold`` still comes straight from its flop.
     - 3 flops and 22 gates
     - 30
   * - B
     - The registered infinity-or-NaN flag of each lane at the adder's last stage,
       the spare output ``eco_out`` (tied low) and its path to bit 4 of
       ``BANK<i>_STATUS``. The change ORs the four flags, keeps a sticky flag
       cleared by the core reset and drives ``eco_out[0]``. The top ties the bank's
       ``eco_in`` low, so no APB write can clear the flag.
     - 1 flop and 7 gates
     - 30

Both changes touch only the bank, which has 514 spare cells (44 groups of 11 and two
of 15, tie cells not counted). The spare cells are those of the respin build below.
Synthesis maps each change onto the whole library with fewer cells (3 flops and 13 gates
for A, 1 flop and 4 gates for B), but the spares offer six gate types only. The synthesis
counts are what ``flow/synth.tcl`` adds to the base when run on a copy with the patch in
``eco/`` applied. For A its ``keep_hierarchy``
line also named the arbiter and the credit block, which grew from 4 to 19 cells and
from 158 to 159, and B's flag was synthesized alone (its port buffers and tie cell not
counted, as the base has them). The whole bank moves by about 20 cells between runs
that differ only in a net name, so its total (15,842 in the base, 15,865 with A,
15,848 with B) does not resolve a change this small.

Respin build
------------

``make respin`` starts from a copy of the routed base bank (``9_final.odb``, the database
that the base was signed off on, with its fill). Change A is made on it and change B on
the result. For each change:

- The sources with the patches up to that change are synthesized by ``flow/synth.tcl``.
- ``scripts/eco_patch.py`` compares that netlist with the database's netlist, register by
  register, on random vectors. Registers match by name, and the six FIFO read-address
  flops that synthesis leaves unnamed are paired by the registers their value reaches.
  The changed registers and outputs are the targets. Their fan-in in the new netlist is
  followed back to nets that the database already has. A net is taken from the database
  when it equals a database net (or its inverse), and a net that the database lacks may
  be rebuilt from at most six database nets. ABC's ``cec`` proves each such match before
  it is used.
- The logic between those nets and the targets is mapped by ABC onto the spare gate types
  alone (``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI22x1``, ``AO22x1``, ``XOR2x1``), and new
  registers go to spare ``SDFHx1`` flops.
- ``scripts/eco_change.tcl`` gives each gate and flop the free spare of its type nearest
  to what it connects to, connects it, and compares the changed database with the new
  netlist again on fresh vectors. Only the nets whose pins changed lose their wires and
  are routed again (incremental global route, then the detailed router). The script fails
  on more than 30 spare cells, on any routing violation or unrouted net, and on any
  instance added, removed, moved or resized.

The spare flops keep their clock, scan enable and scan input, so the chains are as in the
base. The respin then goes through the flow's finishing and abstract stages. The sign-off
configuration ``signoff/rsq_bank_respin.toml`` proves its netlist equal to the synthesized
patched RTL and compares its layout with the base.

Rows alternate between the macro pairs, so inside a pass the sum stage never writes
one pair in two cycles running, and only the change from one pass to the next can
make an ingress write lose twice in a row. In legal traffic change A therefore never
reaches its eighth loss. The respin bench run ``write_port`` forces the arbiter's
pair match to reach it.

Model checking
==============

The chain protocol and the sequencer pipeline that carries it are checked in two
Murphi models in ``model/``. ``make model`` translates each with rumur (the Debian
package ``rumur``), compiles the verifier with ``cc -O2 -mcx16`` and runs it on four
threads. The target fails when rumur or the compiler is missing, and a model fails on
an assertion, an invariant, a read of an undefined value, a deadlock (a state whose
every enabled rule leads back to itself), a cover that is never reached, or a run
longer than 300 s. It runs outside CI.

.. list-table:: Figures from an earlier run of ``make model`` (four threads), not repeated for this revision
   :header-rows: 1
   :widths: 20 20 20 40

   * - model
     - states
     - run time
     - size
   * - ``chain_protocol``
     - 16,216,745
     - 126 s
     - four banks, two chain IDs used twice each, 2-beat tiles, one-entry ingress
       FIFO, receive buffer and drain FIFO, one L2 credit
   * - ``seq_pipeline``
     - 394,450
     - 12 s
     - two cores and banks, three chain IDs, ID 0 used twice, five descriptors, a
       fixed command script for each core

Both models reported no error in that run.

Fields that carry no meaning in a state (an empty queue slot, an idle pass, a port
register without a command) are undefined, so they do not multiply the states.

Chain protocol
--------------

``chain_protocol.m`` holds the messages of the chain protocol, each transfer one
atomic step: partial writes through the ingress FIFO into staging, posts behind the
ingress barrier, ``DESC`` writes, the pick, the step queues, passes with their hop
credits, the spine, the drain with its credits, the L2 link with its credits, the
``released`` event with refill behind the pass, and the core reset. Chain 0 runs over
banks (0,1,3) and, on its second use, (1,0,3). Chain 1 runs over (2,3) and then (3,2).
With chain 0 picked first, bank 3 receives from two sources and the two last banks
compete for the drain, which is case S1 of the design review. A core may send one
faulty command a run (a stray post, a duplicate post or a ``DESC`` to a busy chain).
A finished run starts the next from the reset state.

It checks:

- data and order. A beat carries its chain, use, row and the number of contributors
  added, in position order. Each bank checks the incoming beat against its active
  pass and its own row against the use it expects in staging, and the L2 checks
  every beat against pick order, row order and the full count.
- that a message no state expects is an error: a beat for a bank whose active pass has
  another source, a hop or drain credit for a bank that holds no pass to send with it,
  a ``released`` event for a region that was not posted, a ``complete`` for a chain
  that is not running, an error event without a faulty command, and a faulty command
  without its error event.
- that each bank's ``sp_out`` carries the rows of one pass in order, and the last row
  of the pass before only while the next pass has forwarded nothing (case R4).
- buffer bounds: receive buffer, drain FIFO, credit counters, queue depths, and the
  drain's credit count with the L2's owed credits never above the reload value.
- deadlock. Every rule except the L2's credit return, the reset and the restart
  advances a counter of the run, so a run has no cycle other than through its start,
  and the deadlock check covers progress.

It leaves out timing, which the pipeline model covers, the adder, the APB side, the
clock gates and the respin's write arbiter. A ``DESC`` is written in the step that
sends it. The core reset is taken only in mid-drain (a beat in the drain FIFO or a
credit owed by the L2). A reset from any state would let a stuck run escape to the
start and hide it from the deadlock check, while a stuck run always drains to a state
without a drain beat or an owed credit, where no reset is enabled.

Sequencer pipeline
------------------

``seq_pipeline.m`` follows ``rsq_seq`` cycle by cycle, one rule a cycle: the port
registers and ``cmd_ready``, the round-robin write stage, the chain table (``armed``,
``running``, the posted bits and the descriptor), the wakeup from posts and the
written chain, the pick with its one-cycle batch and its age queue, the single-port
descriptor memory with its alternation of writes and reads, the fetch of each step
generator (queue head, descriptor read, pass command and prefetch registers), the issued-pass
list with its ``released`` and ``complete`` pointers, the drain-order queue with its
head, and the event queues with their staged errors and the rule that closes the
command port above three held events. The banks and the drain are reduced to their
handshakes: a bank takes a pass into its pending slot, starts it when its active pass
has issued its last read, and reports done in pass order, the last pass only while
its chain heads the drain. The scripts send early posts, a post and a ``DESC`` write
of one chain in one cycle, posts of one chain from both ports in one cycle, a
malformed ``DESC``, a duplicate post, a stray post cleared by the next descriptor and
the reuse of ID 0 after its ``complete`` event.

It checks, against a reference written from the specification's chain table:

- the outcome of every post and ``DESC``, and as many error events at each core as it
  sent faulty commands.
- that a chain is picked in the cycle after its last post or the cycle after its
  ``DESC`` write, when nothing older waits, and otherwise the oldest first, the lower
  ID within one cycle. This covers early posts (case S4) and the next-cycle
  eligibility of the requirements.
- that every descriptor read returns the use that was picked, never a row written
  before or after it (case S5).
- that an ID is written again only when no pass of its earlier use is left in a step
  queue, a bank or the issued lists, and that ``complete`` reaches only the last
  contributor's core after every pass of the chain is done (case S6).
- that each bank receives its passes in pick order and the drain head follows pick
  order with the last bank of the chain's own descriptor.
- event queue bounds, and deadlock.

It leaves out the rest of the top (ingress barrier, wake and reset timing), the
issued-pass limit of eight (three chain IDs give at most three), the descriptor
fields other than order and count, and the reserved opcode. With two cores the event
queues never held more than four events, even with the busy rule removed, so the
eight-entry bound of four cores is not reached by this model.

Decisions
---------

- The drain order must hold one entry more than the chain IDs. A chain completes
  when its last beat leaves its last bank, before the drain takes it, so its ID can be
  picked again while the drain head still holds the first use. The sequencer's
  64-entry queue and its head register cover 65.
- A refill write is held while a beat of the previous pass in the pipeline has still
  to write its row back, also after the next pass has become active, or the write-back
  would overwrite the refill. ``rsq_bank`` does this with its in-flight address
  compare.
- The L2 drops the credits of every beat it received up to the end of a core reset.
  ``drn_valid`` can be high for two edges after ``rst_n`` falls, and with the drop
  limited to beats received before ``rst_n`` fell, the credit count rises above its
  reload value after the reset.

Each check was seen to fail once on a model with one deliberate fault, each in the
build folder only:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fault
     - result
   * - post sent without the ingress barrier
     - own partial not in staging
   * - refill written without the hold behind the pass
     - own partial not in staging
   * - hop credit granted with the receive buffer full
     - receive buffer overflow
   * - hop credit granted to the pending pass's source (case S1)
     - beat for a bank whose active pass has another source
   * - drain grants no credit
     - deadlock
   * - L2 keeps the credits of beats sent after ``rst_n`` fell
     - credit count and owed credits above the reload value
   * - pick takes the highest new chain ID
     - picked chain is not the oldest eligible one
   * - posts do not wake their chain
     - chain picked out of order or not in the cycle after it became eligible
   * - ``complete`` on any pass done
     - complete before every pass of the chain is done
   * - ``armed`` set while the ``DESC`` waits in the write stage
     - ``DESC`` outcome differs from the specification
   * - descriptor memory never written
     - descriptor read before its write or from another use
