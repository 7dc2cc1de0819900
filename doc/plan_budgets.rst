Partition budgets
=================

The bank partition ``l2f_bank`` is hardened once and placed eight times,
south banks R0 and north banks MX, so that every bank faces the spine with its
pin edge. This note derives the timing budget at the bank's ports and the
bank's outline. Both are kept in the bank flow: the budgets in the bank's two
SDC files and in its sign-off configuration, the outline in its flow
configuration.

Port budgets
------------

Every bank input is registered close to its pin, and every bank output leaves
a register. The work between the levels is therefore the spine's: decode,
arbitration and up to 440 um of repeated wire between the east end of the
spine and the farthest bank. We give the spine most of the cycle on both
sides of the pin and keep the rest for the bank.

Each figure counts from the mean clock arrival at the bank's registers, as
sign-off measures it. The 30 ps of setup uncertainty come off the cycle first.

.. list-table:: Input budget, func mode
   :header-rows: 1

   * - item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -30
   * - top launch register, clock to output, LVT at SS
     - 55
   * - spine decode or arbitration, 3 levels
     - 110
   * - repeated spine wire to the bank pin, up to 440 um
     - 300
   * - margin on the top's side
     - 100
   * - input delay outside the bank
     - 565
   * - left inside the bank
     - 346

Inside the bank a registered input needs its port buffer, the wire to the pin
register and the register's setup, about 80 ps, so the bank's side has about
266 ps to spare.

Three inputs pass logic before their first register: ``rsp_ready`` and
``vic_ready`` are taken together with the bank's own offer (``rsp_valid``,
``vic_valid``) into the registers that pop the response queue and mark the
victim taken, and ``walk_start`` clears ``walk_done`` at once. The top drives
all three straight from registers, so their outside delay is the launch
register and the wire with the same margin, 55 + 300 + 100 = 455 ps. That
leaves 456 ps in the bank, about 11 levels at 35 to 40 ps a level after the
port buffer.

.. list-table:: Output budget, func mode
   :header-rows: 1

   * - item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -30
   * - bank register, clock to output, and the port buffer
     - 80
   * - wire from the register to the pin, within the bank
     - 30
   * - margin on the bank's side
     - 236
   * - output delay outside the bank
     - 565
   * - return wire in the spine, up to 440 um, and the top's setup
     - 330

For hold both sides take a minimum delay of 0 outside the bank, with the hold
uncertainty of 10 ps. The bank must then hold every input path by itself,
which keeps the bank-to-top paths on different clock branches out of the
bank's own hold repair.

Hold repair meets that with a delay cell at many inputs, and it often takes
the slowest one (``HB4xp67``, about 130 ps at SS) for a few ps of hold at FF.
The bank's ECO round therefore swaps each hold buffer that sits within 20 ps
of the setup limit for the fastest cell of its family that keeps hold above
10 ps. In route 5 this took 47 buffers and gave each path 20 to 39 ps of
setup back.

In scan shift the clock is 10 ns, and every port gets 2.0 ns outside the bank,
as the top's shift budget gives its own ports.

Pin slew and loads
------------------

The first bank was closed with a ``BUFx2`` driving each input, so its input
paths never saw a slow edge, while the top drove some bank pins at up to
679 ps over 350 um of unrepeated wire. Both levels now share one slew budget.

- Every net of both levels is held to 150 ps at SS (``set_max_transition``),
  in both modes. That is about a sixth of the cycle, and a ``BUFx4`` meets it
  with some 45 fF of load.
- Every bank input pin is held to 140 ps. The 10 ps below the net limit are
  for the wire from the pin to the bank's first cell. The bank's timing
  models carry this limit on every input pin, so the top's repair buffers its
  wires to them.
- The bank's SDCs drive each input from the top's last repeater, a
  ``BUFx4``, loaded with 42 fF, which gives that 140 ps edge at the pin at SS
  and adds the repeater's own 70 ps or so to the 565 ps outside. Hold is
  timed with 2 fF, the shortest wire. The registered inputs keep about
  200 ps to spare, and the three inputs with logic before their register
  about 390 ps inside the bank.
- The load limit is 90 fF on every net, the load at which a ``BUFx8``
  reaches 150 ps at SS.
- Each bank output is loaded with 10 fF, the wire to the top's first
  repeater, about 50 um away in the spine.

.. list-table:: Bank port budgets
   :header-rows: 1

   * - mode
     - ports
     - input delay (min, max)
     - output delay (min, max)
   * - ``func``
     - ``rsp_ready``, ``vic_ready``, ``walk_start``
     - 0, 455 ps
     - 
   * - ``func``
     - every other port but ``clk``
     - 0, 565 ps
     - 0, 565 ps
   * - ``shift``
     - every port but ``clk``
     - 0, 2000 ps
     - 0, 2000 ps

``scan_en`` is held at 0 in ``func`` by case analysis and takes the 2.0 ns
budget of every shift input in ``shift``. The flow itself times it free, so that its fanout is buffered and hold repair
covers the shift paths.

