Top route 3: frozen RTL, bank views with wires, fed grid
========================================================

This run took the top from synthesis to GDS on the frozen RTL (commit
cf83033, 24,183 cells of its own at synthesis) against the views of the
routed bank (``l2f_bank_route_2``), written again with their wires. It carried
every fix that the record of route 2 listed: the grid with its middle-line
pairs and feed pins, slew repair with 30% margin, and hold to 20 ps after the
tree.

The tree stage took five starts before it ran through, each stopped by hand
once its log showed the cause:

- Balancing the taps to the flat bank tree (157.6 to 210.4 ps) while timing
  against the views found 2,883 hold misses. The taps went back to the views'
  own tree, which now holds its wires (commit f9f3089).
- Hold repair stalled at -41.6 ps on ``u_flush_seq/err_way_q[1]``, the head
  of chain 8, which took ``scan_in[8]`` straight from the pin, and then added
  one useless buffer an iteration. A buffer now stands beside every input pin
  that reaches more than one buffer (commit 80fc0ba).
- With that buffer it stalled again at -15.8 ps, and ``-max_iterations`` did
  not bound it. Repair is now capped at 2% buffers, reaching the cap is a
  warning, and what it leaves gets a buffer in front of the pin, one a round
  (commits 20b6dc9 and b0b2a73). The tree stage then ended with setup +4.1 ps
  and hold +17.3 ps in placement parasitics, skew 62.9 ps at SS:

.. code-block:: text

   [INFO RSZ-0032] Inserted 659 hold buffers.
   [WARNING FLW-0977] Hold repair stopped at its buffer cap: RSZ-0060
   [INFO FLW-0976] Hold round 1: a buffer in front of 500 pins.
   ...
   [INFO FLW-0976] Hold round 4: a buffer in front of 500 pins.
   WC       every register            468.7             531.6   skew 62.9

The four rounds put 2,000 buffers in front of pins whose hold slack was
under the 20 ps margin, most of them scan hops, 146 um2 in all. That margin
was too wide. Global routing then took every remaining scan hop in turn for
its last 2 ps, one buffer each, and was stopped and run again with a margin
of 5 ps (commit 9803e2e).

Global routing had no overflow (M2 16.8%, M3 10.8%, M4 18.4%, M7 1.3%) and
left setup at -23.4 ps on ``scan_in[3]`` into ``u_bank3``, a 350 um wire with
one repeater that reached the bank pin at 679 ps of slew, since the bank view
sets no slew limit on its pins. Detailed routing took 70 minutes on 8
threads and ended with no marker.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
   PASS  crossings    3 of 3 items passed, 364 s
   PASS  electrical   13 of 13 items passed, 460 s
   FAIL  slack        27 of 30 items passed, 464 s
           fail setup/func/SS: -0.027383 ns (at least 0), u_wb_buffer/entry_valid[15]$_SDFF_PN0_/QN to u_wb_buffer/list_line[185]$_DFFE_PP_/D; 22 of 7810 endpoints miss, by 0.275 ns in all
           fail hold/func/FF: -0.004868 ns (at least 0), req1_data[63] to u_req_dist/tail[109]$_DFFE_PP_/D; 1 of 7810 endpoints miss, by 0.004868 ns in all
   PASS  lvs          7 of 7 items passed, 736 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  bench        12 of 12 items passed, 1322 s
   PASS  coverage     4 of 4 items passed, 1447 s
   PASS  gatesim      18 of 18 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1840 s
   FAIL  rtl          6 of 7 items passed, 1995 s
           fail random: 34 differences from the RTL in 64 random runs of 20000 cycles: req0_rsp_data[30] in cycle 0, ...

The run ended after 81 minutes on 6 cores:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3645 s
   FAIL  drc          3 of 4 items passed, 4829 s
           fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (199.44, 224.89) in l2f_top, (199.41, 224.89) in l2f_top, (199.44, 227.19) in l2f_top and 5 more; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL l2f_top (not signed off): 26 passed; failed: rtl, drc, slack, record; not applicable: frozen, antenna, rebuilt, faults

The DRC markers lie in one spot over ``u_bank5`` near the north edge, and
have not been traced to the bank's or the top's shapes. The deck ran on 226
of the die's 1128 windows. The record check needs a run made with
``--record``.

The grid met its share of the drop, 1.14% on ``VDD`` and 1.16% on ``VSS``
against 2.0%, from 4.2% in route 2. Slew, structure and crossings pass.

The setup miss is the writeback buffer's one-cycle pick at the credit (the
valid bits through the age matrix into the 16:1 address mux), which the
flow's own final report also read (-27.4 ps, TNS -275 ps). The hold miss is one
request input at FF, which the flow's extraction read at +1.4 ps.

