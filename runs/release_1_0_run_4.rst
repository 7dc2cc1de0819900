Release 1.0 run on 9522c81: early timing models
================================================

Commit 9522c81 adds an early copy of each of the top's timing models, whose
clock-to-output tables hold flat timing's earliest arrival, for hold at the
chip. ``write_timing_model`` gives the late arrival only, and the chip would
otherwise have timed hold into its own registers from tables that lie up to
35.5 ps at SS and 21.1 ps at FF over the earliest arrivals (``wb_data[1]``
at both corners). The copies are written in the same OpenSTA session a
corner as the models, held to flat timing by ``make check-model-top``, and
listed under ``[[rebuilt]]`` in the top's sign-off configuration, with one
new planted fault (``model_early_shifted_arc``). The RTL, constraints and
flow scripts are those of 85509a6.

We cloned 9522c81 into an empty folder, with the lock folder beside it, and
ran ``make release`` there untouched. It ended with exit 0 after
2 h 53 min:

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - exit
   * - ``bank_build``
     - 19:50
     - 20:45
     - 0
   * - ``views_bank``
     - 20:45
     - 20:45
     - 0
   * - ``bank_record``
     - 20:45
     - 20:51
     - 0
   * - ``bank_signoff``
     - 20:51
     - 21:06
     - 0
   * - ``top_build``
     - 20:45
     - 21:57
     - 0
   * - ``views_top``
     - 21:57
     - 21:57
     - 0
   * - ``top_record``
     - 21:57
     - 22:05
     - 0
   * - ``own_checks``
     - 22:05
     - 22:22
     - 0
   * - ``top_signoff``
     - 22:05
     - 22:40
     - 0
   * - ``target_ir``
     - 22:40
     - 22:40
     - 0
   * - ``scan_shift``
     - 22:40
     - 22:44
     - 0

.. code-block:: text

   SIGNOFF PASS l2f_bank: 30 passed; not applicable: frozen, antenna, levels, goals
   SIGNOFF PASS l2f_top: 32 passed; not applicable: frozen, antenna
   PASS  faults       10 of 10 items passed, 806 s
   MODEL CHECK l2f_top SS early PASS
   MODEL CHECK l2f_top FF early PASS

The top's final databases, before and after its ECO round, are byte for
byte those of ``l2f_top_release_1_0_run_2`` and ``l2f_top_release_1_0_run_3``,
and ``views_changed.txt`` is empty: the hand-off LEF and Liberty of both
levels, the early copies included, equal the committed ones. Sign-off gave
setup +6.4 ps at SS and hold +5.7 ps, power 198.0 mW; flat timing func setup
+6.4 ps at SS and hold +5.3 ps at FF; insertion 490.8 ps and skew 84.3 ps at
SS; IR 0.333% in the bank and 1.404% at the top (1.737% together); and the
scan shift passed every chain in 58 s for the bank and 188 s for the top.
These are the figures that the README gives.

The bank's ECO-round database equals the one of run 2 byte for byte. The one
of the unattended run on 85509a6 differed from both in 915 bytes; written out
as DEF, and with its routing guides listed, it is the same as run 2's, so
the difference lies in data that neither holds, and it was not traced
further. The GDS files differ from run 2's in 1,428 bytes. Read and written
again by KLayout without timestamps, both levels' GDS files equal run 2's
byte for byte, and KLayout's layout compare finds them identical, so they
differ in their dates only. The SPEF files differ in their date lines.
``views/MANIFEST`` is this run's.

The early copies were also read by OpenSTA as a chip would read them, in a
scratch session outside the flow: one chip register behind ``wb_data[4]`` at
FF, with the model read ``-max`` and its early copy ``-min`` and propagated
clocks. Hold took 372.6 ps from the early copy and setup 390.7 ps from the
model. That session is not part of the project.
