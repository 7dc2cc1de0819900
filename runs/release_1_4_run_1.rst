Release 1.4 run on a445de6
==========================

The first release run of release 1.4. ``make release`` builds from the
committed sources the bank of release 1.0 to its ECO round and the SRAM
clock gates of release 1.2 on it, and beside that build lays the top of
release 1.4 out again from the patched RTL, to the end of its ECO rounds,
on the committed copies of the bank's in-context Liberty and LEF
(``views/in_context``). ``make in-context-check`` then holds the bank's
in-context views to those copies. The bank is signed off as a release run
while the top's GDS, extraction and hand-off are made, and the top is
signed off as a release run beside the project's own checks.

Commit a445de6 was cloned into an empty folder on 2026-12-25 and ``make
release`` was run there once, untouched, at the pinned thread counts (12
for the top's flow, 4 for the bank's, 8 and 12 for the two sign-off runs).
Beside it ran only two flat port-slack sessions on the kept build. It ended
after 4 h 54 min (21:55 to 02:49 UTC) with exit 1, because the top's
sign-off failed one planted fault. Everything else passed.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - exit
   * - ``top_place``
     - 21:55
     - 22:09
     - 0
   * - ``bank_build``
     - 21:55
     - 00:23
     - 0
   * - ``top_layout``
     - 22:09
     - 00:25
     - 0
   * - ``in_context``
     - 00:25
     - 00:25
     - 0
   * - ``top_build``
     - 00:25
     - 00:31
     - 0
   * - ``views``
     - 00:31
     - 00:31
     - 0
   * - ``bank_signoff``
     - 00:25
     - 01:33
     - 0
   * - ``own_checks``
     - 01:33
     - 01:59
     - 0
   * - ``top_signoff``
     - 01:33
     - 02:40
     - 2
   * - ``target_ir``
     - 02:40
     - 02:40
     - 0
   * - ``scan_shift``
     - 02:40
     - 02:49
     - 0

The verdicts, as the run read them from the two reports:

.. code-block:: text

   l2f_bank_repair: SIGNOFF PASS, release True, 34 checks
   l2f_top_repair: SIGNOFF FAIL, release True, 34 checks, not passed: faults
   release: steps in build/release/steps.tsv, exit 1

   SIGNOFF PASS l2f_bank_repair: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF FAIL l2f_top_repair (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, antenna

The failed fault
----------------

.. code-block:: text

   ERROR faults       9 of 10 items passed, 1233 s
           error targets_ir_bank_over: the command fails without the fault:
           make[2]: *** [mk/targets.mk:93: target-ir] Error 1

   FAIL l2f_top: no signoff run, build/targets/runs/l2f_top_repair/report.json is missing
   PASS l2f_bank: static drop 0.220%, 1.39 mV (share at most 1.0%), ir pass, run verdict PASS, ...
   FAIL block: not judged, a run is missing

The fault ``targets_ir_bank_over`` runs only in a release run. It plants a
bank report with 1.6% of drop and expects the IR-split script to fail on it,
but first runs that script without the fault, on the reports of the top's
and the bank's ir checks in ``build/targets/runs``. A sign-off run empties
its own folder, so the top's report there has to come from an earlier run.
The record runs of the top wrote it, and commit b7386ab took them out of the
release run. The fault had not run since, because only a release run runs
it. The layout, the design and the other nine faults are not involved.

Commit ed18c3a adds ``make repair-top-ir-run``, a partial run of the top's
ir check that copies its report there, as the release run's step
``top_ir`` beside the bank's sign-off. In this run's folder, after the run,
``make repair-top-ir-run`` took 17.5 minutes at 12 threads, and the fault's
command without the fault then passed::

   PASS l2f_top: static drop 0.898%, 5.66 mV (share at most 2.0%), ir pass, run verdict PARTIAL, ...
   PASS l2f_bank: static drop 0.220%, 1.39 mV (share at most 1.0%), ir pass, run verdict PASS, ...
   PASS block: top and bank drops add to 1.118% (at most 3.0%)
   IR DROP SHARE PASS

The sign-off command runs no planted fault in a partial run with
``--release`` (``a release runs every check: drop --only``), so the fault
itself has not been seen to pass. That needs a release run of ed18c3a or
later.

Byte for byte
-------------

- The top's databases equal those of the kept build of run
  ``l2f_top_repair_4`` at every stage that was compared: ``3_place.odb``,
  ``4_cts.odb``, ``5_1_grt.odb``, the routed ``6_final.odb`` and
  ``6_final.def`` before the ECO rounds, and ``6_final.odb`` after them
  (42dee97e...). The top laid out on the committed in-context views is the
  signed-off layout.
- The bank's final databases equal the kept build's: the ECO round of
  release 1.0 (``eco/6_final.odb``, 40f7c4e8...) and the clock gate change
  of release 1.2 (``sram_cg/6_final.odb``, 03812f51..., the sum that the
  committed manifest gives). ``make in-context-check`` printed
  ``in-context views: the bank's build equals the committed copies``.
- Every hand-off file of both levels, GDS, SPEF, DEF and netlists
  included, has the sum that ``views/release_1_4/MANIFEST`` gives, and the
  LEF and Liberty files equal the committed ones. ``views_changed.txt``
  names only the manifest, which differs in the two source lines of the
  flow's own GDS files (the top's ECO round and the bank's ``sram_cg``),
  which carry their dates. The manifest in ``views/release_1_4`` is this
  run's.
- Neither sign-off run wrote ``runs/signoff.csv``. Both ``record`` checks
  passed 18 of 18, so every recorded figure was measured again within its
  tolerance.

Figures
-------

Every figure equals the one recorded for ``l2f_top_repair_4``, to the
digit that each check prints.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - sign-off, top: setup at SS, hold at FF
     - +4.523 ps, +6.991 ps
   * - sign-off, bank: setup at SS, hold at FF
     - +7.677 ps, +6.189 ps
   * - flat ``func``: setup at SS, hold at FF
     - +4.5 ps, +6.2 ps
   * - flat ``shift``: setup at SS, hold at FF
     - +4,333.6 ps, +6.2 ps
   * - clock insertion, skew at SS
     - 471.3 ps, 67.2 ps over 26,857 pins
   * - power, block and bank
     - 126.5 mW, 14.27 mW
   * - static IR drop, top and bank together
     - 0.898% + 0.220% = 1.118%
   * - scan shift
     - every chain, chains 8 and 9 at 1,961 and 1,960, none inverted
   * - mutants, top and bank
     - 29 of 30, 26 of 30
   * - bench figures
     - 2, 526, 8, 2

The hold and SLVT shares, the floorplan, the reset check and the hand-off
models against flat timing passed as well (``own_checks``).

Not done or open
----------------

- The release run did not pass: the top's configuration failed the fault
  above. Release 1.4 is signed off on the kept build only until a release
  run of ed18c3a or later passes.
- The clone had no copy of the locked limits beside it, so both sign-off
  runs reported ``lock`` as not applicable, with nothing compared. Partial
  runs with ``--only lock`` in the same folder, with the locked limits then
  put beside it, passed 2 of 2 items at each level.