The ``rtl`` miss is the RTL's. ``u_rsp_merge`` registers response bits that
only ever load 0 and have no reset, so synthesis made them constant, and the
netlist differs from the RTL in the cycle after power-up, before reset has
written them. The RTL must drive those bits as constants. That change, after
RTL freeze, has this failing check as its reason, and it needs the top to be
built again.

ECO round
---------

One round (``make top-eco TOP_ECO_EXTRACT=1``) ran on this database with its
own extraction while sign-off ran:

.. code-block:: text

   corner      setup_wns    setup_tns     hold_wns     hold_tns
   WC              -27.4       -275.0         22.3          0.0
   BC              201.1          0.0          1.4          0.0
   [INFO RSZ-0038] Inserted 171 buffers in 148 nets.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO FLW-0940] 310 nets to route again.

Repair reached setup +0.1 ps by four Vt swaps and added 171 slew buffers and
3 hold buffers. Its detailed route of the 310 nets ran the router's passes
over the whole design (4,974 markers after the first, none after the fourth)
and took 65 minutes. Sign-off on the ``eco`` variant, timing and electrical
only (``--only parasitics,slack,electrical``):

.. code-block:: text

   FAIL  electrical
           fail slew/shift/SS: 34 pins over; worst wire7630/A 0.4536 ns (at most 0.32), wire7636/A 0.437 ns (at most 0.32)
           fail capacitance/shift/SS: 6 pins over; worst wire7702/Y 26.61 fF (at most 23.04), wire7631/Y 26.1 fF (at most 23.04)
   FAIL  slack        29 of 32 items passed, 232 s
           fail setup/func/SS: -0.096347 ns (at least 0), u_req_dist/head_tag[1]$_DFFE_PP_/QN to u_bank7/req_addr[23]; 60 of 7810 endpoints miss, by 2.826 ns in all
   figures: period_ns=0.941 setup_slack_ns=-0.096347 hold_slack_ns=0.000399

The round mended hold (+0.4 ps) and the credit pick, but the repeaters that
repair put on the long wires to the bank pins came out worse once routed:
setup fell to -96.3 ps on 60 endpoints into ``u_bank7``, and the repeaters
themselves break slew and load. The round is not taken. The wires to the
far banks need repeaters planned at placement, with the slew limit on every
pin, rather than added on the routed database.

Flat timing and target scripts
------------------------------

``make targets`` on this run and ``l2f_bank_route_2``:

.. code-block:: text

   FAIL setup func SS: WNS -73.6 ps, TNS -1573.4 ps, 67 failing endpoints
   FAIL hold func FF: WNS -5.3 ps, TNS -5.4 ps, 3 failing endpoints
   PASS setup shift SS: WNS +7515.6 ps, TNS 0.0 ps, 0 failing endpoints
   FAIL hold shift FF: WNS -5.4 ps, TNS -6.0 ps, 3 failing endpoints
   PASS SS: longest insertion 462.5 ps at sram u_bank7/g_sram[3].u_sram/u_ram/clk (at most 595)
   PASS SS: skew 65.1 ps, the spread of late arrivals over 24557 flop and SRAM clock pins, 397.4 to 462.5 ps (at most 100)
   PASS FF: skew 39.5 ps, the spread of late arrivals over 24557 flop and SRAM clock pins, 253.7 to 293.2 ps (at most 100)
   PASS block (8 banks and top): hold buffers 1053.6 um2 of 22526.2 um2, 4.68% (must be under 10%)
   PASS block (8 banks and top): 111 of 156672 cells SLVT, 0.1% (at most 25%)

The clock now meets both its targets flat, where route 2 read 127.4 ps of
skew. The flat setup misses are top-to-bank request paths and
``scan_in[3]`` into ``u_bank3``. On each, a top buffer drives up to 35 fF of
wire to a bank pin at 234 to 679 ps of slew, and the bank's input hold
buffer then takes 230 ps. The bank view's pins carry no slew limit, so the
flow never repaired these wires. The ECO round limits slew on every pin, and
the next top run should do the same from placement on. The hold misses are
the input ports that sign-off also reports.

The hold-buffer script first counted only the resizer's ``hold<N>`` buffers
(699 at the top, 1.43%). It now also counts the tree stage's own
``hold_pin_<round>_<N>`` buffers and their rounds from the log.

.. list-table::
   :header-rows: 1

   * - figure
     - route 2
     - route 3
   * - setup WNS at SS, sign-off
     - +0.6 ps
     - -27.4 ps
   * - hold WNS at FF, sign-off
     - -7.3 ps
     - -4.9 ps
   * - slew misses
     - 22 pins
     - none
   * - IR drop VDD, VSS
     - 4.23%, 4.09%
     - 1.14%, 1.16%
   * - flat setup WNS at SS
     - -136.9 ps
     - -73.6 ps
   * - flat skew at SS
     - 127.4 ps
     - 65.1 ps
   * - hold buffers, whole block
     - 4.14%
     - 4.68%

