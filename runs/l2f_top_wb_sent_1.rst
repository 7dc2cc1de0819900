Release 1.1: writeback-sent bit as a metal-only change
=======================================================

Release 1.1 adds ``STATUS`` bit 5 (writeback sent) in the metal layers of the
routed top of release 1.0. The build started from a clean build of the
committed sources in ``build/`` (commit 0fa2cce onwards), whose bank, bank
ECO round, top and top ECO round databases were byte for byte those of
``l2f_top_release_1_0_run_4``. The layout script is
``flow/l2f_top/wb_sent.py`` (``make eco-layout``), and the figures below are
from the build of commit 80c722f; the commits after it add report targets,
the picture and documents, and pass the change's name to the IR split. On
commit f0ee95c make rebuilt the change from the same start, and its routed
and final databases and netlist were byte for byte the same, and
``SIGNOFF PASS l2f_top_wb_sent`` repeated with the same recorded figures.

The change
----------

We synthesised the patched RTL (``make eco-synth``) and read what changed
register by register. One register is new (``u_flush_seq/wb_sent_q``), and
one changes its next state (``u_flush_seq/rsp_data_q[5]``, which now also
takes ``STATUS`` bit 5). ABC restructured the rest of ``u_flush_seq``, but
``equiv`` proves the routed netlist against that synthesis, so the script
takes the difference alone, written by hand:

- ``next = reset_n & (wb_valid | (wb_sent_q & ~(status_write & cfg_data[5])))``
- ``rsp_data_q[5].D = released next state | (status_read & wb_sent_q)``

Every net that the script takes from the released netlist is found from a
register and checked against the cells that synthesis gave it: the reset and
the ``STATUS`` write from ``overflow_q``'s next state, the ``STATUS`` read
from ``rsp_data_q[4]``'s, and ``wb_valid`` from its port register's ``QN``.

.. list-table:: Spares taken
   :header-rows: 1

   * - spare
     - at (um)
     - use
   * - ``spare_11_flop_0``
     - 192.132, 113.940
     - ``wb_sent_q``
   * - ``spare_11_inverter_0``
     - 192.726, 113.670
     - ``wb_sent_q`` from ``QN``, and the scan input of ``mask_q[2]``
   * - ``spare_11_nand2_0``
     - 192.888, 113.400
     - ``STATUS`` write with bit 5, inverted
   * - ``spare_11_nand2_1``, ``spare_11_inverter_1``
     - 192.402, 113.400 and 192.888, 113.670
     - held: ``wb_sent_q`` and not cleared
   * - ``spare_11_ao22``
     - 192.564, 112.860
     - next state, with both pairs on ``reset_n``
   * - ``spare_11_nor2``
     - 192.672, 113.130
     - ``STATUS`` read and ``wb_sent_q``
   * - ``spare_13_nor2``, ``spare_13_inverter_1``
     - 188.676, 120.690 and 188.892, 121.230
     - OR into ``rsp_data_q[5]``
   * - ``spare_24_inverter_0``
     - 352.566, 184.950
     - ``wb_valid`` from its register's ``QN``
   * - ``spare_24_buffer``, ``spare_18_buffer``, ``spare_10_buffer``,
       ``spare_09_buffer``, ``spare_04_buffer``
     - 352.3, 185.0; 364.6, 124.5; 320.7, 110.4; 270.8, 110.4; 206.9, 104.0
     - ``wb_valid`` along the spine, 50 to 72 um a stage

Cluster 13 lies 5 um from the middle of ``u_flush_seq`` and was the first
choice. In the first route its AO22 had M2 wires of ``u_req_dist`` over all
but one of its tracks, and the router could not reach its pins without
moving them (one ``Short`` on M2 with ``u_req_dist/_2213_`` still there at the 52nd
iteration), so the sticky bit went to cluster 11, 8 um south. 235 spares
stay, 49 of the 50 flops among them.

