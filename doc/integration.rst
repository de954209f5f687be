=================================
Hastings-RSQ integration notes
=================================

Hastings-RSQ is delivered to the chip as one hard block, ``rsq_top``, placed once in each
of the 36 clusters. The block is 292.79 um wide and 208.17 um tall. It holds four copies
of the bank partition (``u_bank0`` to ``u_bank3``) and the sequencer partition
(``u_seq``), each hardened on its own, and the top's own logic between them: the spine
and crossbar, the drain, the APB registers, the always-on control and the root clock
gates. The chip sees only the top's ports, its supply straps on M7 and its views.

The design is not signed off: one of the project's own checks fails, and two respin
configurations are SIGNOFF OPEN. At 449c7b0 one ``make signoff`` run
(``runs/2026-12-26-flat-port-reference.rst``) gave SIGNOFF PASS for the bank, the sequencer,
the top and the respin bank, on databases that ``make`` built stage by stage from committed
files (the partitions and the top up to its route in an empty build folder at a916019,
``runs/2026-12-25-clean-rebuild.rst``). The respins of the sequencer and the top are SIGNOFF
OPEN on the frozen check and its goals, which the sign-off command refuses for a database
equal to its base. Of the own checks, the views comparison fails at the top's slow corner
(setup +0.0051 ns on the views against sign-off's +0.0089 ns, and +0.0048 ns on the
respin's views); every other own check passes on both revisions, flat timing included.
``--release`` runs were not made on this base. The open items at the end list what is
missing, and every figure below names the run or file it comes from. Figures that name an
earlier run were not measured again on this base.

Hand-off views
==============

``make views`` writes the views of every level from its final database into
``build/views/LEVEL``. The chip needs those of ``rsq_top``. The partitions' views are
there as well, because the top's timing models are built on them and a flat analysis
needs their netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``LEVEL.gds``
     - the level's GDS, a copy of the finishing stage's stream. The staging and
       descriptor macros are empty black boxes, since the kit has no layout for them.
   * - ``LEVEL.lef``
     - abstract with the pins, the supply straps and an obstruction over every layer
       the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models of the functional mode, one corner each
   * - ``LEVEL.v``
     - logical netlist without fillers, decaps, taps or supply pins (tie cells
       are kept)
   * - ``LEVEL_physical.v``
     - physical netlist with every instance (fillers, decaps, taps and tie cells
       included) and the supply pins
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics
   * - ``LEVEL_func_slow.sdc`` and the five others
     - constraints of each mode (``func``, ``shift``) at each corner
   * - ``LEVEL_spares.csv``
     - the spare-cell map, described under the respin below
   * - ``inputs.sha1``
     - the database and GDS the views were written from, with their hashes

Notes on how they are made:

- Each Liberty model is written in an openroad session of its own with only its
  corner's libraries loaded, because with several corners loaded the fast model took
  the slow clock-to-output. The models are written from the functional SDC without
  its input drivers, which ``write_timing_model`` would otherwise count into every arc.
- ASAP7 has one set of extraction rules. The three SPEF files are therefore one
  extraction of the final database, copied under each corner's name, and the corners
  differ only in their cell libraries. The sign-off runs' three parasitics files are
  likewise one extraction.
- Each SDC is the project's constraint file of its mode, read into the final database
  with the extracted parasitics at one corner and written out again by ``write_sdc``.
  The project files source a Tcl file of the sign-off installation to find the register
  nearest the mean clock arrival, and the written file holds the result
  (``-reference_pin``) instead, so it sources nothing. The script stops if it finds a
  ``source`` line.
- The SDC is written once for each corner because that register differs between
  corners (on the top ``u_regs.bank_status_q[12]`` at SS and ``u_drain.drn_data_q[104]``
  at FF). One file read at both corners put the top's setup 5.5 ps and its shift-mode
  hold 9 ps away from the sign-off figures.
- The views are keyed by the content of the database, the GDS, the constraints and
  the scripts, so they are written again whenever one of them changes.
- ``REVISION=respin`` writes the respin's views into ``build/views/respin`` from
  ``build/respin/LEVEL/9_final.odb``. ``VIEWS_ODB_LEVEL`` names any other database, and
  its GDS is taken from beside it. A missing database or GDS stops the target.

On the second-pass databases the views were compared with the flow's own files and the
sign-off runs (``runs/2026-12-23-views.rst``). The partitions' LEF and all six partition
Liberty models are byte for byte those of the abstract stage, the SPEF files differ from
the finishing stage's only in the date line, and ``LEVEL.v`` is the finishing stage's
netlist. Each level read in OpenSTA from its views alone (netlist, SPEF, written SDC and,
for the top, the partition models) gives the functional-mode setup WNS at SS and hold WNS
at FF of its sign-off run to the picosecond:

``make views_sta`` (``scripts/views_sta.tcl``) repeats that comparison at every level and
corner. The views' setup and hold arcs carry each level's derates (see Timing models and
corners), and the abstracts that the top's sign-off reads do not. On the base of 449c7b0 the
top's views read 3.8 ps less setup than sign-off at SS, and agree with it elsewhere
(``runs/2026-12-26-flat-port-reference.rst``), so ``make views_sta`` fails there:

.. list-table:: Functional mode of the top from the views at 449c7b0, against the sign-off run
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - corner
     - setup, views (ns)
     - setup, sign-off (ns)
     - hold, views (ns)
     - hold, sign-off (ns)
   * - SS
     - +0.0051
     - +0.0089
     - +0.0323
     - +0.0323
   * - TT
     - +0.1628
     - +0.1628
     - +0.0222
     - +0.0222
   * - FF
     - +0.2270
     - +0.2271
     - +0.0137
     - +0.0137

The shift mode does not agree (see Open items).

Placement and orientation
=========================

The block is placed in R0. Its port edges are those of the specification, so a mirrored
or rotated placement puts the core ports or the drain on the wrong side of the cluster.

.. list-table:: Pins of ``rsq_top``, counted in ``build/views/rsq_top/rsq_top.lef``
   :header-rows: 1
   :widths: 14 40 14 32

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``pw0``, ``pw1``, ``cmd0``, ``cmd1``
     - 420
     - M4
   * - east
     - ``pw2``, ``pw3``, ``cmd2``, ``cmd3``
     - 420
     - M4
   * - north
     - ``drn_*``
     - 144
     - M5
   * - south
     - ``apb_*``, ``evt0`` to ``evt3``, ``scan_*``, ``clk``, ``pclk``, ``rst_n``,
       ``presetn``
     - 134
     - M5

- Pins lie on 48 nm tracks along each edge (12 nm plus a whole number of pitches from
  the corner), so the block must be placed where those fall on the chip's M4 and M5
  tracks.
- The block routes on M1 to M7 and its LEF obstructs all seven layers over the whole
  outline. The chip can route across it on M8 and above only.
- The clock and reset pins sit together on the south edge, from x = 117.36 um
  (``clk``) to 119.47 um (``rst_n``) in the second-pass top database.

Inside the block the partitions stand as follows (top final database of the second
pass, lower-left corners):

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - instance
     - orientation
     - origin (um)
     - faces
   * - ``u_bank0``
     - R0
     - (4.032, 109.152)
     - core 0 on the west edge
   * - ``u_bank1``
     - MX
     - (4.032, 4.008)
     - core 1 on the west edge
   * - ``u_bank2``
     - MY
     - (193.902, 109.152)
     - core 2 on the east edge
   * - ``u_bank3``
     - R180
     - (193.902, 4.008)
     - core 3 on the east edge
   * - ``u_seq``
     - R0
     - (99.696, 18.912)
     - centre column, above the clock root

Ports and budgets
=================

Every core-side port is on ``clk`` and every APB port on ``pclk``. A port's external
delay counts from the clock edge at the block's port registers. The SDC references
each delay to the register nearest the mean clock arrival of those registers, so the
chip must clock the cores' port registers at that mean arrival (see Clocks). Minimum
external delays are 0. The last column is what the block keeps for itself, the period
less the external delay and the setup uncertainty.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 30 6 12 12 8 12 10 10

   * - ports
     - dir
     - width
     - edge
     - clock
     - external (ns)
     - block (ps)
     - driver or load
   * - ``pw<i>_valid``, ``pw<i>_data``, ``pw<i>_addr``, ``pw<i>_chain``
     - in
     - 1, 128, 8, 6
     - west (0, 1), east (2, 3)
     - ``clk``
     - 0.470
     - 671
     - BUFx2
   * - ``pw<i>_ready``
     - out
     - 1
     - as ``pw<i>``
     - ``clk``
     - 0.470
     - 671
     - 5 fF
   * - ``cmd<i>_valid``, ``cmd<i>_data``
     - in
     - 1, 64
     - as ``pw<i>``
     - ``clk``
     - 0.470
     - 671
     - BUFx2
   * - ``cmd<i>_ready``
     - out
     - 1
     - as ``pw<i>``
     - ``clk``
     - 0.470
     - 671
     - 5 fF
   * - ``drn_valid``, ``drn_data``, ``drn_chain``, ``drn_beat``, ``drn_last``
     - out
     - 1, 128, 6, 7, 1
     - north
     - ``clk``
     - 0.650
     - 491
     - 10 fF
   * - ``drn_credit``
     - in
     - 1
     - north
     - ``clk``
     - 0.650
     - 491
     - BUFx2
   * - ``evt0`` to ``evt3``
     - out
     - 8 each
     - south
     - ``clk``
     - 0.470
     - 671
     - 5 fF
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - south
     - ``pclk``
     - 5.0
     - 4,700
     - BUFx2
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - south
     - ``pclk``
     - 5.0
     - 4,700
     - 5 fF
   * - ``scan_en``, ``scan_in`` / ``scan_out``
     - in / out
     - 1, 8 / 8
     - south
     - ``clk``
     - 0.470
     - 671
     - BUFx2 / 5 fF
   * - ``rst_n``, ``presetn``
     - in
     - 1, 1
     - south
     -
     - asynchronous
     - 1,176 bound
     - BUFx2

In the shift mode both clocks run at 10 ns, ``scan_en`` is held at 1, and the scan
ports have 4.0 ns of external delay (5,965 ps left in the block). In the functional mode
``scan_out[7]`` is timed on ``pclk``, because chain 7 ends on the APB flops. ``pw<i>_chain``
is not read. Each reset input has a bound of one core cycle to its synchronizer and no hold
check.

The top's sign-off run at 449c7b0 meets every budget in the table: setup +0.0089 ns at SS
and hold +0.0137 ns at FF (``runs/reports/rsq_top_signoff.txt``). Hold on the paths from the
core input ports is closed against an earlier launch than the SDC gives, the mean clock
arrival of all the die's registers, the partitions' included, which flat timing counts from
(``flow/eco_top.tcl``, FLAT PORT REFERENCE); at FF that mean lies about 24 ps before the
SDC's reference register (``runs/2026-12-26-flat-port-reference.rst``).
The wake terms and the ``pw<i>_data`` hold misses of the second pass are closed.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - period
     - notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - core clock. Uncertainty 35 ps setup and 8 ps hold. It feeds the top's clock
       root, six root gates (one for each bank, one for the sequencer and one for the
       top's datapath) and the always-on registers.
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB clock, asynchronous to ``clk``. Uncertainty 300 ps setup. It exists only in
       the top, and every crossing is a two-flop synchronizer or a handshake with held
       data.
   * - shift
     - 10 ns on both
     - both clocks from the tester in phase, timed as one clock.

The Liberty arcs count from the ``clk`` and ``pclk`` pins and include the block's own
clock tree. The port budgets count from the mean clock arrival at the block's port
registers, which the top's sign-off run on the clean build puts 0.483 ns after the ``clk``
pin at SS, 0.360 ns at TT and 0.290 ns at FF (``runs/reports/rsq_top_signoff.txt``). The
chip's tree must therefore reach the ``clk`` pin that much ahead of the cores' port
registers, that is, treat the pin as a sink with this insertion delay. Every port register
lies within 0.0300 ns of the mean at SS, against 0.0588 ns.

Scan has eight chains of 2,652 to 2,654 flops each through all three levels, which shift
whole through the final databases of the clean build and of the respin
(``scripts/scan_shift.tcl``). A load takes
about 26.6 us at 100 MHz.

Resets
======

Both resets are active low, asynchronous at the pins and synchronized inside by two
flops of their own domain. A reset of one domain alone has this effect:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - held low for
     - at the ports
     - first cycle after
   * - ``rst_n``
     - at least 4 ``clk`` cycles, clocks running
     - From the second ``clk`` edge after the first edge that samples it low,
       ``pw<i>_ready``, ``cmd<i>_ready``, ``drn_valid`` and ``evt<c>`` are 0. Every
       chain is dropped without an event, staging contents become undefined and the
       drain is emptied. While ``CORE_STATUS[0]`` reads 1, which it does from the
       reset to 24 ``clk`` cycles after the force-open window, APB accesses to ``clk``
       registers complete at once with ``PSLVERR`` = 1. An access that is waiting
       when ``CORE_STATUS[0]`` turns 1 completes with the data it was acknowledged
       with or fails in the same way, and a write that fails may have taken effect.
       The APB side keeps running.
     - With ``E`` the first edge that samples ``rst_n`` high, the readies stay low
       until the cycle that begins at ``E+5``. A transfer presented in that cycle is
       taken.
   * - ``presetn``
     - at least 4 ``pclk`` cycles, clocks running
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no access is
       taken. ``CTRL`` returns to 0 and the credit reload value to 8, while the credit
       count keeps counting. An access to a ``clk`` register in progress is abandoned,
       and whether its write took effect is undefined. Chains, events and the drain
       carry on.
     - With ``F`` the first ``pclk`` edge that samples ``presetn`` high, an access
       whose setup phase begins at ``F+1`` or later completes normally. One presented
       earlier is held with ``apb_pready`` low. It completes at ``pclk`` edge ``F+3``
       if it is to a ``pclk`` register, and like an access whose setup phase begins at
       ``F+1`` if it is to a ``clk`` register.

No port accepts a transfer while the logic behind it is in reset.

Drain credits across a core reset
---------------------------------

The drain sends a beat only against a credit, and the L2 returns one ``drn_credit`` pulse
for each beat it has room for again. A core reset breaks that loop, and the
block and the L2 then behave as follows:

- The drain FIFO is emptied, and the credit count takes the reload value (8 after an
  APB reset, otherwise the last value written to ``DRN_CREDIT``).
- The L2 must drop its outstanding credits on the same reset. It treats every beat
  received before the reset ends as answered. This includes the beats of the two
  cycles after ``rst_n`` falls, before ``drn_valid`` is forced low.
- The count is reloaded at edge ``E+1`` (``E`` as in the table above), so pulses until
  then are ignored, and the L2 sends none from ``E+2`` until it has received a beat
  after the reset.
- A tile cut short by the reset ends without ``drn_last``, and the L2 discards it.
- The count must never pass 63. The L2 must not return more credits than the beats it
  received since the last reset plus the credits it was granted.

The drain reuses a credit 3 cycles plus the L2's response time after the beat, so the
default of 8 credits keeps one beat a cycle only for an L2 that answers within 5 cycles.

Timing models and corners
=========================

.. list-table:: Corners of the Liberty views (``nom_*`` of the files written by ``make views``)
   :header-rows: 1
   :widths: 20 12 14 18 36

   * - view
     - process
     - voltage
     - temperature
     - used for
   * - ``LEVEL_slow.lib``
     - SS
     - 0.63 V
     - 100 C
     - setup, the specified timing corner
   * - ``LEVEL_typical.lib``
     - TT
     - 0.70 V
     - 25 C
     - power and clock slew
   * - ``LEVEL_fast.lib``
     - FF
     - 0.77 V
     - 0 C
     - hold

- The models describe the functional mode. The shift mode is given by its SDC with the
  netlists and parasitics.
- Both SRAM macros have a typical Liberty view only, which every corner uses under a
  derate of 10% (twice the 5% OCV of the cells). Every timing figure that rests on them,
  and so every arc of the partition models and the top model that passes a macro, is an
  estimate.
- The setup and hold arcs of every view carry the level's own on-chip variation (5% on
  cells and nets, 10% on the macros). ``write_timing_model`` leaves every derate out of
  what it writes; the delay arcs take the derate of the level above, which derates every
  cell's delay arcs, but setup and hold arcs are checks, which that derate does not touch.
  ``flow/views_timing.tcl`` therefore rewrites each check arc with the margin that the
  level's own session gives with its derates (``flow/model_checks.tcl``). On the top's slow
  view that added 9.3 to 47.9 ps (median 11.4 ps) to the setup arcs and 10.7 to 34.5 ps to
  the hold arcs; ``presetn`` and ``rst_n`` keep the written values
  (runs/2026-12-24-model-checks.rst). The chip should not derate the block's check arcs
  again.
- The top's model is built on the partitions' views, with their derated arcs. The top's
  own sign-off is not: it reads the partitions' abstracts, whose check arcs lack the
  partitions' derates, so it passes paths into the partitions that flat timing and the
  views do not (see Open items).

Supplies and IR drop
====================

The block has one supply, ``VDD`` and ``VSS``, which the chip connects on M7. The top's
LEF has 55 vertical M7 straps for each net over the full height of the block, and each
partition presents 19 M6 straps of each net, which the top joins from M7. The sign-off
runs feed each net over the level's pins on their highest layer, so the figures below
count from the top's M7 straps and hold only if the chip connects to all of them. The
chip's drop above those straps is not part of this budget.

The specification's 2.5% of static drop is shared between the levels, because their drops
add: 1.5% for each partition from its M6 pins to its cells and macros, and 1.0% for the
top from its M7 pins to the partitions' pins and its own cells. The macro power in the
analysis is 2.5 mW for each staging macro and 0.6 mW for each descriptor macro.

.. list-table:: Worst static drop at 449c7b0, ``scripts/ir_split.py`` (``runs/reports/own_checks.txt``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - limit
     - VDD
     - VSS
   * - ``rsq_bank``
     - 1.5%
     - 0.61%
     - 0.71%
   * - ``rsq_seq``
     - 1.5%
     - 0.67%
     - 0.54%
   * - ``rsq_top``
     - 1.0%
     - 0.69%
     - 0.64%
   * - top and worst partition
     - 2.5%
     - 1.36%
     - 1.35%

Metal-only respin
=================

The next stepping carries two changes, both in the bank and both made from the bank's
spare cells. Every instance keeps its place and type, so only metal and via layers of the
bank's layout change, and with it the top's GDS, which holds the bank's. The LEF, the pins
and the ports stay as they are, and the netlists of the sequencer and the top are
unchanged. ``make respin_levels`` builds the respin of all three levels in
``build/respin``, ``make respin_signoff`` judges it with ``signoff/LEVEL_respin.toml``,
and ``make views REVISION=respin`` writes its views.

.. list-table:: Respin build of ``runs/2026-12-23-respin.rst``
   :header-rows: 1
   :widths: 10 46 22 22

   * - change
     - what it changes
     - spare cells (limit 30)
     - seen at the ports
   * - A
     - At a staging write port a pass write-back always beats a core's partial write in
       the base. In the respin the eighth straight loss holds the read-add-write
       pipeline in the next cycle, so the pass does not write, the partial write takes
       the port and no sum is lost. It awaits the customer's review of the traces.
     - 25 (3 flops, 22 gates)
     - nothing in any traffic, because write-backs alternate between the macro pairs
       (see below)
   * - B
     - A sticky flag in each bank records that an adder returned infinity or NaN since
       the last core reset, on the spare output ``eco_out[0]``.
     - 14 (1 flop, 7 gates, 6 delay inverters)
     - bit 4 of ``BANK<i>_STATUS``, which reads 0 in the base

Change A is made on the routed base bank and change B on its result, so B takes only
spares that A left free. Each change is mapped onto the six spare gate types and the
spare flops by ``scripts/eco_patch.py``, and ``scripts/eco_change.tcl`` connects and
routes it. The bank's respin sign-off run proves the final netlist equal to the
synthesized patched RTL and finds no cell added, removed, moved or resized.

The top keeps its base database. Only its GDS is streamed again with the respin bank,
and its SDC (``constraints/rsq_top_respin_func.sdc`` and ``_shift.sdc``) reads the base
SDC and then drops the case analysis on bits 4, 10, 16 and 22 of the status register,
which change B now drives. Bits 5, 11, 17 and 23 stay at 0, because ``eco_out[1]`` is
still tied low. The base's hold repair never saw that path, and the top keeps its netlist,
so change B puts six spare inverters in series ahead of the bank's ``eco_out[0]`` port
buffer. The path then meets hold at FF by 71 ps or more in OpenSTA
(``runs/2026-12-23-respin.rst``).

A pass writes its sums back one row a cycle with the row parity alternating, and a bank
takes a pass command at most every second cycle, so a partial write never loses the port
twice in a row. Change A's turn after eight losses is therefore not reached from the
ports, and the bench checks what the ports show instead: the written-back sums read back
by a later chain, every partial write in place, and no wait at ``pw1`` over nine cycles
beside a pass.

The spare-cell map ``LEVEL_spares.csv`` is generated by ``scripts/spare_map.tcl`` from
the level's base database and says so in its first line. It gives every spare group's
place (the mean of its cells' centres, in um) and each of its cells with instance,
master and place. The ``used_by`` column marks the cells that each change database has
taken and no earlier one has, that is those with an input other than clock and scan moved
off the group's tie net. The bank's map marks changes A and B from the respin build
(``change_a/eco.odb``, then the finished respin), and in a respin the other levels' maps
mark what the revision's database has taken, which is nothing.

Open items
==========

These items are open at the time of writing. Most come from the project's README and
``signoff/pending``. The last two were found in the views while these notes were
written.

- The top is built and signed off on partition abstracts whose setup and hold arcs lack
  the partitions' own derates (``write_timing_model`` leaves them out). On the base of
  449c7b0 the top timed on the views, whose partition arcs carry the derates, reads setup
  +0.0051 ns at SS against sign-off's +0.0089 ns, so the views comparison fails
  (the respin's views +0.0048 ns); flat timing across the levels meets setup by 0.004 ns at SS and
  hold by 0.005 ns at FF (``runs/2026-12-26-flat-port-reference.rst``).
- The sequencer's and the top's respin databases equal their bases byte for byte, and the
  sign-off command refuses a frozen start that is the final layout itself. Their frozen
  checks stand in ``signoff/pending`` under ``tool:`` rows, and ``make respin_levels``
  compares the files instead. Their ``--release`` runs fail on those rows.
- Change A's turn after eight losses cannot be reached from the ports, so the bench
  checks its effects at the ports only, and the loss counter's reset survives as a
  mutant.
- Three top-level mutants survive, which no test within the specification can show at
  a port. The mutant bars are met. The four-state run on netlists starts unreset data
  registers from four start states rather than X.
- In the shift mode the views do not give the sign-off figures. The kit's stock
  sequential Liberty, which the flow and the views read, conditions each clock gate's
  clock arc on ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1, OpenSTA then passes
  no rising clock edge through a root gate (on the top, ``u_icg_top`` shows only the
  falling edge at its output), so the gated registers drop out of the shift-mode
  analysis and out of the choice of the reference register. The sign-off run reads the
  clock gates without that condition. Shift-mode timing of the views read with the
  stock libraries is therefore incomplete.
- The views have not been judged by the sign-off command, which reads the flow's own
  files. Their setup and hold arcs are those that ``write_timing_model`` writes, each moved
  by the difference that the level's derates make in its own session. The GDS is copied as given, and its top cell is not checked against the
  level.
