Release 1.1 run on 4fed4d6
==========================

The first release run of release 1.1: ``make release`` from a clean
checkout builds both levels of release 1.0 to GDS with their hand-off views
and signs them off as release runs, then makes the metal-only change on the
routed top of release 1.0 (``flow/l2f_top/wb_sent.py``), writes its views,
signs off its own configuration (``signoff/l2f_top_wb_sent.toml``) as a
release run, runs its own checks, and last runs ``make eco-drc-windows``.
The machine was a new one, with no earlier build on it.

Commit 4fed4d6 was cloned into an empty folder on 2026-12-23, with the lock
folder beside it, and ``make release`` was run there untouched, at the
pinned thread counts (12 for each sign-off run and for the further
``drc`` seed). It ended with exit 1 after 3 h 41 min, because the change's
sign-off failed one planted fault (below); every other step passed.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - exit
   * - ``bank_build``
     - 11:50
     - 12:37
     - 0
   * - ``views_bank``
     - 12:37
     - 12:37
     - 0
   * - ``bank_record``
     - 12:37
     - 12:43
     - 0
   * - ``bank_signoff``
     - 12:43
     - 12:55
     - 0
   * - ``top_build``
     - 12:37
     - 13:42
     - 0
   * - ``views_top``
     - 13:42
     - 13:42
     - 0
   * - ``top_record``
     - 13:42
     - 13:49
     - 0
   * - ``own_checks``
     - 13:49
     - 14:05
     - 0
   * - ``top_signoff``
     - 13:49
     - 14:21
     - 0
   * - ``target_ir``
     - 14:21
     - 14:21
     - 0
   * - ``scan_shift``
     - 14:21
     - 14:24
     - 0
   * - ``change_build``
     - 14:24
     - 14:36
     - 0
   * - ``views_change``
     - 14:36
     - 14:36
     - 0
   * - ``change_record``
     - 14:36
     - 14:42
     - 0
   * - ``change_checks``
     - 14:42
     - 14:55
     - 0
   * - ``change_signoff``
     - 14:42
     - 15:14
     - 0 (verdict FAIL, read below)
   * - ``change_target_ir``
     - 15:14
     - 15:14
     - 0
   * - ``change_scan_shift``
     - 15:14
     - 15:16
     - 0
   * - ``change_drc_windows``
     - 15:16
     - 15:31
     - 0

A step's exit status is make's; a sign-off verdict is read from its report
at the end of the run:

.. code-block:: text

   l2f_bank: SIGNOFF PASS, release True, 34 checks
   l2f_top: SIGNOFF PASS, release True, 34 checks
   l2f_top_wb_sent: SIGNOFF FAIL, release True, 34 checks, not passed: faults

   SIGNOFF PASS l2f_bank: 30 passed; not applicable: frozen, antenna, levels, goals
   SIGNOFF PASS l2f_top: 32 passed; not applicable: frozen, antenna
   PASS  faults       10 of 10 items passed, 783 s          (l2f_top)
   SIGNOFF FAIL l2f_top_wb_sent (not signed off): 32 passed; failed: faults; not applicable: antenna
   ERROR faults       10 of 11 items passed, 732 s          (l2f_top_wb_sent)
           error targets_ir_bank_over: the command fails without the fault

The failed fault
----------------

The fault ``targets_ir_bank_over`` runs ``make target-ir`` on copies of the
sign-off reports of the changed top and of the bank, first clean and then
with the bank's drop raised. Its clean run failed with ``FAIL l2f_top: no
signoff run, build/targets/runs/l2f_top_wb_sent/report.json is missing``:
in a clean checkout that copy was written only by the change's sign-off run
itself, after its faults check. ``make top-record`` writes the top's copy
before the top's sign-off, and ``make eco-record`` wrote none; on the earlier
build (``l2f_top_wb_sent_1``) an earlier sign-off run of the change had left
the copy in place, so the fault passed there. The fault was right to fail:
the flow gave it no input.

Commit 7637121 makes ``make eco-record`` copy its report there, as
``make top-record`` does. It changes no design file, script of the flow or
sign-off configuration. In the same folder, after ``git pull`` to 7637121,
the failed sign-off run was moved aside and the steps of the release run
that follow the change's views were run again, with the same commands and
thread counts as ``tools/release.sh`` gives them:

.. list-table::
   :header-rows: 1

   * - step (second invocation)
     - start (UTC)
     - end
     - exit
   * - ``change_record_2`` (``make eco-record``)
     - 15:31
     - 15:39
     - 0
   * - ``change_signoff_2`` (``make eco-signoff`` with ``--release``)
     - 15:39
     - 16:14
     - 0
   * - ``change_target_ir_2`` (``make eco-target-ir``)
     - 16:14
     - 16:14
     - 0
   * - ``change_drc_windows_2`` (``make eco-drc-windows``)
     - 16:14
     - 16:29
     - 0

