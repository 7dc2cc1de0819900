Release 1.2: SRAM clock gates in the bank
=========================================

Release 1.2 gives each of the bank's four SRAMs a clock gate of its own, as a
scripted placement change on the routed bank of release 1.0, and signs off
release 1.1's routed top again around the new bank. The build started from a
clean build of the committed sources on a new machine: the bank and bank ECO
round of release 1.0 (final database with one of the two sums that builds have
given it, ``fb8780cb...``), and the top, top ECO round and release 1.1 change
with the committed sums. The figures below come from that build with the
sources of commit e660068 (layout script, bank configuration and views) and
6cf1858 (the top's configuration), run ``l2f_sram_cg_1``.

Breakdown and duty before the change
------------------------------------

Sign-off of the release 1.0 bank (``l2f_bank``, ``SIGNOFF PASS``, 30
checks) on the bench's workload run, at SS, over the whole run (12,852 ns):

.. list-table:: Bank power by part and group (mW)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - ``power_mw``
     - 23.364
     - 14.268
   * - internal
     - 13.415
     - 4.522
   * - switching
     - 1.215
     - 1.012
   * - leakage
     - 0.733
     - 0.733
   * - clock
     - 1.279
     - 1.241
   * - sequential
     - 1.266
     - 1.247
   * - combinational
     - 0.695
     - 0.631
   * - macro
     - 20.123
     - 11.149
   * - workload energy
     - 300.3 nJ
     - 183.4 nJ

In ``power/instances.tsv`` of the release 1.0 run each SRAM draws 2.861 to
2.864 mW of internal power, 0.129 mW of leakage and under 0.06 mW of
switching, 3.02 to 3.04 mW in all, on top of which the limits add the fixed
2.0 mW. The internal figure is the kit's 1.345 pJ on each clock edge at
1.0627 GHz (2.859 mW), so the SRAMs' clock energy is in the figure: the macro
figure less 8.0 mW is 12.12 mW. The four ``BUFx8`` clock buffers drew
0.014 mW each.

The duty was measured by ``make duty-release-1-1``: the bench's workload in
Verilator with a monitor bound to every ``l2f_tag_sram``, 13,644 clock edges
from time 0 to the end. ``ce_in`` is high in 28.2% of the cycles for SRAM 0
and 20.8% for SRAMs 1 to 3 of bank 0 (22.7% on average over all 32 SRAMs).
The enable first planned (any valid source, without the victim queue's space
on the walker's term) was open in 62.0% of the cycles, of which 63.5% had no
access, and predicted a saving of 4.34 mW. The walker's candidate waits for a
free victim queue entry through most of the flush, so the walker's term of
the enable takes ``vq_free_any``, an OR of the queue's entry registers. The
enable is then open in 28.3% and 20.9% of the cycles, 9 cycles a SRAM more
than ``ce_in``, and predicts 8.83 mW for bank 0. On the patched RTL
(``make sram-cg-duty``) the gate's own enable gives the same counts, and no
cycle has ``ce_in`` high with the gate closed.

RTL and checks
--------------

``eco/sram_cg/rtl.patch`` adds ``sram_clock_enable`` to ``l2f_tag_pipe``, the
gate ``u_clock_gate`` (``l2f_clock_gate``) and the assertion to
``l2f_tag_sram``. The patched bank synthesises to 17,310 cells (17,528 in
release 1.0). ABC mapped the victim queue and the walker 179 cells smaller,
with no change to their RTL.

- ``signoff run signoff/l2f_bank_sram_cg.toml --only
  lock,design,bench,coverage,mutants``: bench 12 of 12 with the four bench
  figures of release 1.1, coverage 100% of lines and branches, mutants
  passed with the seven survivors of release 1.0's draw (verification note,
  Mutants). No mutant of the draw fell in the new enable. A mutant that only
  holds the gate open changes no port.
- The planted fault ``sram_cg_missed_enable`` (the enable without the
  walker's term) stops the workload at 2,355 ns with ``Assertion failed in
  l2f_tb.dut.u_bank0.g_sram[0].u_sram``, and the duty check reports 29,416
  missed SRAM cycles (``make sram-cg-duty-fault``).
- The reset check on the patched RTL passes (``make check-reset-x-sram-cg``).

The layout change
-----------------

``flow/l2f_bank/sram_cg.py`` (``make sram-cg-layout``) anchors on names and
cell types in the routed bank, proves that ``walk_valid`` and ``vq_free_any``
carry their functions over every state of their registers, and proves the
four new enables against the RTL expression over all 512 states of their
inputs.

.. list-table:: Cells removed and added (um)
   :header-rows: 1

   * - cell
     - master
     - at
   * - ``g_sram[0..3].u_sram/clock_buffer``, removed
     - ``BUFx8_ASAP7_75t_L``
     - 18.198, 30.078, 77.166, 89.316; 43.74
   * - ``g_sram[0].u_sram/clock_gate``
     - ``ICGx5_ASAP7_75t_L``
     - 14.040, 43.74
   * - ``g_sram[1].u_sram/clock_gate``
     - ``ICGx5_ASAP7_75t_L``
     - 31.968, 43.74
   * - ``g_sram[2].u_sram/clock_gate``
     - ``ICGx5_ASAP7_75t_L``
     - 77.058, 47.25
   * - ``g_sram[3].u_sram/clock_gate``
     - ``ICGx5_ASAP7_75t_L``
     - 90.450, 43.74
   * - ``u_pipe/clock_enable_nand_queues``
     - ``NAND2x1``
     - 40.284, 86.94
   * - ``u_pipe/clock_enable_and_walk``
     - ``AND2x2``
     - 35.694, 80.73
   * - ``u_pipe/clock_enable_oai_open``, ``_buffer_open``
     - ``OAI21x1``, ``BUFx4``
     - 34.668 and 34.290, 81.27
   * - ``u_pipe/clock_enable_and_quiet``
     - ``AND5x1``
     - 42.768, 54.27
   * - ``u_pipe/clock_enable_nand_0`` to ``_3``
     - ``NAND2x2``
     - 42.012, 54.54; 41.526, 55.89; 43.038, 50.22; 38.988, 51.57

No cell was resized and no hold buffer added. 21 fill cells were removed under
the new cells and 23 put back in the gaps. ``ICGx8DC`` and ``ICGx6p67DC``,
2.6 um wide, found free sites only 5 to 7 um from the clock pins and their
routes did not converge. SRAM 2's gate stands 3.5 um above its buffer's row,
since a site over the wires of SRAM 2's own pin nets would have routed those
nets again, and that route shorted to the SRAM's pins on M4.

Routing went through three attempts. The scratch session routes the 52
changed nets (12 of them as branches that keep their wires) with every other
net held as special wiring, and the router leaves no marker there. Sign-off's
routing check then found 15, and after the held neighbours of those markers
were routed again with the changed nets, 27 corner and line-end spacing
markers against held wiring. A detailed route of the spliced database with
every wire in place as its start cleared all 27 (the script's repair stage).
It touched 37 nets: 12 changed ones and 25 held ones, mostly by patches, with
the paths of ``u_pipe/_4091_``, ``u_pipe/_4349_`` and ``clknet_0_clk``
changed. These 25 nets are recorded in ``sram_cg_changes.json``, and the
``nets_rerouted`` goal (77) counts them. A second run of the whole script
gave the same routed database byte for byte.

.. figure:: l2f_bank_sram_cg_1.png

   The changed nets (highlighted) over SRAMs 0 and 1 and the enable's gates,
   x 8 to 50 um, y 38 to 90 um of the bank.

Timing
------

.. list-table:: SRAM clock pin arrival, late (ps), extraction of each database
   :header-rows: 1

   * - SRAM
     - SS before
     - SS after
     - FF before
     - FF after
   * - 0
     - 198.7
     - 211.5
     - 113.0
     - 120.5
   * - 1
     - 199.4
     - 208.9
     - 112.0
     - 116.6
   * - 2
     - 209.3
     - 218.0
     - 121.5
     - 125.5
   * - 3
     - 210.3
     - 219.1
     - 122.3
     - 126.4

Worst slack of the bank's own paths (``make sram-cg-layout-timing``): into
the SRAMs, setup at SS +83.2 to +85.0 ps and hold at FF +10.5 to +6.2 ps; out
of the SRAMs, setup at SS +297.6 to +289.0 ps; into the gates' enables, setup
at SS +315.3 ps and hold at FF +67.2 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.0 / 1.1
     - release 1.2
   * - bank setup at SS, ``func``
     - +7.8 ps
     - +7.7 ps
   * - bank hold at FF, ``func`` and ``shift``
     - +9.8 ps
     - +6.2 ps
   * - bank insertion, skew (sign-off)
     - 178.2 ps, 46.3 ps
     - 178.2 ps, 46.1 ps
   * - flat ``func`` setup at SS, hold at FF
     - +6.4 ps, +5.5 ps
     - +6.4 ps, +4.9 ps
   * - flat ``shift`` setup at SS, hold at FF
     - +7,492.3 ps, +5.7 ps
     - +7,492.7 ps, +5.3 ps
   * - flat insertion, skew at SS over 26,412 pins
     - 490.8 ps, 84.3 ps
     - 490.8 ps, 84.4 ps
   * - bank static IR drop
     - 0.33%
     - 0.22%
   * - bank power
     - 23.36 mW
     - 14.27 mW
   * - block power
     - 198.0 mW
     - 125.2 mW

Interface
---------

``make sram-cg-interface`` compares every arc of the new bank's models with
release 1.0's committed ones. The largest moves: clock to output +0.38 ps at
SS and -0.25 ps at FF, setup +0.67 ps, hold -0.30 ps, the clock tree path
+2.06 ps at SS (reported, not judged). Every judged kind passed its 2 ps
limit, and the LEF equals release 1.0's apart from its first line. The check
fails on a planted 3 ps shift of one clock-to-output table
(``make sram-cg-interface-fault``).

Sign-off
--------

- ``SIGNOFF PASS l2f_bank_sram_cg`` with ``--record``: 31 checks, power
  14.268 mW (goal at most 16.3), goals 6 of 6 (cells added 13, removed 4,
  moved 0, resized 0, nets rerouted 77), frozen 7 of 7 with the four buffers,
  four gates and four SRAM sinks excepted, faults passed, drc 3 of 3.
- ``SIGNOFF PASS l2f_top_sram_cg`` with ``--record``: 32 checks, power
  125.241 mW (goal at most 142), setup +6.435 ps and hold +5.681 ps as in
  release 1.1, goals 11 of 11 with cells added, removed, moved and resized
  and nets rerouted all 0, frozen 26 of 26 against release 1.1's final DEF,
  levels 1 of 1 on the new bank's report, faults 5 of 5. The first run
  failed ``frozen`` with "frozen.start is the final layout itself": the
  start named the final database, and the top's database is a byte copy of
  release 1.1's, which sign-off also refuses, so the start is release 1.1's
  DEF. IR split: top 1.377%, bank 0.220%, 1.598% together.
- Own checks (``make sram-cg-own``): flat timing as above, clock report, hold
  buffers 4.33% of the bank and 4.36% of the block, SLVT 2.7% of the bank and
  2.5% of the block, floorplan, reset check, model checks and the interface
  check pass. Scan shift passes through every chain at unchanged lengths, the bank's
  chain 0 of 2,861 flops in 76 s and the top's ten chains in 195 s, none
  inverted (``make sram-cg-check-scan``).

Not done or unchecked
---------------------

- The release run (``make release``) of release 1.2 has not been run.
- DRC windows: sign-off's ``drc`` run and ``--seed 1`` to ``6`` judged 34
  of the 54 bank windows that hold a wire of a net routed or touched by the
  change, all clean (seeds 5 and 6 added one). The other 20 lie in the SRAM
  row and have not been judged (``make sram-cg-drc-windows`` lists them).
- The repair stage changes 25 held nets, three of them in path, one of those
  the bank's clock root net ``clknet_0_clk``. Timing and the clock checks
  pass on the result, but these nets were not held as the plan asks.
- The power figures rest on the kit's SRAM model, which charges every clock
  edge. A compiled SRAM that gates its own clock would save less.
