Release 1.4 run on f61c238
==========================

The third release run of release 1.4, with the step ``top_ir`` after the
bank's sign-off (commit f61c238). Commit f61c238 was cloned into an empty
folder on 2026-12-26, with the locked limits beside the clone, and ``make
release`` was run there once, untouched, at the pinned thread counts (12
for the top's flow, 4 for the bank's, 8 for the bank's sign-off and 12 for
the top's ir run and sign-off). Beside it ran only single-thread flat readings of the paths from
``scan_en``, each under 10 minutes, four on the stopped run's build and two
on this one. It ended after 4 h 07 min (15:55 to
20:02 UTC) with exit 0.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - exit
   * - ``top_place``
     - 15:55
     - 16:04
     - 0
   * - ``bank_build``
     - 15:55
     - 17:32
     - 0
   * - ``top_layout``
     - 16:04
     - 17:37
     - 0
   * - ``in_context``
     - 17:37
     - 17:37
     - 0
   * - ``top_build``
     - 17:37
     - 17:42
     - 0
   * - ``views``
     - 17:42
     - 17:42
     - 0
   * - ``bank_signoff``
     - 17:37
     - 18:38
     - 0
   * - ``top_ir``
     - 18:38
     - 18:58
     - 0
   * - ``own_checks``
     - 18:38
     - 18:58
     - 0
   * - ``top_signoff``
     - 18:58
     - 19:55
     - 0
   * - ``target_ir``
     - 19:55
     - 19:55
     - 0
   * - ``scan_shift``
     - 19:55
     - 20:02
     - 0

The verdicts, as the run read them from the two reports:

.. code-block:: text

   l2f_bank_repair: SIGNOFF PASS, release True, 34 checks
   l2f_top_repair: SIGNOFF PASS, release True, 34 checks
   release: steps in build/release/steps.tsv, exit 0

Sign-off runs
-------------

Both configurations ran as release runs with the locked limits beside the
clone, and ``lock`` passed at both levels (``0 of 5 locked files are
missing or changed``). The bank's run took 61 minutes at 8 threads. The
step ``top_ir`` then took 19 minutes at 12 threads and wrote the top's ir
report, and the top's run took 57 minutes at 12 threads.

.. code-block:: text

   SIGNOFF PASS l2f_bank_repair: 32 passed; not applicable: antenna, levels
   PASS  faults       10 of 10 items passed, 1174 s
   SIGNOFF PASS l2f_top_repair: 32 passed; not applicable: frozen, antenna

The planted fault that failed in the release run on a445de6 now ran and
passed, as the other nine did:

.. code-block:: text

   pass targets_ir_bank_over the command exited with 2 and printed 'FAIL l2f_bank: static drop 1.600%'

After the top's run, ``make repair-target-ir`` read both reports:

.. code-block:: text

   PASS l2f_top: static drop 0.898%, 5.66 mV (share at most 2.0%), ir pass, run verdict PASS, ...
   PASS l2f_bank: static drop 0.220%, 1.39 mV (share at most 1.0%), ir pass, run verdict PASS, ...
   PASS block: top and bank drops add to 1.118% (at most 3.0%)
   IR DROP SHARE PASS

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
   * - paths from ``scan_en`` in ``shift``, flat
     - setup +4,333.6 ps at SS, hold +37.3 ps at FF (``make repair-scan-en-paths``, run from a later checkout on this build)
   * - clock insertion, skew at SS
     - 471.3 ps, 67.2 ps over 26,857 pins
   * - power, block and bank
     - 126.5 mW, 14.27 mW
   * - static IR drop, top and bank together
     - 0.898% + 0.220% = 1.118%
   * - scan shift
     - every chain, chains 0 to 7 at 2,863 and chains 8 and 9 at 1,961 and 1,960, none inverted
   * - mutants, top and bank
     - 29 of 30, 26 of 30
   * - bench figures
     - 2, 526, 8, 2

Byte for byte
-------------

- The top's final database after its ECO rounds (``eco/6_final.odb``,
  SHA-256 70df95fb...) equals the signed-off one of run
  ``l2f_top_repair_4``. ``make in-context-check`` printed ``in-context
  views: the bank's build equals the committed copies``.
- Every hand-off file of both levels, GDS, SPEF, DEF and netlists
  included, has the sum that the committed manifest gives, and the LEF and
  Liberty files equal the committed ones. ``views_changed.txt`` names only
  the manifest, which differs in three of its source lines: the flow's own
  GDS files of the top's ECO round and of the bank's ``sram_cg`` variant,
  which carry their dates, and the bank's ``sram_cg/6_final.odb``.
- That bank database took a third sum, 854ecbad... (da0dc86c... in the
  stopped run on 5847553, 36e99e7b... in the committed manifest), with the
  same size, and the bank's ECO-round database also differs from the
  stopped run's. Every file written from them repeats. This is the open
  item on the bank's databases in the README. The manifest in
  ``views/release_1_4`` is this run's.
- Neither sign-off run wrote ``runs/signoff.csv``. Both ``record`` checks
  passed 18 of 18, so every recorded figure was measured again within its
  tolerance.

Own checks
----------

Flat timing of both levels on their extractions (``own_checks``):

.. code-block:: text

   PASS setup func SS: WNS +4.5 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold func FF: WNS +6.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS setup shift SS: WNS +4333.6 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold shift FF: WNS +6.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS SS: longest insertion 471.3 ps at sram u_bank7/g_sram[3].u_sram/u_ram/clk (at most 595)
   PASS SS: skew 67.2 ps, the spread of late arrivals over 26857 flop and SRAM clock pins, 404.1 to 471.3 ps (at most 100)
   PASS block (8 banks and top): hold buffers 1157.2 um2 of 27231.4 um2, 4.25% (must be under 10%)
   PASS block (8 banks and top): 4832 of 192251 cells SLVT, 2.5% (at most 25%)
   PASS reset_x: no unknown control output in 570 cycles from reset cycle 8, ports open 262 cycles after release

The floorplan shares (utilisation 54.38%, channels 9.936 um) and every arc
of both levels' models and the top's early copies against flat timing at
SS and FF passed as well, with no ``FAIL`` line in the step's log.

The scan shift simulation (``scan_shift``) shifted every chain of both
levels' final netlists as traced, the top's in 332 s, on the otherwise idle
machine.