The flop hangs on ``clknet_leaf_21_clk_quarter1``, an undelayed leaf that
clocks ``u_flush_seq`` (``mask_q``, ``seen_low_q[2]``), and it joins chain 8
between ``u_flush_seq/mask_q[3]`` and ``u_flush_seq/mask_q[2]``, both on that
leaf. The script stops on a leaf of the pick tree. ``make eco-paths`` reads
the clock at the flop 430.1 ps at SS and 237.6 ps at FF, and 456.0 ps and
261.3 ps at ``wb_valid_q``.

Routing
-------

A scratch session reads the edited DEF, turns every other net's wires into
special wiring, and routes the changed nets alone on M2 to M5. The seven
nets that only gain pins (reset ``net14278``, scan enable ``net16062``, clock
leaf 21, ``cfg_data[5]``, the ``STATUS`` write and read, and ``wb_valid``'s
``QN``) keep their wires and get a branch from their nearest pin. The router's
wires are then spliced into the edited database, opcode for opcode, and the
script checks that every pin of a changed net has a wire or via. The guard
was seen to stop on a bad input: with the router's wire of
``u_flush_seq/wb_sent_next`` taken out of its list, the splice ended with
``FAIL wb_sent: the changed net u_flush_seq/wb_sent_next has no route`` and
wrote no database.

.. list-table:: Nets routed again (32)
   :header-rows: 1

   * - kind
     - nets
   * - branch added, wires kept
     - ``cfg_data[5]``, ``clknet_leaf_21_clk_quarter1``, ``net14278``,
       ``net16062``, ``u_flush_seq/_0386_``, ``u_flush_seq/net12798``,
       ``u_wb_buffer/_00276_``
   * - new
     - ``u_flush_seq/wb_sent_*`` (13), ``u_flush_seq/rsp_data_next_5``,
       ``u_flush_seq/rsp_data_next_5_n``
   * - a pin moved away
     - ``u_flush_seq/_0107_`` (``mask_q[3].QN``), ``u_flush_seq/_0310_``
       (the released next state of ``rsp_data_q[5]``), the tie nets of
       clusters 04, 09, 10, 11, 13, 18 and 24
   * - neighbour
     - ``u_wb_buffer/net13417``, whose M2 wire covers every access of
       ``spare_18_buffer``'s output

The router reported no violation on any route, yet sign-off's routing check
found 13 on the first one: corner and line-end spacing between changed and
held wires (``Corner Spacing/M3: bank_err_valid[2] and
u_flush_seq/wb_sent_valid at 197.811 112.831 um``). The router does not hold
those rules against special wiring. We put a 50 nm keep-out on the changed
nets' layer at each spot that sign-off named, 23 over three routes, and the
third route passed. The first change also read 1.02 ns of slew at SS at
``spare_11_ao22/A2``, behind one buffer over 250 um, which the five
repeaters cured.

Results
-------

``SIGNOFF PASS l2f_top_wb_sent`` (32 checks, with ``--record``; N/A
antenna), ``SIGNOFF PASS l2f_top`` (31 checks) and ``SIGNOFF PASS
l2f_bank`` on the same build. ``frozen`` gives::

    pass base_layers: 0 changes    pass placement: 0 changes
    pass ports, pins, pin_order, outline: 0 changes
    pass clock_tree: 0 changes (frozen.except allows 1: spare_11_flop_0)
    pass layer/V5 ... layer/Pad: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sign-off setup at SS
     - +6.436 ps
     - +6.435 ps
   * - sign-off hold
     - +5.683 ps
     - +5.681 ps
   * - flat ``func`` setup at SS, hold at FF
     - +6.4 ps, +5.3 ps
     - +6.4 ps, +5.5 ps
   * - flat ``shift`` setup at SS, hold at FF
     - +7.49 ns, +5.7 ps
     - +7.49 ns, +5.7 ps
   * - clock insertion at SS, FF
     - 490.8, 322.1 ps
     - 490.8, 322.1 ps
   * - skew at SS, FF
     - 84.3, 64.3 ps over 26,411 pins
     - 84.3, 64.3 ps over 26,412 pins
   * - power at the workload
     - 198.00 mW
     - 198.01 mW
   * - static drop, top ``VDD`` and ``VSS``
     - 1.183%, 1.404%
     - 1.183%, 1.404%
   * - signal wire
     - 361,818 um
     - 362,286 um
   * - chain 8
     - 1,738 flops
     - 1,739 flops

