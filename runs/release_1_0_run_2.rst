Release 1.0 run, second clean build
===================================

We cloned commit cfbc7a6 into an empty folder and ran ``make release``
there, with the bank's flow on 4 threads and the top's on 12. Against the
first release run (d79e513, record ``runs/release_1_0.rst``) the flow now
places, clocks and routes the top on the bank's in-context models, splits a
tree net over the slew limit at the tree stage and in the ECO round, and
writes the top's timing models from flat timing of both levels. The bank's
flow is unchanged.

An earlier attempt of the same run, on 637b357, whose top flow is the same
as cfbc7a6's, was cut off when its machine was shut down after the top's ECO
round, and its build was lost. It had given ``SIGNOFF PASS l2f_bank`` (30
checks), and its top reached the same figures as this run's, step for step:
global-route clock slack +19.96 ps, setup -16.91 ps at SS before the ECO
round and +6.17 ps after it.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - time
   * - bank, synthesis to its ECO round, extraction and hand-off views
     - 12:55
     - 13:41
     - 47 min
   * - bank record run
     - 13:41
     - 13:46
     - 5 min
   * - bank release run
     - 13:46
     - 13:58
     - 11 min, failed ``faults`` (below)
   * - bank release run again on b7b0639, by hand
     - 14:00
     - 14:15
     - 14 min, beside the top's flow
   * - top, synthesis to GDS on 12 threads
     - 13:42
     - 14:24
     - 42 min
   * - top ECO round
     - 14:24
     - 14:42
     - 18 min, 67 nets routed again
   * - top extraction and hand-off views
     - 14:42
     - 14:45
     - 3 min
   * - top record run with ``ir``
     - 14:45
     - 14:52
     - 6 min
   * - top release run, with the project's own checks beside it
     - 14:52
     - 15:23
     - 31 min (own checks 14 min)
   * - IR split
     - 15:23
     - 15:23
     - under a second
   * - scan shift, base variant's netlists
     - 15:23
     - 15:27
     - 3 min
   * - scan shift on the ECO rounds' netlists, on becb990, by hand
     - 15:28
     - 15:32
     - 4 min

Bank
----

The clean build gave exactly the signed-off bank again: its hand-off LEF and
Liberty at SS, TT and FF equal the committed views byte for byte
(``views_changed.txt`` is empty), and every recorded figure equals
``runs/signoff.csv``.

Its first release run failed one check:

.. code-block:: text

   ERROR faults       2 of 3 items passed, 45 s
           error model_shifted_arc: the command fails without the fault: make[2]: *** [mk/timing_models.mk:35: check-model-bank] Error 1
   SIGNOFF FAIL l2f_bank (not signed off): 28 passed; failed: faults

The bank's timing-model check read ``build/l2f_bank/views/l2f_bank_FF.lib``,
the bank's own FF view, which the top's flow had built while it read the
bank's own views. Since the top reads the in-context models, nothing in a
clean build asks for that file:

.. code-block:: text

   FAIL no model: build/l2f_bank/views/l2f_bank_FF.lib is missing
   MODEL CHECK l2f_bank FF FAIL (no input)

The check now reads the bank's hand-off models, which are the ones that the
chip gets and which the release builds with the bank (b7b0639). On them it
passes at SS and FF, and the bank's release run, started again by hand in
the same clone on b7b0639, passed:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 66 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l2f_bank: 29 passed; not applicable: lock, frozen, antenna, levels, goals

The ``lock`` check was not applicable in the clone, whose folder has no lock
beside it. Run alone on the same checkout with the lock in place
(``signoff run --only lock``), it passed.

Top
---

The top's tree stage brought the top's registers of the four taps to 505.4
to 524.5 ps at SS, and the banks' to 509.1 to 512.9 ps, and clocked the pick
registers 35.2 ps late. It found no tree net over the slew limit,
so the split of the tree stage did nothing. Global routing read a clock
slack of +19.96 ps. The final report before the ECO round read setup
-16.91 ps at SS on three endpoints, the worst from ``u_snoop_dist`` into the
pick register ``u_wb_buffer/oldest_q[1]``, and three output pins over the
slew limit (``req1_rsp_data[41]``, ``wb_data[7]``, ``req1_rsp_data[43]``).
The ECO round put a repeater on each of those three wires, resized 17 cells
(16 of them to a faster flavour), added 5 hold buffers and routed 67 nets
again:

.. list-table::
   :header-rows: 1

   * - flow's final report
     - before the ECO round
     - after it
   * - setup at SS
     - -16.91 ps, 3 endpoints
     - +6.44 ps
   * - slew pins over the limit
     - 3
     - 0
   * - hold misses
     - 0
     - 0

The top's detailed routing took 21 min 40 s on 12 threads and ended with no
violation, after global routing with no overflow on any layer. The hand-off
LEF of the top equals the committed one. Its Liberty models differ, as a new
layout's must, and replace the committed ones (``views_changed.txt``).

The record run and the release run of the top passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1131 s
           note: the deck ran on 226 of the die's 1128 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 752 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l2f_top: 32 passed; not applicable: frozen, antenna

