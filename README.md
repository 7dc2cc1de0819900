# Mikeno-L2F

Mikeno-L2F holds the tags of a phone cluster's 1 MB, 8-way L2 and the flush
engine that takes the cluster out of coherence before it powers down. The
tags sit in eight identical bank partitions (`l2f_bank`, 256 sets of 8 ways
in four 256x64 SRAMs each) around a horizontal spine of top logic
(`l2f_top`). A flush walks every set of every bank, sends every dirty line to
the L2 data banks through a credit-based writeback port and invalidates every
line, while the interconnect keeps snooping. The block is built in ASAP7 at
one clock of 941 ps (1.0625 GHz).

![Routed top level](runs/l2f_top_repair_4.png)

The picture shows the routed top of release 1.4 (run `l2f_top_repair_4`,
after its ECO rounds): the eight banks as hard blocks, south row R0 and
north row MX, with the top's logic in the spine between them.

## Release 1.4

Release 1.4 orders snoop answers that carry data after the updates that
they reflect. The L2 control writes an updated line's data when it has the
`UPDATED`, and an `UPDATED` can wait in its bank behind a `FILLED` that
waits for a credit:

- A snoop answer that carries `DataTransfer` is valid no sooner than the
  cycle after the response of every `UPDATE` of its line that the bank
  applied before the snoop's lookup. The top holds such an answer while the
  bank owes the response of an `UPDATE` of the snoop's set that it took
  before the snoop left for it, or of any `UPDATE` that it took until the
  snoop's result came back.
- An `UPDATE` reaches its bank only once the bank has answered every `FILL`
  that it took before it, because that `FILLED` can wait for a snoop that
  waits for the `UPDATED`. A `FILL` of the other channel to that bank waits
  while the `UPDATE` is held. In the cycle of its release the round robin
  of the channels orders the two, so at most one such `FILL` passes it.