Paths of the change (``make eco-paths``): setup into ``spare_11_flop_0``
+253.1 ps at SS from ``wb_valid_q``, into ``rsp_data_q[5]`` +391.3 ps; hold
+48.0 ps and +29.0 ps at FF, and +282.0 ps from ``wb_valid_q``. The own
checks of the changed top pass: flat timing in both modes, the clock report
with the new sink, hold share 4.51% of the top, SLVT 1.4%, the floorplan
check, the reset check on the patched RTL, the model check of the release
1.1 models and their early copies, and the scan shift through every chain
(chain 8 at 1,739, none inverted). The hand-off LEF equals release 1.0's.

.. image:: l2f_top_wb_sent_1.png

The picture shows the spine from x 176 to 210 um and y 100 to 132 um, with
the changed nets drawn over the cells: cluster 11 in the middle, the read
path north of it, and the ``wb_valid`` repeaters leaving to the east along
the bottom.

DRC windows
-----------

Sign-off's ``drc`` check judges 226 of the top's 1,128 windows (47 by 24, about
10 um each), drawn by ``--seed``. ``tools/changed_windows.py`` finds the
windows that hold a wire of the change from the shapes that the layout
script routed (35 windows) and those that hold any wire of the 32 changed
nets in the final DEF (44 windows, the kept wires of branch nets included),
and reads which windows a run judged from the clips in its ``drc`` folder.

The change's sign-off run (no ``--seed``) judged 42 of the 44: (17,12) (17,13)
(18,12) (18,13) (19,10) to (19,13), (20,10) to (20,12), (21,10) to (27,10),
(27,11) to (32,11), (32,12) (33,12) (34,12) (34,21) (34,22), (35,12) to
(35,20), (36,12) (36,13) (37,12) (37,13). Windows (34,23) and (35,21) hold
only unchanged wires of the branch net ``u_wb_buffer/_00276_`` beside the
writeback port.

Seeds 1 to 7 were started and each stopped once its clips were written, to
read which windows it draws; most of the change's windows come in every
draw. Seed 1 drew (35,21) but not (34,23); seeds 2 to 6 each left two to
seven of the 44 out, and seed 7 drew both (34,23) and (35,21), leaving out
(34,21) and (34,22), which the run without a seed holds. ``make
eco-drc-windows`` runs ``drc`` with ``--seed 7`` in full and then the window
count over both runs, which fails unless every one of the 44 windows was
judged (it was seen to fail with the seed 7 run left out). Run by the make
target of 58400ea on the change's layout of f0ee95c (which the layout
script repeats byte for byte), the seed 7 run passed ``drc`` (0 violations, 2,071 s at 4 threads)
and the count passed: every window that holds a wire of a changed net has
been judged, by one of the two runs.

Not done or open
----------------

- None of the DRC windows of the change is left unjudged (see "DRC windows"
  above).
- The keep-outs are spots of earlier routes that sign-off named. A route of
  another start database could meet new spots, which only sign-off's
  routing check shows.
- The scan shift simulation of the top ran past its 300 s limit once, beside
  two sign-off runs, and passed in 203 s beside one.
- ``make release`` from a clean checkout, which builds release 1.0 and then
  the change and signs off all three configurations as release runs, was
  run later on 4fed4d6 (``runs/release_1_1_run_1.rst``): it made this
  change again byte for byte, and the change's release-run sign-off needed a
  second invocation after the fix in 7637121. The next, on c35a4a8
  (``runs/release_1_1_run_2.rst``), ran through and gave all three
  ``SIGNOFF PASS`` verdicts as release runs.
