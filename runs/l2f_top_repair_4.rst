Release 1.4: ECO rounds with the bank's input derate
====================================================

Run ``l2f_top_repair_3`` passed the top's sign-off timing (+4.5 ps at SS),
but flat timing of both levels missed setup at SS by 4.0 ps on one path
into ``u_bank7``::

  FAIL setup func SS: WNS -4.0 ps, TNS -4.0 ps, 1 failing endpoints
  u_req_dist/head_fill[1] to u_bank7/u_req_queue/tail_data[2]

On the bank's model the same path ends at ``u_bank7/req_addr[2]`` with
+19.1 ps. The model is written without the 5% derate of the bank's own
input path and clock tree, which flat timing applies, so the top's ECO
rounds judged the bank inputs about 23 ps too kindly. The ECO script now
sets 25 ps more setup uncertainty on the bank clock pins after it reads the
SDC, so that every check at a bank input carries it, and takes it off
again before it writes the SDC. A probe session on run 3's database showed
that the pin uncertainty moves only those checks, and that seven bank
inputs read under 30 ps.

Run ``l2f_top_repair_4`` is the ECO stage of run 3 again, on its routed
database, with that script (commit 87fde30). Synthesis to detailed routing
are run 3's. The bench change of commit d62d6ec does not touch the layout.

ECO rounds
----------

Before the first round, on its own extraction, the bank inputs add 5.8 ps
of negative setup slack at SS::

  corner      setup_wns    setup_tns     hold_wns     hold_tns
  WC              -16.1       -142.4         30.4          0.0
  BC              219.8          0.0          7.0          0.0

.. list-table::
   :header-rows: 1

   * - round
     - run 3
     - run 4
   * - 1: endpoints under the 5 ps margin
     - 25
     - 27
   * - 1: cells resized
     - 21
     - 24 (3 up, 21 Vt swaps)
   * - 1: nets routed again
     - 89
     - 101
   * - 2: worst slack before
     - -3.0 ps
     - -3.0 ps
   * - 2: nets routed again
     - 8
     - 8
   * - finish report, worst setup
     - +4.5 ps
     - +4.5 ps

The first round repaired two more endpoints than run 3's, and the second
started from the same -3.0 ps at SS. The layout picture is
``runs/l2f_top_repair_4.png``.

Own checks
----------

All of the project's own checks pass on this run's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - run 4
   * - flat ``func`` setup at SS
     - -4.0 ps
     - +4.5 ps
   * - flat ``func`` hold at FF
     - +6.2 ps
     - +6.2 ps
   * - flat ``shift`` setup at SS, hold at FF
     - met
     - +4.33 ns, +6.2 ps
   * - worst path through a bank's pins, ``func`` SS
     - -4.0 ps (``u_bank7``)
     - +12.2 ps (``u_bank7``)
   * - clock insertion, skew at SS
     - 471.3 ps, 67.2 ps
     - 471.3 ps, 67.2 ps
   * - hold buffers, SLVT
     - 4.25%, 2.5% of the block
     - 4.25%, 2.5% of the block

The floorplan shares, the reset check on the patched RTL, the hand-off
models against flat timing and scan shift through every chain of both
levels also pass. The hand-off views of this run replace run 3's in
``views/release_1_4`` (the top's Liberty and the manifest; the top's LEF
and the bank's views did not change).

Sign-off
--------

``l2f_bank_repair`` ran in full with ``--record`` on the unchanged bank and
the bench of commit d62d6ec, and gave ``SIGNOFF PASS`` (31 checks); its
recorded figures did not change.

``l2f_top_repair`` then ran in full with ``--record`` on this run's database
and hand-off, and gave ``SIGNOFF PASS l2f_top_repair: 31 passed; not
applicable: frozen, antenna, record``. Its timing reads, in ns::

  func SS   setup +0.0045   hold +0.0303
  func FF   setup +0.2417   hold +0.0070
  func TT   setup +0.1676   hold +0.0147
  shift SS  setup +4.3875   hold +0.0303

Power is 126.5 mW on the workload, static drop 0.898% at the top and
1.118% with the bank's, and ``drc``, ``lvs``, ``bench``, ``gatesim``,
``coverage``, ``faults`` (4 of 4) and ``levels`` pass. The ``mutants``
check catches 29 of 30 and 19 of 20 control mutants. The snoop slot mask
mutant (survivor 0 of run 3) is now caught by the four sweeps of the
ordering run, and survivors 20 (a victim queue entry above 3) and 90 (the
reset of one progress bit gate) remain, as described in the verification
note. The recorded figures in ``runs/signoff.csv`` moved only in their last
digits (setup 4.520 to 4.523 ps, wire length 397,541 to 397,539 um).

These are runs on the kept build, not a release run. ``make release`` from
a clean checkout has not been run on these sources.
