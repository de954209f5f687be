===========================
Hastings-RSQ interface
===========================

Each of the cluster's four cores sees Hastings-RSQ through a partial-write port, a
command port and an event output. The L2 crossbar sees the drain link, and software
sees the APB registers. A core writes its partial tile into its bank, sends the
chain's descriptor and its post as commands, and learns from events when its staging
region is free again and when a chain it ended has completed. The L2 receives each
finished tile as a stream of beats against credits it has granted.

All core-side ports are on ``clk`` and are sampled on its rising edge. APB is on
``pclk``. The partitions' internal ports and their budgets are in ``plan.rst``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 34 7 10 12 10 27

   * - port
     - dir
     - width
     - edge
     - clock
     - budget (func)
   * - ``pw<i>_valid``, ``pw<i>_data``, ``pw<i>_addr``, ``pw<i>_chain``
     - in
     - 1, 128, 8, 6
     - west for i = 0, 1, east for i = 2, 3
     - ``clk``
     - 470 ps input delay
   * - ``pw<i>_ready``
     - out
     - 1
     - as ``pw<i>``
     - ``clk``
     - 470 ps output delay
   * - ``cmd<i>_valid``, ``cmd<i>_data``
     - in
     - 1, 64
     - as ``pw<i>``
     - ``clk``
     - 470 ps input delay
   * - ``cmd<i>_ready``
     - out
     - 1
     - as ``pw<i>``
     - ``clk``
     - 470 ps output delay
   * - ``drn_valid``, ``drn_data``, ``drn_chain``, ``drn_beat``, ``drn_last``
     - out
     - 1, 128, 6, 7, 1
     - north
     - ``clk``
     - 650 ps output delay
   * - ``drn_credit``
     - in
     - 1
     - north
     - ``clk``
     - 650 ps input delay
   * - ``evt0`` to ``evt3``
     - out
     - 8 each
     - south
     - ``clk``
     - 470 ps output delay
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - south
     - ``pclk``
     - 5 ns input delay
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - south
     - ``pclk``
     - 5 ns output delay
   * - ``clk``, ``pclk``
     - in
     - 1, 1
     - south
     -
     - 850 MHz and 100 MHz, asynchronous to each other
   * - ``rst_n``, ``presetn``
     - in
     - 1, 1
     - south
     -
     - asynchronous, active low, synchronized inside
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - south
     - ``clk`` (shift)
     - 4 ns input delay in the shift mode (0.47 ns in func), ``scan_en`` at 0 in func
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk`` (shift)
     - 4 ns output delay in the shift mode (0.47 ns in func)

Minimum input and output delays are 0. Inputs are driven by a
``BUFx2_ASAP7_75t_L``, outputs have a 5 fF load and the drain outputs 10 fF.
``pw<i>_chain`` is not used, since staging is addressed by the beat address.

In the shift mode both clocks run at 10 ns and ``scan_en`` is held at 1. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

Handshakes
==========

A partial write or a command is transferred in each cycle in which its valid and
ready are both high at the rising edge of ``clk``. Ready depends only on registered
state, not on valid in the same cycle. The design does not need valid to stay
high until ready, and the data need only be stable in the cycle of the transfer.

Ready is low in these cases, and the core only has to follow it:

- Both readies are low while the core domain is in reset and for the force-open
  window after it (see Resets).
- Both are low in the first cycle after a transfer wakes a gated partition, because
  ready follows the clock that reached the partition in that cycle.
- ``pw<i>_ready`` is low while the ingress FIFO of bank ``i`` (8 entries) is full.
- ``cmd<c>_ready`` is low while port ``c`` holds a ``DESC`` that the descriptor write
  stage has not taken yet, which includes at least the cycle after each ``DESC``.
- ``cmd<c>_ready`` is low while more than 3 events wait in the event queue of core
  ``c``.
- ``cmd<c>_ready`` is low while bank ``c`` holds writes from ``pw<c>`` accepted in
  earlier cycles that are not yet in staging (the ingress barrier).