A snoop with no `UPDATE` of its bank in hand is answered as before, and the
flush figures do not change. The interface specification, the plan, the
integration notes and the message model (two new fault cases) state the
rules. The RTL and bench changes are patches in `eco/snoop_order`, applied
after those of release 1.3 to the same copy (`make repair-sources`), and the
top is laid out again from it in `build/l2f_top_repair` with the same make
targets and configurations as release 1.3, around the unchanged bank of
release 1.2. Release 1.3's own top is not part of this build; `make
repair-top` at commit e431b91 builds it.

**Status: signed off on the kept build; the first release run failed one
planted fault of the run's own arrangement.** The top was laid out again
from the sources of commit 4172e61 (run `l2f_top_repair_3`), and its ECO
rounds were run again on that routed database (run `l2f_top_repair_4`,
record `runs/l2f_top_repair_4.rst`). The ECO rounds give the setup checks
at the bank inputs 25 ps more uncertainty than the SDC and write the SDC
without it, because the bank's model leaves out the 5% derate of the
bank's own input path and clock. On that database and the bench of commit
d62d6ec, both configurations gave `SIGNOFF PASS` with `--record` (31
checks each), and every own check passes. The figures are under "Targets
and results".

`make release` from a clean clone of a445de6 (record
`runs/release_1_4_run_1.rst`) laid the top out beside the bank's build on
the committed in-context views of the bank (`views/in_context`), which the
bank's build equalled. Both levels' final databases and every hand-off
file came out byte for byte as the kept build's, and every recorded figure
was measured again. `l2f_bank_repair` gave `SIGNOFF PASS` as a release
run, and the own checks, the IR split and scan shift through every chain
passed. `l2f_top_repair` passed 30 checks and failed `faults` on one
planted fault that runs only in a release run (`targets_ir_bank_over`): it
reads a report of the top's ir check from an earlier run, which the
release run no longer made. Commit ed18c3a adds that run as the step
`top_ir` (`make repair-top-ir-run`). In the same folder the step and the
fault's command without the fault then passed, but the fault itself runs
only in a full release run, so release 1.4 is not yet signed off by a
release run. `signoff/pending` is empty, and `views/release_1_4` holds the
release's views.

The bench's ordering run reaches every snoop slot with the owed-update
case, and the top's mutants check catches 29 of 30 mutants (the
verification note, "Release 1.4").

## Release 1.3

Release 1.3 repairs two faults at the ports and times the scan enable in
shift:

- A flush start pulses a selected bank's `walk_start` only once every
  response that the bank owed for tag requests taken up to the start
  packet's reference cycle is valid at the port. Before, a line that a
  `FILL` or `UPDATE` had just written could be written back before its
  `FILLED` or `UPDATED`, so that the data banks read the way before the L2
  control had written it. A bank that owes nothing starts in the same cycle
  as before.
- When the previous configuration packet's response holds channel 0 and a
  tag response for channel 0 is ready, the next configuration packet waits
  one cycle. Before, configuration packets in every cycle held the channel's
  tag responses back for as long as they came.
- Both shift SDCs leave `scan_en` free, with the 2.0 ns budget of every
  shift input, where they held it at 1 by case analysis, so sign-off and
  flat timing time it in shift at SS and FF.

The interface specification, the plan and the integration notes state the
new rules (the walk start, the pacing of configuration packets, and that a
line leaves on the `wb_` port no sooner than 10 cycles after its `FILLED`
or `UPDATED`). The RTL, bench and model changes are patches in
`eco/repair`, applied after those of releases 1.1 and 1.2 to a copy
(`make repair-sources`). The top is laid out again from that copy
(`make repair-top-place`, `make repair-top`, work folder
`build/l2f_top_repair`), around the bank of release 1.2, whose layout does
not change. The configurations are `l2f_bank_repair` and `l2f_top_repair`.
Release 1.1's metal-only change (`make eco-final`) and release 1.2's top
streamed again (`make sram-cg-top`) are not part of this build; they stay in
the make files, and `make release` at commit 2ee7124 builds them.

**Status: signed off on the build of commit e5b7f4f's sources, and
replaced by release 1.4 before any release run.** On that build (run `l2f_top_repair_1`, record
`runs/l2f_top_repair_1.rst`), with the hand-off views of commit 57a420f,
release 1.3 gave `SIGNOFF PASS l2f_bank_repair` (31 checks) and
`SIGNOFF PASS l2f_top_repair` (31 checks), both with `--record`. Flat
timing of both levels in both modes, the clock report, the hold, SLVT and
floorplan shares, the IR split, the hand-off models against flat timing,
the reset check on the patched RTL and the scan shift through every chain
pass. The bank's layout and views are release 1.2's, byte for byte.
Its views stay in `views/release_1_3`.

The new bench run `ordering` fails on the release 1.2 RTL in all three of
its scenarios and passes on the repaired RTL (the verification note,
"Release 1.3"). The other eleven runs and the four bench figures (2.000,
526, 8, 2) are unchanged, coverage reads 100% of lines and branches, and the
top's mutants pass with two survivors, both in the bank's RTL.

| target | specification | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| top setup at SS, hold at FF | 941 ps, 30 and 10 ps uncertainty | +6.4 ps, +5.7 ps | +4.2 ps, +5.1 ps | `l2f_top_repair` sign-off |
| bank setup at SS, hold at FF | same | +7.7 ps, +6.2 ps | +7.7 ps, +6.2 ps (layout unchanged) | `l2f_bank_repair` sign-off |
| flat `func` setup at SS, hold at FF | same | +6.4 ps, +4.9 ps | +3.9 ps, +5.1 ps | `make repair-checks` |
| flat `shift` setup at SS, hold at FF | 10 ns, 2.0 ns outside every shift input | +7.49 ns, +5.3 ps (`scan_en` held at 1) | +4.42 ns, +5.1 ps (`scan_en` timed) | same |
| paths from `scan_en` in `shift`, flat | same | not timed | setup +4.42 ns at SS, hold +27.0 ps at FF | flat sessions of `make repair-checks`, by query |
| `walk_start` into the banks, flat | 941 ps | | setup +116.9 ps at SS, hold +109.8 ps at FF | same |
| clock insertion, skew at SS | 595 ps, 100 ps | 490.8 ps, 84.4 ps | 482.0 ps, 82.1 ps over 26,437 pins | `make repair-checks` |
| hold buffers, SLVT | 10%, 25% | 4.36%, 2.5% of the block | 4.34%, 2.6% | same |
| static IR drop, bank and top | 1.0%, 2.0% | 0.22%, 1.38% (1.60% together) | 0.22%, 1.21% (1.43% together) | sign-offs, `make repair-target-ir` |
| block power at the workload, SS | at most 142 mW | 125.2 mW | 125.3 mW | `l2f_top_repair` sign-off |
| bank power at the workload, SS | at most 16.3 mW | 14.27 mW | 14.27 mW | `l2f_bank_repair` sign-off |
| top cells at synthesis (sign-off's count) | estimate | 25,635 | 25,483 | `l2f_top_repair` sign-off |
| bench figures | 2.000, 526, 8, 2 | 2.000, 526, 8, 2 | 2.000, 526, 8, 2, with the run `ordering` | both sign-offs |
| hand-off views | LEF and Liberty of both levels | `views/release_1_2` | `views/release_1_3`, the bank's equal to release 1.2's | `make repair-handoff-commit` |

## Release 1.0

**Status: release 1.0, on commit 9522c81.** `make release` from a clean
clone of 9522c81 ran through unattended in 2 h 53 min and gave
`SIGNOFF PASS l2f_bank` (30 checks) and `SIGNOFF PASS l2f_top`
(32 checks) as release runs (record `runs/release_1_0_run_4.rst`). Every
check of the project's own passes on that build: flat timing of both levels
meets setup by 6.4 ps at SS and hold by 5.3 ps at FF, and the clock report,
the timing models and their early copies, the hold, SLVT, floorplan and IR
shares, the reset check and the scan shift through every chain of the
ECO-round netlists pass. Its hand-off LEF and Liberty equal the committed
views byte for byte. Commit 9522c81 adds early copies of the top's timing
models for hold to the build of 85509a6, and changes no RTL, constraint or
flow script. The same build was first made from cfbc7a6, where two faults of
the make files showed and were mended (commits b7b0639 and becb990). The
figures of release 1.0 come from that build (record `runs/release_1_0_run_2.rst`),
and the unattended runs on 85509a6 and 9522c81 repeated its top databases
byte for byte, its recorded figures and its views. The bank is the
signed-off bank of run `l2f_bank_route_5`, whose views and recorded figures
every clean build gives unchanged.

## Release 1.1

Release 1.1 adds `STATUS` bit 5, writeback sent: it is set from the cycle
after `wb_valid` is high at the port, held, and cleared by a `STATUS` write
with bit 5 set two cycles before that write's `CFG_OK` (the interface
specification, "Configuration registers"). Release 1.0 reads the bit as 0.
The change is made in the metal layers of the routed top of release 1.0 with
15 of its 250 spare cells (`flow/l2f_top/wb_sent.py`), and the RTL, model and
bench changes are patches in `eco/wb_sent` that make applies to a copy.
Chain 8 is one flop longer (1,739), and the hand-off LEF is release 1.0's.

**Status: signed off on the build of commit 80c722f and by one
uninterrupted release run on c35a4a8.** On a clean build of the
committed sources, whose release 1.0 databases equal
`l2f_top_release_1_0_run_4`'s byte for byte, the change gave
`SIGNOFF PASS l2f_top_wb_sent` (32 checks), beside `SIGNOFF PASS l2f_top`
and `SIGNOFF PASS l2f_bank`, all with `--record` (record
`runs/l2f_top_wb_sent_1.rst`). The first `make release`, from a clean
checkout of 4fed4d6, failed one planted fault of the change whose input the
flow had not copied; commit 7637121 adds the copy (record
`runs/release_1_1_run_1.rst`). `make release` from a clean checkout of
c35a4a8 then ran through in 4 h 16 min with exit 0 and gave
`SIGNOFF PASS l2f_bank`, `SIGNOFF PASS l2f_top` and
`SIGNOFF PASS l2f_top_wb_sent` as release runs, with every own check, scan
shift and DRC window count passing and every figure in the table below
again (record `runs/release_1_1_run_2.rst`). Its top databases and every
hand-off file of both releases have the committed sums; the bank's final
database took the other of the two sums that builds of the same sources
have given it (open items).

| target | specification | release 1.1 | run |
|---|---|---|---|
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (`frozen`: base layers, placement, ports, pins, outline, clock tree but the new sink, and V5 to M9 unchanged) | `l2f_top_wb_sent_1` |
| nets routed again | those the change names | 32, on M2 to M5 | same |
| setup at SS, hold | 941 ps, 30 and 10 ps uncertainty | sign-off +6.4 ps, +5.7 ps in both modes | same |
| flat timing | same | `func` setup +6.4 ps at SS, hold +5.5 ps at FF; `shift` +7.49 ns, +5.7 ps | `make eco-checks` |
| clock insertion, skew | 595 ps, 100 ps | 490.8 ps at SS, skew 84.3 ps over 26,412 pins with the new sink | same |
| hold buffers, SLVT | 10%, 25% | 4.51% and 1.4% of the top | same |
| static IR drop | 2.0% at the top | 1.18% `VDD`, 1.40% `VSS` | sign-off |
| scan shift | every chain, none inverted | passes, chain 8 at 1,739 | `make eco-check-scan` |
| bench figures | as release 1.0 | 2.000, 526, 8, 2, with 11 runs and 100% coverage | sign-off |
| top LEF | release 1.0's | equal byte for byte | `make eco-handoff` |
| DRC of the change's windows | every window that holds a changed net judged | 0 violations; 44 of 44 windows judged by the sign-off run and `--seed 7` | `make eco-drc-windows` |

## Release 1.2

Release 1.2 gates each bank SRAM's clock, for power at the same function,
clock, outline and abstract. Each SRAM's `BUFx8` clock buffer is replaced by
a clock gate (`ICGx5`) on the same input net, enabled by an early superset
of the SRAM's `ce_in` built from registers, as a scripted placement change
on the routed bank of release 1.0 (`flow/l2f_bank/sram_cg.py`, variant
`sram_cg`). The RTL change is a patch in `eco/sram_cg`, applied after the
release 1.1 patches, with an assertion that the gate is open whenever
`ce_in` is high. The top is release 1.1's routed database, unchanged, around
the new bank. The saving rests on the kit's SRAM model, which charges every
clock edge whether the SRAM is enabled or not, so an SRAM that gates its own
clock would give less. The fixed 2.0 mW that the limits add for each SRAM
is unchanged.

**Status: signed off on the build of commit 6cf1858, not yet by a release
run.** On a clean build of the committed sources on a new machine,
release 1.2 gave `SIGNOFF PASS l2f_bank_sram_cg` (31 checks) and
`SIGNOFF PASS l2f_top_sram_cg` (32 checks), both with `--record`,
and every own check passed (record `runs/l2f_sram_cg_1.rst`). `make release`
of release 1.2 has not been run yet. Open items of release 1.2:

- The layout script routes the 52 changed nets with every other net held,
  but sign-off found 27 corner and line-end spacing markers against held
  wiring there. The script's repair stage, a detailed route of the spliced
  database, clears them and touches 25 held nets, mostly with patches, and
  moves three wires, one of them the bank's clock root net `clknet_0_clk`.
  Timing, clocks and `frozen` pass on the result, and the 25 nets are
  counted in `nets_rerouted`, but they were not held.
- Sign-off's `drc` and six further seeds judged 34 of the 54 bank windows
  that hold a wire of a changed net (all clean). The other 20 lie in the
  SRAM row (y under 40 um), which the draws seldom take: seeds 5 and 6 added
  one window. They have not been judged (`make sram-cg-drc-windows`).
- The bank's hold at FF falls from +9.8 to +6.2 ps, on the paths into
  SRAM 0, and flat hold of the block from +5.5 to +4.9 ps.
- The top's planted fault `targets_ir_bank_over`, which runs only in a
  release run, was mended after the recorded runs (it now names the bank's
  configuration) and was seen to fail and pass by hand; no release run has
  judged it yet.

| target | specification | release 1.0 or 1.1 | release 1.2 | run |
|---|---|---|---|---|
| bank power at the workload, SS | at most 16.3 mW | 23.36 mW | 14.27 mW | `l2f_bank_sram_cg` sign-off |
| block power at the workload, SS | at most 142 mW | 198.0 mW | 125.2 mW | `l2f_top_sram_cg` sign-off |
| duty of `ce_in`, of the gate's enable | | 28.2% and 20.8% (SRAM 0, others) | 28.3% and 20.9% | `make sram-cg-duty` |
| bank setup at SS, hold at FF | 941 ps | +7.8 ps, +9.8 ps | +7.7 ps, +6.2 ps | `l2f_bank_sram_cg` sign-off |
| top setup at SS, hold at FF | 941 ps | +6.4 ps, +5.7 ps | +6.4 ps, +5.7 ps | `l2f_top_sram_cg` sign-off |
| flat `func` setup at SS, hold at FF | 941 ps | +6.4 ps, +5.5 ps | +6.4 ps, +4.9 ps | `make sram-cg-checks` |
| flat `shift` setup at SS, hold at FF | 10 ns | +7.49 ns, +5.7 ps | +7.49 ns, +5.3 ps | same |
| clock insertion, skew at SS | 595 ps, 100 ps | 490.8 ps, 84.3 ps | 490.8 ps, 84.4 ps over 26,412 pins | same |
| hold buffers, SLVT | 10%, 25% | 4.36%, 2.5% of the block | 4.36%, 2.5% | same |
| static IR drop, bank and top | 1.0%, 2.0% | 0.33%, 1.40% | 0.22%, 1.38% (1.60% together) | sign-offs, `make sram-cg-target-ir` |
| bank cells added, removed, moved, resized | gates and buffers only | | 13, 4, 0, 0 (`frozen` passes) | same |
| top cells and nets changed | 0 | | 0 (`frozen` keeps every layer) | `l2f_top_sram_cg` sign-off |
| bank model arcs against release 1.0 | within 2 ps | | +0.67 ps at most | `make sram-cg-interface` |
| bank LEF | release 1.0's but the first line | | equal | same |
| bench figures | as release 1.1 | 2.000, 526, 8, 2 | 2.000, 526, 8, 2 | both sign-offs |

| release | change | commit |
|---|---|---|
| 1.0 | the block | 9522c81 |
| 1.1 | `STATUS` bit 5, writeback sent, in the top's metal layers | c35a4a8 |
| 1.2 | SRAM clock gates in the bank, as a placement change | 6cf1858, not yet released |
| 1.3 | flush start after owed responses, channel 0 pacing, `scan_en` timed in shift; top laid out again | signed off on the build of e5b7f4f (views 57a420f), replaced by 1.4 before a release run |
| 1.4 | data-carrying snoop answers after the `UPDATED` they reflect, `UPDATE` held while a `FILL` is owed; top laid out again | signed off on the kept build of d62d6ec (run `l2f_top_repair_4`); release run on a445de6 failed one planted fault, mended in ed18c3a |

## Targets and results

These are the figures of release 1.4. Each names the run that made it:
`l2f_top_repair_4` is the top laid out again after its ECO rounds, around
the eight banks of release 1.2, and `release_1_4_run_1` is the release run
from a clean checkout of a445de6, which rebuilt both final databases byte
for byte and gave every figure again. Sign-off figures are the `signoff` command's, with extracted
parasitics; flat figures are the project's own scripts on the same
extraction of both levels. Paths through the SRAMs rest on its
typical-only model, with a 10% derate, and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 941 ps at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | sign-off: setup +7.7 ps at SS, hold +6.2 ps at FF, no pin over the 150 ps slew limit | `l2f_bank_repair` sign-off |
| clock, top | same | sign-off: setup +4.5 ps at SS, hold +7.0 ps at FF, met in both modes at SS, TT and FF, no pin over the 150 ps slew limit | `l2f_top_repair` sign-off |
| flat timing, both levels | same, with each level's extracted parasitics | `func` setup +4.5 ps at SS, hold +6.2 ps at FF; `shift` setup met by 4.33 ns, hold +6.2 ps at FF | `make repair-checks` |
| port budgets | requests 376 ps, writebacks 424 ps, snoops 471 ps | in the SDC from the mean clock arrival; `sdc` and `constrained` pass; every port row of the integration notes with its measured slack (worst port setup +18.7 ps at SS on `req1_data[57]`, hold +12.3 ps at FF on `req0_data[57]`) | `make port-slack` on `l2f_top_repair_4` |
| clock insertion | at most 595 ps | flat: 471.3 ps at SS, 300.0 ps at FF | `make repair-checks` |
| clock skew | at most 100 ps | flat: 67.2 ps at SS, 41.4 ps at FF over 26,857 flop and SRAM clock pins | same |
| hold buffers | under 10% of cell area | 4.25% of the whole block, 3.86% of the top's own | same |
| SLVT cells | at most 25% | 2.5% of the block's cells | same |
| partition utilisation | 53% | 54.4% of the 9,977 um2 core (53 +- 2 checked) | same |
| channels between partitions | at most 12 um | 9.936 um | same |
| static IR drop | 3% per rail (top 2.0%, bank 1.0%) | bank 0.22% `VDD`, 0.19% `VSS`; top 0.79% `VDD`, 0.90% `VSS`; together at most 1.118% | sign-off of both levels, `make repair-target-ir` |
| power at the workload, SS | release 1.2's goals: block at most 142 mW, bank at most 16.3 mW | block 126.5 mW, bank 14.27 mW | sign-off of both levels |
| cells, bank | about 20,000 | 17,528 at synthesis, with 2,861 flops and 4 SRAMs (`VQ_DEPTH` 12); release 1.2 added 13 cells and removed 4 | `l2f_bank_route_5`, `l2f_sram_cg_1` |
| cells, top's own | about 14,000 | 29,636 at synthesis, 26,430 without buffers and ties, 3,937 flops | `l2f_top_repair` sign-off |
| cells, block | about 174,000 | about 169,860 (8 x 17,528 + 29,636) | synthesis |
| SRAMs | 32 | 32 | |
| die | at most 109,850 um2 | 468.72 x 234.36 um, 109,849 um2 (`goals` passes) | `l2f_top_repair` sign-off |
| flush throughput | 2.0 cycles per line | 2.000 (also at `VQ_DEPTH` 4 and 8) | bench `test=workload`, `make bench-depths` |
| clean sweep | at most 544 cycles | 526 | bench `test=clean_sweep` |
| snoop latency, farthest bank | at most 9 cycles | 8 | bench `test=snoop_latency` |
| credit to request | at most 2 cycles | 2 | bench `test=credit` |
| sign-off, bank | SIGNOFF PASS | SIGNOFF PASS as a release run, 31 checks; figures recorded in `runs/signoff.csv` | `release_1_4_run_1` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS with `--record`, 31 checks, DRC on the windows that the command draws; mutants 29 of 30; figures recorded in `runs/signoff.csv`. As a release run, 30 checks passed and `faults` failed on `targets_ir_bank_over` (mended in ed18c3a, not yet run again) | `l2f_top_repair_4`, `release_1_4_run_1` |

The bench figures come from the sign-off runs of both levels, with 12
victim queue entries, and CI gives the same four. The top's own logic is
above its estimate. At route 5's synthesis its writeback buffer (11,378
cells) and snoop distribution (7,745) held most of the difference, in the
comparators of the snoop search, the victim intake and the sent list, and
the buffer's four picks, and releases 1.3 and 1.4 add the owed-response
and snoop ordering logic. The bank comes in under its estimate.

The figures of release 1.0 are in its release run records
(`runs/release_1_0_run_2.rst`, `runs/release_1_0_run_4.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/l2f_ref_pkg.sv` | self-checking top-level testbench, memory-system model and reference model |
| `model/murphi/` | protocol models of the victim messages and of the bank pipeline |
| `designs/` | design descriptions of both levels for the sign-off command |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow scripts: `lib/` shared, `l2f_bank/` and `l2f_top/` per level |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `tests/` | reset and scan checks, planted faults, CI check lists |
| `tools/` | floorplan check, cell counts, layout pictures, target scripts |
| `doc/` | specification, interface, protocol models, budgets, floorplan, integration notes, design review, verification |
| `runs/` | run table, run records and layout pictures |
| `views/` | hand-off LEF and Liberty of both levels (the top's Liberty with early copies for hold) and the manifest of every hand-off file, written by `make handoff-commit`; in `views/in_context`, copies of the Liberty and LEF of the bank's in-context views of releases 1.0 and 1.2, written by `make in-context-commit` from a build of the bank |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD,
Yosys (with its built-in SystemVerilog reader), Verilator, Icarus Verilog,
KLayout, and GNU make. `make model` also needs Debian's `rumur`. `.ci/run`
installs the Debian packages it uses.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks (below); the test command |
| `make model` | the two protocol models with rumur (outside CI, about five minutes) |
| `make bank-final`, `make top-final` | each level to GDS; `make bank-place` and the like stop earlier |
| `make bank-eco`, `make top-eco` | ECO on a routed level with its own extraction, written as the `eco` variant (the bank one round; the top a second round, after extracting again, while a corner's worst slack is under 2 ps); both levels are signed off, modelled and handed off from their `eco` variants; the top's GDS merge, the only step that reads the bank's GDS, is `make top-eco-final` |
| `make parasitics-compare` | the 20 worst setup and hold endpoints of each level, timed with extraction and with the placement estimate |
| `make bank-abstract` | the bank's own LEF and Liberty views, one corner a session, with an ideal edge at `clk`; the top's flow and sign-off read models written the same way with the clock slew of the top's tree at the bank's first buffer (`build/l2f_bank/views_context`) |
| `make bank-signoff`, `make top-signoff` | the `signoff` command on each level |
| `make check-floorplan` | floorplan and scan targets of the placed bank |
| `make check-reset-x`, `make check-scan-final` | four-state reset check, scan shift through every chain of each level's ECO-round netlist (`make check-scan` takes the newest netlist of the base variant) |
| `make targets` | flat timing, clock report and the other targets that the sign-off command does not measure |
| `make check-model` | each level's Liberty models at SS and FF against flat timing of the level with its parasitics, and the top's early copies against the earliest arrivals (`check-model-bank`, `check-model-top` for one level) |
| `make bank-clock-slew` | the clock slew and arrival at each bank's first clock buffer from flat timing at SS and FF, a reading that the bank's in-context models for the top are written with |
| `make targets-extract-bank`, `make targets-extract-top` | each level's final netlist and one extraction of its final database, laid out as a sign-off run under `build/targets/extracted`, for the planted faults that sign-off's `faults` check runs |
| `make handoff` | the hand-off views of both levels into `build/handoff` from the final databases: GDS, LEF, Liberty at SS, TT and FF (the top's also as early copies for hold), SPEF at SS and FF, netlists with and without supply pins, the top's DEF and SDC copies, and a manifest of SHA-256 sums |
| `make handoff-commit` | copies the LEF, Liberty and manifest of a hand-off build into `views/` |
| `make bench-depths` | the workload at `VQ_DEPTH` 4 and 8 |
| `make eco-sources`, `make eco-synth` | release 1.1: the patches of `eco/wb_sent` applied to a copy of the RTL, model and bench (`build/eco/wb_sent/src`), and the patched RTL's synthesis, the reference for equivalence |
| `make eco-layout`, `make eco-final` | release 1.1's metal-only change on the routed top of release 1.0, as the `wb_sent` variant, and the flow's finish steps on it |
| `make eco-drc-windows` | release 1.1: sign-off's `drc` with `--seed 7` beside the change's sign-off run, and a count that fails unless every window holding a wire of a changed net was judged |
| `make eco-signoff`, `make eco-own`, `make eco-handoff` | release 1.1's sign-off configuration (`signoff/l2f_top_wb_sent.toml`), its own checks (flat timing, clock report, shares, reset, models, scan shift) and its hand-off views (`build/handoff_wb_sent`, committed by `make eco-handoff-commit` to `views/release_1_1`) |
| `make sram-cg-sources`, `make sram-cg-synth` | release 1.2: the patch of `eco/sram_cg` applied after release 1.1's to a copy (`build/eco/sram_cg/src`), and the patched bank's synthesis, the reference for equivalence |
| `make duty-release-1-1`, `make sram-cg-duty` | the duty of each SRAM's `ce_in` and of its gate's enable over the workload run, with the saving that they predict |
| `make sram-cg-layout`, `make sram-cg-final` | release 1.2's placement change on the routed bank of release 1.0, as the `sram_cg` variant, and the flow's finish steps on it |
| `make sram-cg-top`, `make sram-cg-handoff` | the new bank's views, release 1.1's top streamed again with the new bank's GDS, and the hand-off of release 1.2 (`build/handoff_sram_cg`, committed by `make sram-cg-handoff-commit` to `views/release_1_2`) |
| `make sram-cg-interface` | every arc of the new bank's models against release 1.0's, and its LEF apart from the first line |
| `make sram-cg-bank-signoff`, `make sram-cg-top-signoff`, `make sram-cg-own`, `make sram-cg-drc-windows` | release 1.2's two configurations, its own checks, and sign-off's `drc` with further seeds until every bank window holding a changed net is judged |
| `make repair-sources` | release 1.4: the patches of `eco/repair` (release 1.3) and `eco/snoop_order` applied after those of releases 1.1 and 1.2 to a copy (`build/eco/repair/src`) |
| `make repair-top-place`, `make repair-top-route`, `make repair-top-odb`, `make repair-top` | release 1.4's top from the patched RTL in `build/l2f_top_repair`: to placement on the committed release 1.2 bank views, to routing on release 1.0's in-context bank views, its ECO rounds on release 1.2's in-context views (`repair-top-odb` stops before the GDS merge); `REPAIR_TREE_VIEWS` and `REPAIR_ECO_VIEWS` name other copies of those views |
| `make in-context-commit`, `make in-context-check` | the Liberty and LEF of both in-context bank views copied from the build into `views/in_context`, and a compare that fails unless the build equals those copies byte for byte |
| `make restore-dates` | dates each tracked file by its last commit, for a new checkout beside a kept build folder, so that the rules that compare dates rebuild only what changed |
| `make repair-handoff`, `make repair-bank-signoff`, `make repair-top-signoff`, `make repair-own` | release 1.4's hand-off (`build/handoff_repair`, committed by `make repair-handoff-commit` to `views/release_1_4`), its two configurations and its own checks (flat timing, clock report, shares, reset, models, scan shift) |
| `make signoff` | release 1.4 from a clean checkout: release 1.0's bank with its ECO round and release 1.2's clock gates on it, then the new top, the hand-off, both sign-offs and the own checks (`make signoff-repair`) |
| `make release` | release 1.4 from a clean checkout, as `make signoff` but with both configurations as release runs (`tools/release.sh`): the bank of releases 1.0 and 1.2 is built without being signed off again, and beside it the top is laid out to the end of its ECO rounds on the committed in-context views, which the bank's build must then equal; the bank is signed off while the top's GDS, extraction and hand-off are made, then the top with the own checks; both runs compare with the committed record; the committed views of release 1.4 are replaced by the build's (each change named in `build/release/views_changed.txt`), and steps, times and verdicts go to `build/release`; at commit 2ee7124 it is release 1.2's |

`make test` runs three lists side by side, all on the release 1.4 sources:

- `signoff lock`, `signoff run --only lock,design,bench,coverage` and
  `--only mutants` on `l2f_bank_repair`, and the four-state reset check on
  the patched RTL;
- `signoff run --only lock,design,bench,coverage` and `--only mutants` on
  `l2f_top_repair`;
- the flow: the bank through global placement, `signoff run --early` on it,
  the floorplan check on it, and the top's synthesis of the patched RTL
  against views of that bank with `signoff run --early` on the top's
  netlist.

It ends with a line `N passed, N failed`. On a clean clone of commit
77f86f4 it passed 12 of 12 in 47 minutes with an empty HOME, beside a
12-thread layout run on the same machine.

## Testbench

The self-checking testbench (`tb/l2f_tb.sv`, with the patches of releases
1.1, 1.3 and 1.4 its twelve runs) checks every response, snoop answer and
writeback of its runs against the reference model and a model
of the rest of the memory system, at the top's ports and in the bank's
sign-off alike. The verification note, `doc/verification.rst`, gives the rules
that each run holds at the ports, the pick check, the figures at each victim
queue depth and the mutant scores, with every surviving mutant and its reason
under Mutants.

## Open items

`signoff/pending` is empty. These are open or were not checked:

- Release 1.4's release run on a445de6 failed the planted fault
  `targets_ir_bank_over` in the top's configuration, because no earlier run
  had written the top's ir report that it reads (`runs/release_1_4_run_1.rst`).
  Commit ed18c3a adds the step that writes it, and no release run has run
  since, so release 1.4 is signed off on the kept build only. Releases 1.2
  and 1.3 had no release run of their own. The release run of release 1.4
  rebuilds release 1.2's bank and signs it off as `l2f_bank_repair`.
- The release run's clone had no copy of the locked limits beside it, so
  its two sign-off runs did not compare `lock`. A release run must start
  with them in place.
- A snoop answer with `DataTransfer` also waits for every `UPDATE` that its
  bank takes while the snoop's lookup is in progress, whatever the set
  (design review J1). With `UPDATE` packets to four other sets of the bank
  taken in that window, a `READ_SHARED` was answered 16 cycles after
  acceptance, and a later snoop to an idle bank waited behind it. The
  interface states the wait, and the a+7 figure and the 9-cycle limit hold
  while the bank takes no request during the snoop's flight. A compare of
  each such `UPDATE` with the snoop's set would remove the wait; it is not
  in release 1.4.
- The timing models of both levels are written in `func`, where `scan_en`
  is held at 0, so they carry no check on `scan_en`. The top's shift
  sign-off therefore times `scan_en` only to the top's own flops, and only
  flat timing reaches the banks' scan flops, clock gates and SRAM enables;
  no shift-mode model is handed off. The bank's 2.0 ns outside its pin and
  the top's 2.0 ns outside its port leave the top's distribution delay to
  neither budget.
- `walk_start` now passes the few gates of the sequencer's start count, so
  its arrival at the bank pins counts against the 455 ps that the bank
  budgets outside for it. At the top's placement it arrived at 464 ps with
  an ideal clock, over that budget. On the routed release 1.3, flat timing
  meets the path with 116.9 ps of setup slack at SS, since the bank's
  walker leaves time behind its pin; the bank's own sign-off still assumes
  the budget.
- No bench case holds a response in a landing register behind a malformed
  request, and the writeback order check has no directed case for an
  `UPDATE` of a line that is already dirty.
- Release 1.2: the items in its status paragraph above (held nets that the
  layout script's repair touches, 20 bank DRC windows not judged, no release
  run yet).
- The bank's final database (`l2f_bank` ECO round) is not repeatable byte
  for byte: builds of the same sources have given it two sums of the same
  size, first differing at global route, while its DEF, netlist, SPEF
  (but for its date line) and hand-off files repeat and the top's
  databases repeat (`runs/release_1_1_run_2.rst`, "Byte for byte"). The
  cause has not been found.
- A `SIGNOFF FAIL` in the release run's `change_signoff` step exits 0 there
  (the exit is that of the pipe that prints the run); the release run reads
  the three verdicts at its end and exits 1 on a failure.
- The hand-off GDS and SPEF files are now written without dates, so their
  sums repeat between builds. The flow's own GDS files, which the manifest
  names among its sources, still carry their dates.
- The DRC check runs the deck on 226 of the top's 1,128 windows, as the
  sign-off command draws them; the other windows have not been checked. For
  release 1.1, the change's sign-off run and a `drc` run with `--seed 7`
  (`make eco-drc-windows`) together judged all 44 windows that hold a wire
  of a changed net (`runs/l2f_top_wb_sent_1.rst`, "DRC windows").
- The release 1.1 layout holds 23 keep-outs where sign-off found the router
  blind to corner and line-end spacing against held wiring. They are spots
  of earlier routes, so another start database could need others.
- OpenSTA's `write_timing_model` gives one clock-to-output table per arc,
  the late one, and adds the driver's delay over the SDC's output load on
  top of an arrival already taken with it. Each of the top's clock-to-output
  tables is therefore moved to flat timing at the SDC's 4 fF, the latest
  arrival in the models and the earliest in their early copies for hold
  (flat timing's earliest arrivals lie up to 35.5 ps at SS and 21.1 ps at FF
  under the late tables in release 1.0's build, 34.3 and 20.1 ps in
  release 1.4). Around that load the tables keep the
  driver's own slope and leave out a long last wire (`scan_out[8]`,
  `wb_data[0]`). The bank's models have no early copy.
- The top's models and their early copies are written from the same flat
  timing that `make check-model-top` compares them with, so that check passes
  within 0.1 ps by construction and shows only that the model holds what flat
  timing gives; it fails on a planted 20 ps shift. The bank's own models
  (ideal edge at `clk`) pass the same check within 3.2 ps at SS.
- The top's flow and sign-off read the bank's in-context models, written
  with the mean clock slew that the top's tree gives at the banks' first
  buffer (32 ps at SS). Across the eight banks that slew runs from 28.0 to
  40.9 ps at SS (`make bank-clock-slew`, release 1.0's build), so a bank at the
  ends of that range is timed a few picoseconds off on the models; flat
  timing reads each bank at its own slew.
- The top's ECO round routes 67 nets again in about 15 minutes, because the
  detailed router's first passes still sweep the whole die.
- The bank's minimum input delay stays 0. Flat hold at FF reads +6.2 ps in
  release 1.4 (+5.3 ps in release 1.0), which leaves little room to raise
  it.
- The top's tree stage puts a buffer in front of every pin under its 16 ps
  hold margin once the capped repair stops (1,729 in release 1.0's build);
  pins with under 40 ps of setup slack are left alone.
- The top's flow times the bank models without the bank's 5% derate on
  their setup and hold checks (up to 19 ps at SS); flat timing covers them.
  The ECO rounds of release 1.4 give the bank inputs 25 ps more setup
  uncertainty for it, a flat allowance rather than the derate per path.
- The hold share script cross-checks the database's hold buffers against the
  base variant's logs only, so the 5 hold buffers of the top's ECO round and
  the bank's traded ones are counted from the database but not from a log.
- Mutants that survive the bench, each with its reason, are listed in the
  verification note, under Mutants.
- The scan shift simulation takes 184 s for the bank and 405 s for the top
  on release 1.3's netlists, whose bank has release 1.2's SRAM clock gates
  (58 s and 188 s in `l2f_top_release_1_0_run_4`), both over the 2-minute
  aim. Their time-outs were 150 s and 300 s, which both missed, and are now
  600 s and 1,200 s.
