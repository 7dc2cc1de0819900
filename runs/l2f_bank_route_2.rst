Bank route 2: no SLVT in synthesis, slew margin, sign-off
=========================================================

This run rebuilt the bank from synthesis on the RTL of commit 888230e (15,399
cells, 2,627 flops) with the two changes that the first routed run called for:

- synthesis leaves SLVT out, and repair puts it only where a path needs it;
- slew is repaired with 30% to spare on Liberty's 320 ps.

The whole run took 67 minutes on 6 threads, 44 of them in detailed routing.
Placed repair met setup without a single SLVT cell:

.. code-block:: text

   worst slack max 5.18
   worst slack min -16.87
   cells 14826 area 2173.9 slvt 0 (0.00%)

After the tree, in placement parasitics:

.. code-block:: text

   [INFO FLW-0933] 29 clock gates, 172 clones added.
   [INFO FLW-0934] 519 free flops in 44 groups.
   [INFO RSZ-0032] Inserted 1037 hold buffers.
   corner      setup_wns    setup_tns     hold_wns     hold_tns
   WC                2.3          0.0         30.5          0.0
   BC              196.0          0.0          9.6          0.0

Global routing had no overflow (M2 32.6%, M3 33.3%, M4 22.2%, M5 11.7%) and
repaired 80 slews. Detailed routing went from 7,519 markers to none.

Sign-off, every check, 20 minutes on 6 cores:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 43 s
   PASS  electrical   13 of 13 items passed, 126 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  clocks       10 of 10 items passed, 326 s
   PASS  drc          3 of 3 items passed, 1135 s
   OPEN  bench        9 of 12 items passed, 1017 s
   ERROR coverage     1 of 2 items passed, 652 s
   ERROR mutants      0 of 1 items passed, 1091 s
   FAIL  gatesim      12 of 18 items passed, 1106 s
   SIGNOFF FAIL l2f_bank (not signed off): 23 passed; failed: coverage, mutants, gatesim; open: bench

Every layout and timing check passes. What fails is the RTL's: the bench runs
``random`` (seeds 1 and 2) and ``reset`` fail on the RTL, and so on both
netlists, and coverage and mutants can't run while a bench run fails. Those
rows stand in the pending lists.

.. list-table::
   :header-rows: 1

   * - figure
     - route 1
     - route 2
   * - setup WNS at SS, func
     - +24.9 ps
     - +20.0 ps
   * - setup WNS at SS, shift
     - +7.66 ns
     - +7.67 ns
   * - hold WNS at FF (TT, SS)
     - +7.8 ps (15.6, 29.8)
     - +5.2 ps (15.3, 28.1)
   * - slew over Liberty's limit
     - 46 pins at SS
     - none
   * - SLVT
     - 23.7% of cells
     - 12 cells, 0.07%
   * - hold buffers
     - 1,096, 4.7% of cell area
     - 1,056, 4.5% of cell area
   * - cell area, utilisation
     - 2,365 um2, 54.7%
     - 2,371 um2, 54.7%
   * - mean clock arrival at SS and FF, skew
     - 183 and 105 ps, 36.7 ps
     - 181 and 103 ps, 41.6 ps
   * - port skew, clock slew at TT
     - 9.6 ps, 35 ps
     - 15.1 ps, 36 ps
   * - static IR drop
     - 0.33%
     - 0.33% (2.06 mV)
   * - DRC, router markers
     - 0, 0
     - 0, 0

The hold margin at FF fell from the flow's 10 ps to 5.2 ps at sign-off. Flat
timing at the top is expected to read hold inside a bank a few picoseconds
worse than the bank alone, so one ECO round (``make bank-eco``) on this
database is the way to take it back to 10 ps if the flat run asks for it; the
round was tried on the first routed bank (see the ECO record). Arrivals, and
paths through the SRAMs, rest on the SRAM's typical-only model and are
estimates. Not checked: flat timing across both levels.

Sign-off again on the same database
-----------------------------------

Once the bench passed (RTL of commit cf83033, whose bank files differ from
888230e only in comments, and the bench of commit 67c93cc), sign-off ran
again on this database, every check, 24 minutes on 6 cores:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 647 s
   PASS  coverage     3 of 3 items passed, 718 s
   PASS  rtl          7 of 7 items passed, 1076 s
   PASS  gatesim      18 of 18 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  mutants      2 of 2 items passed, 1438 s
   SIGNOFF PASS l2f_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutant check passed with survivors, which it lists by line (among them
the walker's group mask, the fill pointer's reset value and a dead-entry
bit of the victim queue). Each survivor is to get a better test. Flat timing
on routed data read hold inside the banks at no less than +14.3 ps at FF
through their pins (``l2f_top_route_2``).
