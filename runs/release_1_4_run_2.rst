Release 1.4 run on 5847553, stopped
===================================

The second release run of release 1.4, the first with the step ``top_ir``
that commit ed18c3a added. Commit 5847553 was cloned into an empty folder on
a new machine on 2026-12-26, with the locked limits beside the clone, and
``make release`` was started there untouched, at the pinned thread counts.
Nothing else ran on the machine. It was stopped at 15:55 UTC, after
``top_ir`` had failed, because the run could no longer pass.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - exit
   * - ``top_place``
     - 14:01
     - 14:10
     - 0
   * - ``bank_build``
     - 14:01
     - 15:37
     - 0
   * - ``top_layout``
     - 14:10
     - 15:40
     - 0
   * - ``in_context``
     - 15:40
     - 15:40
     - 0
   * - ``top_build``
     - 15:40
     - 15:45
     - 0
   * - ``views``
     - 15:45
     - 15:45
     - 0
   * - ``top_ir``
     - 15:45
     - 15:53
     - 2
   * - ``bank_signoff``
     - 15:40
     - stopped
     -

The failed step
---------------

.. code-block:: text

   signoff run signoff/l2f_top_repair.toml --only ir --out build/release/ir_top_repair -j 6
   ERROR ir           0 of 1 items passed, 465 s
           error run: macro.report: there is no file build/signoff/l2f_bank_repair/report.json
   SIGNOFF FAIL l2f_top_repair (not signed off): 0 passed; failed: ir; ...
   make[1]: *** [mk/repair.mk:169: repair-top-ir-run] Error 1

The top's ir check reads the bank's sign-off report for the drop inside the
banks. ``top_ir`` ran beside the bank's sign-off, as ed18c3a placed it, and
the bank's run had not written its report yet. When the step was tried by
hand after release 1.4's first release run, the bank's report was already
there, so the dependence did not show. Without the step's report the top's
planted fault ``targets_ir_bank_over`` would have failed again, so the run
was stopped rather than left to run its sign-offs.

Commit f61c238 moves ``top_ir`` after the bank's sign-off, ahead of the
top's sign-off, with the top's 12 threads. The own checks now start beside
it.

Byte for byte
-------------

Up to the stop, the build gave these files again (SHA-256, as the manifest
gives them):

- The top's final database after its ECO rounds (``eco/6_final.odb``,
  70df95fb...) equals the signed-off one of run ``l2f_top_repair_4``.
  ``make in-context-check`` printed ``in-context views: the bank's build
  equals the committed copies``.
- Every hand-off file of both levels has the sum that the committed
  manifest gives, and the LEF and Liberty files equal the committed ones.
- The bank's final database of release 1.2 (``sram_cg/6_final.odb``) took
  another sum, da0dc86c... against 36e99e7b..., with the same size. Its
  netlist, SPEF, LEF and Liberty equal the committed ones. This is the
  bank's known two-sum behaviour listed in the README's open items.

The bank's build took 1 h 36 min and the top's layout 1 h 31 min, against
2 h 28 min and 2 h 16 min in the first release run on the machine before.
