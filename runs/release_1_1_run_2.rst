Release 1.1 run on c35a4a8
==========================

The second release run of release 1.1, and the first to go through
without a second invocation: ``make release`` from a clean checkout builds
both levels of release 1.0 to GDS with their hand-off views and signs them
off as release runs, then makes the metal-only change on the routed top of
release 1.0 (``flow/l2f_top/wb_sent.py``), writes its views, signs off its
own configuration (``signoff/l2f_top_wb_sent.toml``) as a release run, runs
its own checks, and last runs ``make eco-drc-windows``. Commit c35a4a8
holds the fix of 7637121 (``make eco-record`` copies its report where the
IR-split fault reads it), whose absence failed the first release run
(``runs/release_1_1_run_1.rst``).

Commit c35a4a8 was cloned into an empty folder on 2026-12-23, with the lock
folder beside it, and ``make release`` was run there once, untouched, at the
pinned thread counts (12 for each sign-off run and for the further ``drc``
seed). No other build was in that folder or run beside it. It ended with
exit 0 after 4 h 16 min (16:53:56 to 21:09:36 UTC), against 3 h 41 min for
the first release run; the bank and top builds took 53 and 73 minutes here,
against 47 and 65.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - exit
   * - ``bank_build``
     - 16:53
     - 17:47
     - 0
   * - ``views_bank``
     - 17:47
     - 17:47
     - 0
   * - ``bank_record``
     - 17:47
     - 17:55
     - 0
   * - ``bank_signoff``
     - 17:55
     - 18:10
     - 0
   * - ``top_build``
     - 17:47
     - 19:00
     - 0
   * - ``views_top``
     - 19:00
     - 19:00
     - 0
   * - ``top_record``
     - 19:00
     - 19:06
     - 0
   * - ``own_checks``
     - 19:06
     - 19:24
     - 0
   * - ``top_signoff``
     - 19:06
     - 19:41
     - 0
   * - ``target_ir``
     - 19:41
     - 19:41
     - 0
   * - ``scan_shift``
     - 19:41
     - 19:46
     - 0
   * - ``change_build``
     - 19:46
     - 20:01
     - 0
   * - ``views_change``
     - 20:01
     - 20:01
     - 0
   * - ``change_record``
     - 20:01
     - 20:09
     - 0
   * - ``change_checks``
     - 20:09
     - 20:24
     - 0
   * - ``change_signoff``
     - 20:09
     - 20:48
     - 0
   * - ``change_target_ir``
     - 20:48
     - 20:48
     - 0
   * - ``change_scan_shift``
     - 20:48
     - 20:52
     - 0
   * - ``change_drc_windows``
     - 20:52
     - 21:09
     - 0

A step's exit status is make's; a sign-off verdict is read from its report
at the end of the run:

.. code-block:: text

   l2f_bank: SIGNOFF PASS, release True, 34 checks
   l2f_top: SIGNOFF PASS, release True, 34 checks
   l2f_top_wb_sent: SIGNOFF PASS, release True, 34 checks
   release: steps in build/release/steps.tsv, exit 0

   SIGNOFF PASS l2f_bank: 30 passed; not applicable: frozen, antenna, levels, goals
   SIGNOFF PASS l2f_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS l2f_top_wb_sent: 33 passed; not applicable: antenna

The bank's sign-off passed its 3 faults, the top's its 10 and the change's
its 11, ``targets_ir_bank_over`` among them (``the command exited with 2
and printed 'FAIL l2f_bank: static drop 1.600%'``), which is the fault that
failed in the first release run. The change's run passed ``frozen`` 18 of
18 items (base layers, placement, ports, pins, pin order, outline, the
clock tree and V5 to Pad, each with 0 changes), ``goals`` 10 of 10 (cells
added, removed, moved and resized 0, nets rerouted 32 of at most 32) and
``drc`` 3 of 3 on the 226 windows that sign-off draws.

Byte for byte
-------------