The project's own checks, on the flow's extracted copies of both final
databases, passed in one run:

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - route 5 with its ECO round (first sign-off)
   * - setup at SS (sign-off)
     - +6.4 ps
     - +8.1 ps
   * - hold (sign-off)
     - +5.7 ps
     - +5.2 ps
   * - flat timing, ``func`` setup at SS
     - +6.4 ps
     - +7.8 ps
   * - flat timing, ``func`` hold at FF
     - +5.3 ps
     - +5.1 ps
   * - flat timing, ``shift`` hold at FF
     - +5.7 ps
     - met
   * - clock insertion and skew at SS (flat)
     - 490.8 ps, 84.3 ps
     - 474.2 ps, 83.4 ps
   * - clock insertion and skew at FF (flat)
     - 322.1 ps, 64.3 ps
     - 309.2 ps, 55.3 ps
   * - static IR drop, top's worst rail and both levels together
     - 1.40% (``VSS``), 1.737%
     - 1.14% (``VSS``), 1.473%
   * - power at the bench's workload
     - 198.0 mW
     - 198.0 mW
   * - hold buffers, block and top's own
     - 4.36%, 4.51%
     - 4.37%, 4.57%
   * - SLVT cells, block
     - 2.5%
     - 2.5%
   * - wire length of the top
     - 361,818 um
     - 363,983 um
   * - cells of the top at synthesis
     - 25,342
     - 25,350

Flat timing now agrees with the flow and with sign-off on the setup figure
(+6.4 ps at all three), where the first release build read -7.1 ps flat
against +3.4 ps in the flow. The top's timing models pass
``make check-model-top`` with every compared arc within 0.0 ps at SS and FF,
and the check failed as it must on its planted fault in the release run.
The bank's clock slew at its first buffer, read flat, is 32.9 ps at SS
(28.0 to 40.9 ps over the eight banks) and 23.1 ps at FF, against the 32 and
23 ps that the in-context models were written with.

The release script's scan step passed on every chain, but it simulated the
base variant's final netlists, since ``tests/scan/run.sh`` takes the newest
result of that variant when no netlist is named. Those are not the
netlists that are signed off and handed off. ``make check-scan-final``
names each level's ECO-round netlist, and ``make signoff`` and the release
script now call it (becb990). Run by hand in the clone, it passed: the
bank's chain of 2,861 flops in 46 s, and the top's ten chains (eight of
2,863 flops through the banks, 1,738 and 1,737 through the top) in 176 s.

The script ended with exit 1, from the bank's first release run. Its
verdict lines read the report of the bank's second run:

.. code-block:: text

   l2f_bank: SIGNOFF PASS, release True, 34 checks
   l2f_top: SIGNOFF PASS, release True, 34 checks

Not run
-------

- This run was not unattended: the bank's release run and the scan check
  were repeated by hand after the two fixes, in the same clone and on the
  same build. The run below, on 85509a6, was.
- The port table of the integration notes was regenerated from this
  build (``make port-slack``, ``make port-table``); the other figures of the
  integration notes that name route 5 were not all measured again.

Unattended run on 85509a6
-------------------------

Commit 85509a6 holds both fixes and the views and record of the build
above. We cloned it into another empty folder and ran ``make release``
there, untouched, with the lock folder beside the clone so that the
``lock`` check of both levels could run. It ended with exit 0 after
2 h 54 min:

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
     - exit
   * - ``bank_build``
     - 15:31
     - 16:27
     - 0
   * - ``views_bank``
     - 16:27
     - 16:27
     - 0
   * - ``bank_record``
     - 16:27
     - 16:34
     - 0
   * - ``bank_signoff``
     - 16:34
     - 16:49
     - 0
   * - ``top_build``
     - 16:27
     - 17:42
     - 0
   * - ``views_top``
     - 17:42
     - 17:42
     - 0
   * - ``top_record``
     - 17:42
     - 17:49
     - 0
   * - ``own_checks``
     - 17:49
     - 18:05
     - 0
   * - ``top_signoff``
     - 17:49
     - 18:22
     - 0
   * - ``target_ir``
     - 18:22
     - 18:22
     - 0
   * - ``scan_shift``
     - 18:22
     - 18:26
     - 0

.. code-block:: text

   l2f_bank: SIGNOFF PASS, release True, 34 checks
   l2f_top: SIGNOFF PASS, release True, 34 checks

The top's final databases came out as in the build above, before and after
its ECO round, byte for byte, and ``views_changed.txt`` is empty: the
hand-off LEF and Liberty of both levels equal the committed ones. The hand-off netlists, DEF and SDC
have the sums of ``views/MANIFEST``. The GDS and SPEF files differ from it:
the SPEF in the date line that each carries, the GDS in 1,428 bytes that we
take to be its structures' dates but have not traced. The bank's
ECO-round database has the same size as the build above's but differs in
915 bytes, from its routing database on, while its hand-off LEF, Liberty
and netlists are the same; that difference has not been traced either. The
recorded checks gave the figures of ``runs/signoff.csv``, which the release runs compared
with their record and passed.

The run on 9522c81, with the early copies of the top's models, is recorded in
``runs/release_1_0_run_4.rst``.