.. code-block:: text

   l2f_bank: SIGNOFF PASS, release True, 34 checks
   l2f_top: SIGNOFF PASS, release True, 34 checks
   l2f_top_wb_sent: SIGNOFF PASS, release True, 34 checks

   SIGNOFF PASS l2f_top_wb_sent: 33 passed; not applicable: antenna
   PASS  frozen       18 of 18 items passed, 107 s
   PASS  drc          3 of 3 items passed, 1299 s
   PASS  faults       11 of 11 items passed, 829 s
   PASS  record       18 of 18 items passed, 0 s
   PASS block: top and bank drops add to 1.737% (at most 3.0%)
   PASS every window that holds the change was judged by one of 2 runs

The figures of the second sign-off run equal the first's in every digit
that the run prints (setup +6.435 ps, hold +5.681 ps, power 198.01 mW,
15,808 timed endpoints), and the second ``drc`` seed run judged the same
windows.

The folder still held the copy that the failed run's sign-off had written
after its faults check; ``make eco-record`` replaced it with its own report,
which the fault then read. That a checkout with no copy at all now gets one
in time is shown only by the make rule, not by a run from a clean checkout.

So the change's ``SIGNOFF PASS`` as a release run comes from a second
invocation in the release run's folder, on the databases that ``make
release`` built from the clean checkout, and not from one uninterrupted
``make release``. A full ``make release`` on 7637121 or later has not been
run.

Byte for byte
-------------

- The final databases of the bank's and the top's ECO rounds and of the
  change have the sums that the committed manifests give
  (``build/l2f_top/results/asap7/l2f_top/eco/6_final.odb``,
  ``build/l2f_bank/results/asap7/l2f_bank/eco/6_final.odb``,
  ``build/l2f_top/results/asap7/l2f_top/wb_sent/6_final.odb``), so both
  releases were made again, as in ``l2f_top_release_1_0_run_4`` and
  ``l2f_top_wb_sent_1``.
- Every hand-off file of both releases, GDS and SPEF included, has the sum
  that the committed manifests give. ``views_changed.txt`` names only
  ``views/release_1_1/MANIFEST``, and ``views/MANIFEST`` (copied without a
  comparison) differs too. Each differs in two lines only: the sums of the
  flow's own GDS files of the bank and of the top (the ECO round's, or the
  change's), which carry their dates and which the manifests list among
  their sources. Both manifests are this run's.
- The record runs with ``--record`` left ``runs/signoff.csv`` unchanged.

Figures
-------

All of them equal the ones recorded for ``l2f_top_wb_sent_1`` and
``l2f_top_release_1_0_run_4``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``l2f_top``)
     - release 1.1 (``l2f_top_wb_sent``)
   * - sign-off setup at SS, hold
     - +6.436 ps, +5.683 ps
     - +6.435 ps, +5.681 ps
   * - flat ``func``: setup at SS, hold at FF
     - +6.4 ps, +5.3 ps
     - +6.4 ps, +5.5 ps
   * - flat ``shift``: setup at SS, hold at FF
     - +7,493.0 ps, +5.7 ps
     - +7,492.3 ps, +5.7 ps
   * - insertion at SS and FF, skew at SS and FF
     - 490.8, 322.1; 84.3, 64.3 ps over 26,411 pins
     - 490.8, 322.1; 84.3, 64.3 ps over 26,412 pins
   * - power
     - 198.0 mW
     - 198.01 mW
   * - static IR drop, top and bank together
     - 1.404% + 0.333% = 1.737%
     - 1.404% + 0.333% = 1.737%
   * - hold buffers, SLVT of the top
     - 4.51%, 1.4%
     - 4.51%, 1.4%
   * - scan shift
     - every chain, none inverted (144 s)
     - every chain, chain 8 at 1,739, none inverted (164 s)
   * - cells at synthesis
     - 25,342
     - 25,635 (the patched RTL's own synthesis, which ABC restructures)
   * - bench figures
     - 2, 526, 8, 2
     - 2, 526, 8, 2

In both of the change's sign-off runs, ``frozen`` passed 18 of 18 items
(the clock tree with its one allowed change, the new sink), ``goals`` 10 of
10 and ``drc`` 3 of 3 on the 226 windows that sign-off draws. The change's
own checks (flat timing, clock report, shares, reset on the patched RTL, the
models and their early copies at SS and FF) passed in the first invocation
and were not run again. The bank's sign-off passed its 3 faults, the top's
its 10.

DRC windows
-----------

``make eco-drc-windows`` ran ``drc`` with ``--seed 7`` at 12 threads beside
the change's sign-off run, in both invocations; it passed each time, and the
two runs judged all 44 windows that hold a wire of one of the 32 changed
nets, the same windows as in ``l2f_top_wb_sent_1``:

.. code-block:: text

   44 windows hold the whole wires of the 32 changed nets
   build/signoff/l2f_top_wb_sent/drc: 226 windows judged, 42 of them hold the change
   build/signoff/l2f_top_wb_sent_drc_seed_7/drc: 226 windows judged, 42 of them hold the change
   PASS every window that holds the change was judged by one of 2 runs

Not done or open
----------------

- One uninterrupted ``make release`` on 7637121 or later, which would give
  the change's ``SIGNOFF PASS`` as a release run without a second
  invocation, was not run here; it was run later on c35a4a8
  (``runs/release_1_1_run_2.rst``) and gave all three verdicts.
- The other windows of the top, outside the change, are judged only as far
  as each ``drc`` run's fifth of them reaches.