Bank outline
------------

The outline follows the synthesized area. It is sized for 53% utilisation,
counted as standard cells, taps and SRAMs over the core, at placement. The
victim queue holds 12 entries (``VQ_DEPTH``), the depth nearest the planned
total of cells in the accepted range of 4 to 12, so the outline was derived
again from the synthesis at that depth.

.. list-table:: Area at placement, ``VQ_DEPTH`` 12
   :header-rows: 1

   * - item
     - um2
   * - synthesized standard cells (17,531 cells)
     - 2,316
   * - scan flops in place of plain flops (2,861 x 0.073)
     - 209
   * - taps and end caps
     - 34
   * - standard cells at placement, before repair
     - 2,559
   * - four SRAMs, 16.72 x 42.0 um each
     - 2,809
   * - sum
     - 5,368
   * - core at 53%
     - 10,128

The width is set by the SRAM row. Two SRAM pairs face each other across pin
channels of 12.1 um (4 x 16.72 + 2 x 12.1 = 91.1 um), and the pairs stand
flush with the west and east core edges. A logic column of 13.9 um between the
pairs brings the core to 104.976 um, or 1,944 sites. A wider bank does not
fit the die: four banks and three 10 um channels already take 458 um of its
468.72 um, and narrower channels leave no rows for the clock trunk and taps.
The height follows from the area, 10,128 / 104.976 = 96.5 um, and goes to the
row-pair grid below.

The die is kept on the placement and routing grids, and so is every mirrored
copy at the top:

- width in steps of 0.432 um, a whole number of 0.054 um sites and of M3
  (0.036 um) and M5 (0.048 um) tracks;
- height in steps of 2.16 um, a whole number of row pairs (0.54 um) and of M4
  tracks (0.048 um), so that an MX copy keeps its rows and tracks in phase.

Of the two heights on that grid near 96.5 um, 97.2 um gives a core of 95.04 um
and about 53.8% before repair, and 99.36 um gives about 52.6%. We take
97.2 um, which leaves the spine 30.24 um between the bank rows, near the plan's
30 um. The die stays 468.72 x 234.36 um, as stated at RTL freeze.

.. list-table:: Bank outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 107.136 x 97.2 um (248 x 0.432, 45 x 2.16)
   * - core
     - 104.976 x 95.04 um, 1.08 um inside the die on every side
   * - core area
     - 9,977 um2
   * - utilisation at placement, planned
     - 53.8%

The bank's supply feed points for its drop analysis, where the top's M6 straps
cross its M5 straps, follow the outline: nine rows of them at 97.2 um, written
into the bank's sign-off configuration by ``tools/bank_feed_points.py``.

The SRAMs sit on the south core edge with their origins on the M4 pitch, so
that their M4 pins lie on tracks. The channels hold no rows, so no cell or tap
takes their M3 and M5 tracks from the SRAM signals.

Clock insertion
---------------

The bank's ``clk`` pin sits at the centre of its spine-facing edge. The last
stage of the bank's tree is placed by the flow's own script: a clone of a
clock gate, or a buffer of the same drive, for every group of up to 24 flops
within 12 um, and a buffer for each SRAM clock pin. The tree builder then
makes one tree of LVT buffers from the pin to those drivers. Gated flops, free
flops and SRAMs therefore end one like stage below the tree, and a clock
gate's enable loses only the gate's own delay.

The table gives the late arrival of the rising edge on the routed bank (second
route run), from the pin driven by a ``BUFx2``, as sign-off times it with the
5% late derate.

.. list-table:: Bank insertion delay, routed
   :header-rows: 1

   * - corner
     - flops, least / mean / most
     - SRAM clock pins, least / mean / most
   * - SS
     - 169.7 / 196.7 / 217.3 ps
     - 209.1 / 214.2 / 220.4 ps
   * - FF
     - 96.3 / 111.7 / 126.1 ps
     - 117.1 / 120.8 / 125.2 ps

Sign-off reads a mean arrival of 181 ps at SS and 103 ps at FF, midway between
early and late, and 41.6 ps of skew inside the bank. The plan's estimate of
150 to 200 ps inside a bank holds. At the most, 217 ps, it leaves the top
378 ps of the 595 ps cap for its root buffer, trunk, H-tree and tap, against
the plan's estimate of about 320 ps.

The bank's own timing views carry its tree from a pin with an ideal edge and
no derate, as the top's own tree and derates are added there: 99.9 to
144.8 ps at SS, 73.9 to 104.6 ps at TT and 59.1 to 81.6 ps at FF (the
views' shortest and longest clock tree paths). The top's flow and sign-off
read the same models written with the slew that the top's tree gives at the
bank's first clock buffer (32, 27 and 23 ps at SS, TT and FF), which makes
every arc from ``clk`` about 10 ps later at SS. The SRAM figures rest on the
SRAM's typical-only model.
