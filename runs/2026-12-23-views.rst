Hand-off views and spare maps of the second pass
================================================

``make -j2 views THREADS=1`` wrote the views of all three levels from the second-pass final
databases into a build folder of its own, in 11 min 25 s of wall clock: ten openroad sessions
for each level, of 15 to 41 s each. The spare maps, keyed apart, took 2 to 3 s a level in an
earlier run and were not written again. The change scripts ran first on the second-pass placed bank
(``scripts/eco_change_a.tcl`` in 5.8 s, ``scripts/eco_change_b.tcl`` in 2.6 s), so that the bank's
spare map could mark changes A and B. The script for A builds A's first trial, not the patch
that now registers the eighth loss.

Reference register of the written SDC
-------------------------------------

The first run wrote one SDC per mode, read at the slow corner alone. Read back in OpenSTA
from the views, the top's functional hold at FF came out 8 ps better than in its sign-off
run: each port delay counts from the register nearest the mean clock arrival, and that
register is ``u_regs.bank_status_q[12]`` at SS but ``u_drain.drn_data_q[104]`` at FF. Reading the
SDC at both corners in one session picks a register between the two and reads worse than
sign-off at both. The views now write each mode's SDC once for each corner.

.. list-table::
   :header-rows: 1

   * - SDC written
     - top setup, func SS (ns)
     - top hold, func FF (ns)
     - top hold, shift FF (ns)
   * - at SS alone
     - -0.0967
     - +0.0002
     - not read
   * - at SS and FF in one session
     - -0.1022
     - -0.0098
     - +0.0014
   * - once for each corner (kept)
     - -0.0967
     - -0.0079
     - +0.0014
   * - sign-off run (``runs/reports/rsq_top_signoff.txt``)
     - -0.0967
     - -0.0079
     - -0.0079

With the SDC of each corner the functional figures of the bank (+0.047 / +0.0014 ns) and the
sequencer (+0.038 / -0.0018 ns) also equal their sign-off runs. The shift mode does not: the
kit's sequential Liberty conditions the clock gates' clock arc on ``(ENA) + (!ENA * SE)``, and
with ``scan_en`` held at 1 OpenSTA passes only the falling edge through ``u_icg_top``
(``clkbuf_leaf_69_clk_top_regs/A`` has a fall arrival of 5.22 ns at FF and no rise), so the gated
registers drop out of the shift analysis. This stands as an open item in ``doc/integration.rst``.

Checks against the flow's files
-------------------------------

- The partitions' LEF and their slow, typical and fast Liberty models are byte for byte those
  of the abstract stage.
- Each SPEF differs from the finishing stage's ``9_final.spef`` only in its date line.
- ``LEVEL.v`` equals the finishing stage's ``9_final.v`` on every level.
- No written SDC has a ``source`` line (18 files).
- Spare maps: bank 46 groups and 560 cells, sequencer 56 and 672, top 52 and 624. The first
  trial of change A takes 28 cells and change B 5, none in common, the same cells as the
  change scripts' logs name.

Bad inputs
----------

Each new script and the make targets were run once on a bad input, and each stopped with
its message and a non-zero exit:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - ``VIEWS_ODB_rsq_bank`` missing
     - ``views: rsq_bank: .../9_final.odb is missing``
   * - ``VIEWS_GDS_rsq_bank`` missing
     - ``views: rsq_bank: .../missing.gds is missing``
   * - sequencer database as the bank's
     - ``views: .../rsq_seq/9_final.odb holds rsq_seq, not rsq_bank`` (views_physical.tcl)
   * - top database to ``flow/views_sdc.tcl`` for the bank
     - ``... holds rsq_top, not rsq_bank``
   * - missing constraint file
     - ``[ERROR STA-0340] cannot open 'constraints/rsq_bank_missing.sdc'``
   * - written SDC with a ``source`` line (write_sdc replaced by a copy of the project file)
     - ``views: .../rsq_bank_func_slow.sdc still sources a file``
   * - sequencer database to ``flow/views_timing.tcl`` for the bank
     - ``... holds rsq_seq, not rsq_bank``
   * - ``flow/views_timing.tcl`` before the parasitics
     - ``cannot read file .../rsq_bank_fast.spef``
   * - ``SPARE_BASE_rsq_bank`` missing
     - ``spare_map: no database .../9_final.odb``
   * - sequencer database as the bank's base
     - ``spare_map: .../rsq_seq/9_final.odb holds rsq_seq, not rsq_bank``
   * - top database as change A
     - ``spare_map: .../rsq_top/9_final.odb holds rsq_top, not rsq_bank``
   * - no change databases (``ECO_DIR`` empty)
     - ``spare_map: no database .../eco_a.odb``

One database given as two changes printed ``spare_map: warning: 28 spare cells are taken by
more than one change``. ``make spare_map REVISION=respin`` with the bank's change B database as
the revision's marked its 5 cells ``respin`` and nothing on the other levels.

Not done
--------

- The respin's views as a whole (only a dry run of ``make views REVISION=respin`` and its
  spare maps were run).
- The views were not judged by the sign-off command, and the GDS is copied without a check
  of its top cell.