- The final databases of the top's ECO round and of the change have the
  sums that the committed manifests give
  (``build/l2f_top/results/asap7/l2f_top/eco/6_final.odb``, c1ea9698...;
  ``build/l2f_top/results/asap7/l2f_top/wb_sent/6_final.odb``, 68454f7c...).
- The final database of the bank's ECO round
  (``build/l2f_bank/results/asap7/l2f_bank/eco/6_final.odb``) does not have
  the committed sum (fb8780cb...) but 558361e2..., the sum that the build of
  2026-12-21 gave and that the manifests held until 2026-12-22; it has the
  same size, 41,103,413 bytes. So the bank's database takes one of two
  sums between builds of the same sources. Compared with the first release
  run's folder, the bank's files agree up to the clock tree
  (``4_cts.odb``) and first differ at global route (``5_1_grt.odb``, 24
  bytes shorter here); the routed DEF, the netlist and the sign-off
  constraints of both the base and the ECO round are equal, and the SPEF
  differs only in its ``*DATE`` line. A dump of every net's guides, wire
  length and entries, every instance's master, place and status, every
  net's pins in database order and every pin's preferred access points
  gave equal text for the two global-route databases, so the difference lies
  in data that neither the DEF nor those dumps show. The cause was not found;
  the step that first differs runs pin access and global routing on several
  threads. The top's databases, which read the bank through its views,
  came out equal.
- Every hand-off file of both releases, GDS and SPEF included, has the sum
  that the committed manifests give: ``views_changed.txt`` names only
  ``views/release_1_1/MANIFEST``, and ``views/MANIFEST`` (copied without a
  comparison) differs too. Each differs in three lines: the sums of the
  flow's own GDS files of the bank and of the top (the ECO round's, or the
  change's), which carry their dates, and the bank database's sum above.
  Both manifests are this run's.
- The record runs with ``--record`` left ``runs/signoff.csv`` unchanged.

Figures
-------

All of them equal the ones recorded for ``l2f_top_wb_sent_1`` and the
first release run, to the digit that each check prints.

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
   * - insertion at SS, skew at SS
     - 490.8 ps, 84.3 ps
     - 490.8 ps, 84.3 ps over 26,412 pins
   * - power
     - 198 mW
     - 198.01 mW
   * - static IR drop, top and bank together
     - 1.404% + 0.333% = 1.737%
     - 1.404% + 0.333% = 1.737%
   * - scan shift
     - every chain, chain 8 at 1,738, none inverted (218 s)
     - every chain, chain 8 at 1,739, none inverted (240 s)
   * - cells at synthesis, timed endpoints
     - 25,342, 15,804
     - 25,635, 15,808
   * - bench figures
     - 2, 526, 8, 2
     - 2, 526, 8, 2

The bank alone: setup +7.8 ps, hold +9.8 ps, 23.36 mW, IR 0.333%, its one
chain of 2,861 flops shifting uninverted.

DRC windows
-----------

``make eco-drc-windows`` ran ``drc`` with ``--seed 7`` at 12 threads after
the change's sign-off run; it passed, and the two runs together judged all
44 windows that hold a wire of one of the 32 changed nets, the same windows
as in ``l2f_top_wb_sent_1`` and the first release run:

.. code-block:: text

   44 windows hold the whole wires of the 32 changed nets
   build/signoff/l2f_top_wb_sent/drc: 226 windows judged, 42 of them hold the change
   build/signoff/l2f_top_wb_sent_drc_seed_7/drc: 226 windows judged, 42 of them hold the change
   PASS every window that holds the change was judged by one of 2 runs

Not done or open
----------------

- The bank's final database is not repeatable byte for byte (above); its
  cause is not known. Its DEF, netlist and hand-off files repeat.
- The ``change_signoff`` step's exit status is that of the pipe that
  prints the run, so a ``SIGNOFF FAIL`` there exits 0; the release run reads
  the verdicts at its end and exits 1 on one, as it did in the first release
  run.
- The other windows of the top, outside the change, are judged only as far
  as each ``drc`` run's fifth of them reaches.
