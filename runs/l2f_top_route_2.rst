Top route 2: first routed top and its sign-off
==============================================

This run took the top from synthesis to GDS on the RTL of commit 3cefb78,
against copies of the bank's views and GDS taken at 19:25 from the routed bank.
Detailed routing took 79 minutes on 8 threads. The ECO meant to run in the
fill step never ran, because the flow skips that step's hook when it has no
fill to insert, so the database that sign-off read is the routed one as it
came from the router.

Sign-off ran every check in both modes and stopped after the IR check, with
the layout decks still running, so it wrote no report and no verdict. The
lines it printed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 68 s
   FAIL  crossings    1 of 2 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 295 s
   FAIL  electrical   10 of 13 items passed, 372 s
           fail slew/func/SS: 22 pins over; worst u_req_dist/_3506_/Y 0.4336 ns (at most 0.32)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  slack        24 of 30 items passed, 375 s
           fail hold/func/FF: -0.007289 ns (at least 0), snp_data[33] to u_snoop_dist/tail[33]$_DFFE_PP_/D
   PASS  routing      6 of 6 items passed, 700 s
   PASS  lvs          7 of 7 items passed, 747 s
   PASS  clocks       10 of 10 items passed, 754 s
   PASS  power        3 of 3 items passed, 942 s
   FAIL  ir           0 of 2 items passed, 1239 s
           fail drop/VDD: 4.2337 % (at most 2), 26.7 mV at u_bank0 (58.536, 51.3)

Setup passed at +0.6 ps (func, SS). The structure and crossing misses were
reserved port bits and two constant bank outputs, now listed in the sign-off
configuration with their reasons (commit 7613b87), which also buffers every
bank chain's ``scan_out``. The bench, coverage, mutant and gate-level misses
were the bench's open runs of that time.

Flat timing and target scripts
------------------------------

``make targets`` on this run and the bank's second routed run
(``l2f_bank_route_2``) gave:

.. code-block:: text

   FAIL setup func SS: WNS -136.9 ps, TNS -2628.1 ps, 115 failing endpoints
   FAIL hold func FF: WNS -2.1 ps, TNS -3.6 ps, 3 failing endpoints
   FAIL SS: skew 127.4 ps, the spread of late arrivals over 24557 flop and SRAM clock pins, 381.1 to 508.5 ps (at most 100)
   PASS block (8 banks and top): hold buffers 925.7 um2 of 22356.7 um2, 4.14% (must be under 10%)
   PASS block (8 banks and top): 109 of 154486 cells SLVT, 0.1% (at most 25%)
   PARTITION FLOORPLAN PASS

The setup miss runs from ``u_req_dist/head_tag[0]`` to the request queues of
``u_bank3``, ``u_bank4`` and ``u_bank7``. An AO21x1 drives 29.6 fF of wire to
the bank pin at a slew of 390 ps, and the bank's input hold buffer then takes
285 ps. It is the same net as the slew misses above. The hold miss is
``scan_out[0]`` at FF.

The skew miss had a different cause. The top's registers sat at 381 to 429 ps
and the banks' at 441 to 505 ps, 73 ps apart in the mean. The top had balanced
its taps to the bank's tree as its Liberty view gave it, 100 to 145 ps behind
the clk pin, while flat timing measured 157.6 to 210.4 ps. A session on the
routed bank found the cause. The view's extraction annotated none of the
bank's 16,719 drivers, because the SPEF was never read back, so the views
held no wire at all.

IR drop
-------

The 4.2% is the banks' current, which the analysis draws from the middle of
each of a bank's M5 supply pins. It ran along 5 um of 0.12 um M5 to the
nearest M6 strap, 5.4 um away on either side. Trials of the grid on the
floorplan, with each bank at its 23.4 mW and no top cells, read:

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD
     - VSS
   * - this run's grid, fed over whole M9 straps
     - 4.23%
     -
   * - M6 pair on each bank row's middle line, M7 at 10.8 um
     - 1.29%
     - 1.58%
   * - this run's grid, one bump pair over each bank
     - 21.7%
     - 30.7%
   * - M6 and M8 pairs on the middle lines, M7 and M9 at 5.4 um, feed pins every 43.2 um
     - 0.32%
     - 1.18%

Fixes for the next run
----------------------

- The top grid of the last row, with supply pins only at the feed points
  (commit a0147a5).
- Slew repaired with 30% margin and hold to 20 ps in the flow.
- The ECO as a stage of its own on the routed database (commit 5b47586).
- Bank views written with their extracted wires, and the top's taps balanced
  to the flat bank tree (commit e8f943e).
- The FILLED hold of the RTL at commit cf83033.

Not checked in this run: DRC (the decks had not finished), and flat timing in
shift mode passed (setup and hold at SS and FF) but was not looked at further.