The ingress barrier orders a core's post after its writes. A command accepted in
cycle ``t`` comes after all writes that core had accepted before ``t``. A write
accepted in the same cycle ``t`` is not covered. Writes accepted while a command
waits also come before it, so a core presents its post before it starts its next
refill.

Partial writes
==============

``pw<i>_addr[7]`` selects staging buffer 0 or 1 of bank ``i`` and ``pw<i>_addr[6:0]``
the row. ``pw<i>_data`` carries lanes 0 to 3, lane ``k`` in bits ``[32k+31:32k]``.
Writes from one port reach staging in the order they were accepted, so of two writes
to one row the later one stays.

A core writes the beat ``j`` of its partial for a chain at its bank's base plus
``j``. A region belongs to a chain from the core's post until the ``released``
event of that chain reaches the core. A write into a region while it belongs to a
chain has this outcome:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - the region's chain
     - outcome of the write
   * - its pass in this bank is active
     - The write is held until the pass has written that row back (or read it, for
       the first contributor), even when the bank's next pass has started by then.
       The chain uses the value before the write, and the row then holds the new
       value. This is how a core refills a region right after
       its ``released`` event.
   * - posted but its pass in this bank has not started
     - Undefined for that row of the chain. The chain may read either value of the
       row, and no other row or chain is affected.
   * - none (released, or never posted)
     - Written in order.

Commands
========

.. list-table:: Command word ``cmd<i>_data``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:62
     - opcode, ``2'b00`` ``DESC``, ``2'b01`` ``POST``, ``2'b10`` and ``2'b11`` reserved
   * - 61:56
     - chain ID, 0 to 63
   * - 55:0
     - the descriptor for ``DESC``, ignored for ``POST`` (software writes 0)

.. list-table:: Descriptor (payload of ``DESC``)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 1:0, 3:2, 5:4, 7:6
     - core ID of contributor position 0, 1, 2 and 3
   * - 9:8
     - contributor count ``n`` minus one (positions 0 to ``n-1`` are used)
   * - 16:10
     - length ``L`` in beats minus one (1 to 128 beats)
   * - 24:17
     - base of bank 0 (bit 7 buffer, bits 6:0 first row)
   * - 32:25, 40:33, 48:41
     - base of banks 1, 2 and 3
   * - 55:49
     - reserved, ignored

Bases of banks that are not contributors are ignored. A descriptor is malformed when
a core is named twice among positions 0 to ``n-1``, or when the first row of a
contributor's base plus ``L - 1`` exceeds 127.

The chain sums in position order. The first contributor's partial is taken as it is,
and each later contributor's beat is added to the running sum as the second operand.
Each lane is IEEE 754 binary32 addition with round to nearest even. Subnormal inputs
count as zero of their sign and subnormal results are flushed to zero of their sign.
Any NaN result (a NaN input, or infinity plus infinity of the other sign) is
``0x7FC00000``. Overflow gives infinity of the result's sign. An exact cancellation
``x + (-x)`` gives +0, and (-0) + (-0) gives -0. A one-contributor chain drains its
partial bit for bit.

Chain state and command outcomes
--------------------------------

The sequencer keeps for each chain ID a ``posted`` bit for each core, the member set
and the flags ``armed`` (descriptor written) and ``running`` (picked). A ``DESC``
waits at its port until the descriptor memory takes it. The checks below are made
when it is written, and ``armed`` is set in the same cycle as the write, so no chain
can start before its descriptor is in memory.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - command from core ``c`` for chain ``X``
     - outcome
   * - ``DESC``, ``X`` neither armed nor running, well formed
     - Written. ``X`` is armed with its members, length and last contributor. Posted
       bits of cores that are not members are cleared in the same cycle, and each
       such core gets an error event for ``X`` (post error).
   * - ``DESC``, ``X`` armed or running
     - Error event to ``c`` (``DESC`` to busy chain), nothing written, ``X``
       unchanged. This check comes first, so a malformed ``DESC`` to a busy chain
       reports only busy.
   * - ``DESC``, malformed
     - Error event to ``c`` (descriptor error), nothing written, ``X`` unchanged.
   * - ``POST``, ``posted[c]`` clear, and ``X`` unarmed or ``c`` a member
     - ``posted[c]`` is set. Posts made before the descriptor count.
   * - ``POST``, ``posted[c]`` already set
     - Error event to ``c`` (post error), dropped. A post to a running chain
       falls here or in the next row.
   * - ``POST``, ``X`` armed and ``c`` not a member
     - Error event to ``c`` (post error), dropped.
   * - reserved opcode
     - Error event to ``c`` (opcode error), dropped.

