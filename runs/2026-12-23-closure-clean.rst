Clean make signoff at the closure's stage keys
==============================================

``make signoff THREADS=6 TOP_THREADS=10`` ran in a fresh clone of commit acfe941 with an
empty build folder, from 18:27 to 21:00 UTC (9,180 s). The clone was advanced to 6b859de,
2738bc0 and a33bdfc while it ran, before the top's stages began. Those commits changed
the respin, the sign-off configurations and the pending list, and no stage key of the
base (``make flow_keys`` gave the same keys before and after). The parent make had read
its recipe at acfe941, so the respin was built and judged by separate commands in the
same build folder (``runs/2026-12-23-respin.rst``). A second ``make signoff`` at commit
64d291b then judged the base and the respin in one invocation (see the end).

The first run ended with::

    make signoff: FAIL: signoff-rsq_top

The top's only failures were a pending row that no longer matched anything
(``nothing fails under the pending row rsq_top:electrical:slew/*: remove the row``) and
port skew, which is open. With the row removed and the port-skew row given this build's
figures (commit a33bdfc), the top's sign-off run on the same databases gave SIGNOFF OPEN.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - level
     - global route
     - detailed route
     - ECO
     - threads
   * - rsq_bank
     - 457 s
     - 699 s
     - 533 s
     - 6
   * - rsq_seq
     - 425 s
     - 1,899 s
     - 1,352 s
     - 6
   * - rsq_top
     - 612 s
     - 662 s
     - 912 s
     - 10

Sign-off figures
----------------

From ``signoff run signoff/NAME.toml --record`` on the databases of this build.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / TT / FF (ns)
     - hold SS / TT / FF (ns)
     - cells (um2)
     - die (um2)
     - utilization
   * - rsq_bank
     - SIGNOFF PASS
     - +0.0090 / +0.0925 / +0.1160
     - +0.0345 / +0.0208 / +0.0052
     - 3,123
     - 8,288
     - 54.5%
   * - rsq_seq
     - SIGNOFF PASS
     - +0.0284 / +0.1106 / +0.1285
     - +0.0217 / +0.0191 / +0.0117
     - 4,217
     - 8,294
     - 56.1%
   * - rsq_top
     - SIGNOFF OPEN (port skew)
     - +0.0307 / +0.1831 / +0.2653
     - +0.0136 / +0.0036 / +0.0009
     - 2,029
     - 60,725
     - 73.2%

Setup and hold are the func mode's. In the shift mode setup slack is larger at every
corner and hold slack is the same. The
bank's and the sequencer's figures equal those of the closure pass to the last digit, so
the partitions repeat at ``THREADS=6``. Utilization counts cells, taps and macros against
the core, and for the top the partitions as well.

Port skew at the top::

    fail port_skew/func/SS/clk: 0.07061 ns (at most 0.0588), u_regs.chains_done[14]$_SDFF_PN0_/CLK
         at 0.5415, mean 0.4709; 3 of 193 port registers over
    fail port_skew/func/TT/clk: 0.063356 ns (at most 0.0588), ...; 3 of 193 port registers over

Own checks
----------

Every own check of ``make signoff`` passed on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final databases
     - bank 2 chains (3,430 flops), sequencer 8 chains (5,173), top 8 chains (2,328 of its
       own, through the partitions in 2,718 cycles), each shifting whole
   * - four-state run
     - no control output unknown after reset, on RTL in both reset orders and on the
       final netlists from four start states
   * - floorplan check (placed partitions)
     - bank 52.9% planned against 53%, sequencer 53.7% against 54%, spares 3.16% and
       3.17%, pins, halos, chains and layers as set
   * - SLVT share (final netlists)
     - bank 2.0%, sequencer 4.6%, top 2.2% (limit 35%)
   * - IR split
     - VDD 0.64% bank, 0.69% sequencer, 0.77% top, 1.46% top plus worst partition; VSS
       1.38%
   * - flat timing
     - func SS setup +0.009 ns, hold +0.014 ns; func FF hold +0.001 ns; port-register
       clock means within 0.025 ns at SS and 0.019 ns at FF (limit 0.060 ns); shift met
   * - idle power
     - 1.337 mW idle against 44.99 mW under the workload, 3.0% (limit 15%), macros not
       counted

Second invocation, base and respin
----------------------------------

``make signoff THREADS=6 TOP_THREADS=10`` ran again in the same build folder at commit
64d291b, from 22:08 UTC. Every stage key was unchanged, so no stage was built again, and
the run judged every level of both revisions and ran every own check. It takes only
SIGNOFF PASS as passed, so the top's SIGNOFF OPEN counts as a failure::

    SIGNOFF PASS rsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsq_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rsq_top (not signed off): 28 passed; open: clocks; ...
    SIGNOFF PASS rsq_bank_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsq_seq_respin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rsq_top_respin (not signed off): 28 passed; open: clocks; ...
    make signoff: FAIL: signoff-rsq_top respin_signoff

It took 5,516 s. Every own check passed again with the figures above: scan shift at all
three levels of both revisions, the four-state runs, the floorplan check, SLVT share of
both revisions, the IR split, flat timing and idle power (3.0%).