A chain is eligible when it is armed, not running and all members have posted. A
post accepted in cycle ``t`` makes its chain eligible in cycle ``t+1``, and a chain
whose posts are all in becomes eligible in the cycle after its descriptor is
written. The sequencer picks one chain a cycle, the one that became eligible first,
and of chains that became eligible in the same cycle the one with the lower ID.
Each bank runs its passes in pick order, and the drain sends the chains in pick
order.

When the last contributor's bank has forwarded the last beat of ``X``, the chain is
complete. The core of the last contributor gets a ``complete`` event, and the entry
is cleared. Only then may chain ID ``X`` be used again, by a new ``DESC`` or new
posts. Only that one core receives the event, so software that reuses an ID from
another core orders the reuse after it. The drain may still hold beats of ``X``
when ``complete`` is sent, and the L2 sees the end of the tile at ``drn_last``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - Two or more ports post to one chain in one cycle.
     - All count, each under the rules above.
   * - A ``POST`` and the write of a ``DESC`` for one chain in one cycle.
     - The post counts as the earlier one. If its core is not a member, its bit is
       cleared by the write and it gets a post error.
   * - Two ``DESC`` for one chain before either is written (one cycle or several).
     - The descriptor memory takes waiting ports in round robin, so which one is
       written is free. The first written arms the chain and the other is rejected
       as ``DESC`` to busy chain.
   * - A ``DESC`` write and a step generator's descriptor read.
     - They alternate while both wait, so neither side starves. The order is free.
       A read cannot return the descriptor of a chain that is not yet armed.
   * - Several chains eligible in one cycle.
     - Picked one a cycle in the order above.
   * - A partial write and a post from one core in one cycle.
     - The post is accepted if ready is high, but it does not cover that write. If
       the write is to the posted region, that row alone is undefined for the chain. A
       core posts after the transfer of its last write.
   * - A partial write into a region of an active or a pending pass.
     - As in the table of partial writes.
   * - A chain ID used again while its earlier use is armed or running.
     - ``DESC`` rejected as busy. Posts while it runs are post errors. The earlier
       use is unaffected.
   * - Several events for one core in one cycle.
     - All are queued, errors first, then ``complete``, then ``released``.

Events
======

``evt<c>`` carries at most one event a cycle for core ``c``, registered in the
always-on control. It reads 0 when no event is sent.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``[7:6]``
     - event
     - meaning (``[5:0]`` is the chain ID)
   * - ``2'b00``
     - none
     - ``[5:0]`` is 0
   * - ``2'b01``
     - released
     - Bank ``c`` has started its pass of the chain. The core may write its region of
       that chain again.
   * - ``2'b10``
     - complete
     - The chain has completed and its ID may be reused. Sent to the core of the last
       contributor only.
   * - ``2'b11``
     - error
     - A command of this core for this chain failed, or its early post was cleared
       by the descriptor. The cause is in ``ERR_STATUS``.

Each core has an 8-entry event queue. Its events leave in the order they entered.
The queue cannot overflow, because ``cmd<c>_ready`` is low and bank ``c`` takes no
new pass while more than 3 events wait. Events of one chain ID reach a core in the
order of their causes, so a ``released`` or ``complete`` of a reused ID comes after
those of its earlier use.

Drain link
==========

The drain sends each completed tile to the L2 crossbar as ``L`` beats. A beat is sent
in each cycle in which ``drn_valid`` is high, with these fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - content
   * - ``drn_data``
     - the beat's four FP32 sums, lane ``k`` in bits ``[32k+31:32k]``
   * - ``drn_chain``
     - the chain ID
   * - ``drn_beat``
     - the beat index, 0 to ``L-1``
   * - ``drn_last``
     - high on beat ``L-1``

The fields are 0 in a cycle without a beat, except in the cycle that begins at edge
``S+2`` of a core reset (see Resets), where they may show a beat that is not sent.
The beats of one chain are sent in order and without beats of another chain between
them, and chains are sent in pick order. There is no ready. The L2 must accept all
beats, and it controls the flow with credits:

- The drain holds a credit count, which starts at the reload value (8 after an APB
  reset, or the last value written to ``DRN_CREDIT``) and is at most 63.
- Each beat sent takes one credit. The drain sends only while its count is above 0.
- Each cycle in which ``drn_credit`` is high returns one credit. The L2 returns one
  credit for each beat once it has room for another.
- The count must not pass 63. The L2 must not return more credits than beats it
  has received since the last reset, plus the credits it was granted.

The drain reuses a credit 3 cycles plus the L2's response time after the beat, the
response time counted from the cycle in which the beat is on ``drn_*`` to the cycle of
its credit pulse. It sends one beat a cycle only while the count covers that
loop, so the default of 8 serves an L2 that responds within 5 cycles.

On a core reset the drain FIFO is emptied. The L2 must drop its outstanding credits
on the same reset, that is treat every beat received before the reset ends as
answered. This includes the beats of the two cycles after ``rst_n`` falls, before
``drn_valid`` is forced low. The credit count is reloaded at edge ``E+1`` (see
Resets), so pulses until then are ignored, and the L2 sends none from ``E+2`` until
it has received a beat after the reset. A tile cut short by the reset ends without
``drn_last``, and the L2 discards it.

APB registers
=============

The slave follows APB with ``PREADY`` and ``PSLVERR``. Byte addresses are 12 bits,
and each register is 32 bits wide at an offset that is a multiple of 4. An access
to an unmapped or unaligned address completes with ``PSLVERR`` = 1 and ``PRDATA``
= 0 and has no effect. A write to a read-only register is ignored and completes
without error. Reserved bits read 0 and ignore writes.

Registers in the ``pclk`` domain answer with no wait state. Registers in the ``clk``
domain are reached by a request and acknowledge handshake with the data held
stable, and ``PREADY`` stays low until the acknowledge returns (a few ``pclk``
cycles).

.. list-table::
   :header-rows: 1
   :widths: 9 17 13 9 16 36

   * - offset
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - ``pclk``
     - RO
     - 0x52535101
     - constant
   * - 0x004
     - ``CTRL``
     - ``pclk``
     - RW
     - 0 (``presetn``)
     - [0] ``cg_disable``: holds all root gates open
   * - 0x008
     - ``DRN_CREDIT``
     - ``clk``
     - RW
     - reload 8 (``presetn``), count reloaded (``rst_n``)
     - [5:0] a write sets the credit count and the reload value, a read returns
       the current count
   * - 0x00C
     - ``ERR_STATUS``
     - ``clk``
     - RW1C
     - 0 (``rst_n``)
     - sticky error bits, below
   * - 0x010, 0x014, 0x018, 0x01C
     - ``BANK0_STATUS`` to ``BANK3_STATUS``
     - ``pclk``, synchronized
     - RO
     - bank state
     - [0] idle, [1] ingress pending (a write accepted at ``pw<i>`` is not yet in
       staging), [2] pass active or pending (the bank holds a pass in its pending
       slot or active, or a beat of one in its pipeline; passes still queued in the
       sequencer do not count), [3] clock running (the bank's root gate is enabled),
       [4] ``eco_out[0]``, [5] ``eco_out[1]``
   * - 0x020
     - ``CORE_STATUS``
     - ``pclk``, synchronized
     - RO
     - core state
     - [0] core reset (the core domain in reset, in the force-open window or in the
       24 ``clk`` cycles after it), [1] sequencer idle (no command, pick, pass,
       drain or event in progress; armed chains that wait for posts do not count)
   * - 0x024
     - ``CHAINS_DONE``
     - ``clk``
     - RO
     - 0 (``rst_n``)
     - number of completed chains, wrapping at 2^32
   * - 0x028
     - ``BEATS_DRAINED``
     - ``clk``
     - RO
     - 0 (``rst_n``)
     - number of beats sent on ``drn_*``, wrapping at 2^32

``ERR_STATUS`` bits, each for core ``c`` = 0 to 3:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - set by
   * - ``[c]``
     - a malformed ``DESC`` from core ``c``
   * - ``[4+c]``
     - a ``DESC`` from core ``c`` to an armed or running chain
   * - ``[8+c]``
     - a post error of core ``c`` (duplicate, non-member, or early post cleared)
   * - ``[12+c]``
     - a reserved opcode from core ``c``

Each bit is set no later than the cycle in which its error event appears on
``evt<c>``. Writing 1 clears a bit. An error in the same cycle as the clearing write
leaves its bit set.

- ``CTRL.cg_disable`` reaches the gates through a two-flop synchronizer, a few
  ``clk`` cycles after the write completes.
- A write to ``DRN_CREDIT`` replaces the count, so a beat or a credit in the same
  cycle is not counted. Software writes it only while no beat is outstanding,
  normally after a reset and before the first chain.
- The status bits are synchronized one by one. They lag the core state by up to
  three ``pclk`` cycles and are not coherent with each other. After a core reset,
  software therefore waits for ``CORE_STATUS[0]`` to read 1 and then 0 before it
  reaches a ``clk`` register. An idle bank then reads 0x01 (0x09 while
  ``CTRL.cg_disable`` is set) and ``CORE_STATUS`` reads 0x2. In the base, bits 4
  and 5 of the bank status read 0. The respin sets bit 4 when an adder of that bank
  has produced infinity or NaN since the last core reset.
- ``CHAINS_DONE`` may lag the ``complete`` events by a few cycles, because up to
  four chains can complete in one cycle.

Resets
======

Both resets are asynchronous at the pins and synchronized by two flops of their
domain. ``rst_n`` must be held low for at least 4 ``clk`` cycles and ``presetn``
for at least 4 ``pclk`` cycles, with the clocks running. Let ``S`` be the first
rising edge of ``clk`` that samples ``rst_n`` low, and ``E`` the first that samples
it high.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - at the ports
   * - core (``rst_n``)
     - From edge ``S+2``, ``pw<i>_ready``, ``cmd<i>_ready``, ``drn_valid`` and
       ``evt<c>`` are 0 until the reset ends. Transfers accepted before ready fell are
       lost with the rest of the core state. All chains are dropped without an event,
       and staging contents become undefined.

       ``CORE_STATUS[0]`` covers the reset, the force-open window and the 24 ``clk``
       cycles after it, so that a ``pclk`` at its rated 100 MHz sees even the
       shortest reset at two edges. With the shortest reset, 4 ``clk`` cycles, the
       status lasts 31 ``clk`` cycles. While it reads 1, APB accesses to
       ``clk``-domain registers complete at once with ``PSLVERR`` = 1 and ``PRDATA`` =
       0, and ``pclk`` registers work. After a core reset the ``clk`` side serves no
       request until it has seen the request low, so an access to a ``clk`` register
       that is waiting for its acknowledge when ``CORE_STATUS[0]`` turns 1 either
       completes with the data it was acknowledged with or fails in the same way. A
       write that fails in this way may have taken effect, before or after the reset.
   * - APB (``presetn``)
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0, and an access is not
       taken. ``CTRL`` returns to 0 and the credit reload value to 8, while the credit
       count keeps counting. An access to a ``clk``-domain register that was in
       progress is abandoned, and whether its write took effect is undefined. Chains,
       events and the drain carry on.

First cycle after a core reset. The gates stay forced open, and ``pw<i>_ready`` and
``cmd<i>_ready`` stay low, until the cycle that begins at edge ``E+5``. From that cycle
on, ready follows the rules above, and a transfer presented in that first cycle is
taken.

First cycle after an APB reset. Let ``F`` be the first rising edge of ``pclk`` that
samples ``presetn`` high. An access whose setup phase begins at ``F+1`` or later
completes normally. One presented earlier is held with ``apb_pready`` low. It
completes at ``pclk`` edge ``F+3`` if it is to a ``pclk`` register, and like an
access whose setup phase begins at ``F+1`` if it is to a ``clk`` register.
