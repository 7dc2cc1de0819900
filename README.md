# Mikeno-L2F

Mikeno-L2F holds the tags of a phone cluster's 1 MB, 8-way L2 and the flush
engine that takes the cluster out of coherence before it powers down. The
tags sit in eight identical bank partitions (`l2f_bank`, 256 sets of 8 ways
in four 256x64 SRAMs each) around a horizontal spine of top logic
(`l2f_top`). A flush walks every set of every bank, sends every dirty line to
the L2 data banks through a credit-based writeback port and invalidates every
line, while the interconnect keeps snooping. The block is built in ASAP7 at
one clock of 941 ps (1.0625 GHz).

![Routed top level](runs/l2f_top_final.png)

The picture shows the routed top of run `l2f_top_route_5` after its ECO
round: the eight banks as hard blocks, south row R0 and north row MX, with
the top's logic in the spine between them.

**Status: signed off, not released.** Both levels pass sign-off in full runs
with `--record` on commit f84b3a9: `SIGNOFF PASS l2f_bank` (run
`l2f_bank_route_5`, setup +7.8 ps at SS, hold +9.8 ps at FF) and
`SIGNOFF PASS l2f_top` (run `l2f_top_route_5` with its ECO round, setup
+8.1 ps at SS, hold +5.2 ps). Flat timing of the pair meets setup by 7.8 ps
at SS and hold by 5.1 ps at FF, and every target that the sign-off command
does not measure passes (`make targets` on the two sign-off runs of
f84b3a9). The release run was made on commit d79e513 (`make release` from a
clean checkout, run record `runs/release_1_0.rst`), and release 1.0 is not
stated:

- The bank came out of the clean build byte for byte as the signed-off one,
  and `signoff run --release` passes on it (`SIGNOFF PASS l2f_bank`, 30
  checks).
- The clean build of the top is a different layout from route 5, since it is
  placed on the signed-off bank's models from the start. After its ECO
  round it leaves 15 leaf clock buffers over the 150 ps slew limit (175.5 ps
  at SS) behind one tree net, so it is not signed off.
- `signoff run --release` on the signed-off databases passes every check at
  the bank and every check but `faults` at the top: the project's own check
  of the top's timing models against flat timing fails before its fault is
  planted, by up to 10.6 ps against its 5 ps tolerance.

Both stand in `signoff/pending`. The committed hand-off views are those of
the signed-off databases.

The RTL moved after its freeze at cf83033, each change with its reason: the
victim queue at 12 entries for size, the writeback buffer's pick registered
from the next state for the credit path, and the constant response bits for
the `rtl` check.

## Targets and results

Each figure names the run that made it. Sign-off figures are the `signoff`
command's, with extracted parasitics; flow figures are the flow's own final
report, on the same extraction. Paths through the SRAMs rest on its
typical-only model, with a 10% derate, and are estimates. Rows marked
"8 entries" come from the last runs before the victim queue grew and are not
yet measured again.

| target | specification | measured | run |
|---|---|---|---|
| clock, bank | 941 ps at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | sign-off: setup +7.8 ps at SS, hold +9.8 ps at FF, no pin over the 150 ps slew limit | `l2f_bank_route_5` |
| clock, top | same | sign-off: setup +8.1 ps at SS, hold met at FF in both modes, no pin over the 150 ps slew limit, no clock pin over 60 ps at TT | `l2f_top_route_5` with its ECO round |
| flat timing, both levels | same, with each level's extracted parasitics | `func` setup +7.8 ps at SS, +19.1 ps on the worst path through a bank's pins; hold +5.1 ps at FF; `shift` met | `make flat-timing` on route 5's ECO round and the bank of route 5 |
| port budgets | requests 376 ps, writebacks 424 ps, snoops 471 ps | in the SDC from the mean clock arrival; `sdc` and `constrained` pass; every port row of the integration notes with its measured slack (worst port setup +33.3 ps at SS, hold +18.3 ps at FF) | `l2f_bank_route_5`, `l2f_top_route_5` with its ECO round, `make port-slack` |
| clock insertion | at most 595 ps | flat: 474.2 ps at SS, 309.2 ps at FF | `make clock-report` on route 5's ECO round |
| clock skew | at most 100 ps | flat: 83.4 ps at SS, 55.3 ps at FF over 26,411 flop and SRAM clock pins, the pick registers' 34 ps of useful skew included | same |
| hold buffers | under 10% of cell area | 4.37% of the whole block, 4.57% of the top's own | `make target-hold` on route 5's ECO round |
| SLVT cells | at most 25% | 2.5% of the block's cells | `make target-slvt` on route 5's ECO round |
| partition utilisation | 53% | 54.4% of the 9,977 um2 core at placement (53 +- 2 checked) | `make check-floorplan`, `l2f_bank_route_3` |
| channels between partitions | at most 12 um | 9.936 um | `make target-floorplan` on route 5's ECO round |
| static IR drop | 3% per rail (top 2.0%, bank 1.0%) | bank 0.33% on each rail; top 1.00% `VDD`, 1.14% `VSS`; together at most 1.473% | `l2f_bank_route_5`, `l2f_top_route_5` with its ECO round, `make target-ir` |
| cells, bank | about 20,000 | 17,528 at synthesis, with 2,861 flops and 4 SRAMs (`VQ_DEPTH` 12) | `l2f_bank_route_5` |
| cells, top's own | about 14,000 | 25,350 at synthesis | `l2f_top_route_5` |
| cells, block | about 174,000 | about 165,600 (8 x 17,528 + 25,350) | synthesis |
| SRAMs | 32 | 32 | |
| die | at most 109,850 um2 | 468.72 x 234.36 um, 109,849 um2 (`goals` passes) | `l2f_top_route_5` |
| flush throughput | 2.0 cycles per line | 2.000 (also at `VQ_DEPTH` 4 and 8) | bench `test=workload`, `make bench-depths` |
| clean sweep | at most 544 cycles | 526 | bench `test=clean_sweep` |
| snoop latency, farthest bank | at most 9 cycles | 8 | bench `test=snoop_latency` |
| credit to request | at most 2 cycles | 2 | bench `test=credit` |
| sign-off, bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on commit f84b3a9; figures recorded in `runs/signoff.csv` | `l2f_bank_route_5` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, on commit f84b3a9, DRC on 226 of the 1,128 windows; power 198.0 mW at the bench's workload; figures recorded in `runs/signoff.csv` | `l2f_top_route_5` with its ECO round |

The bench figures come from the sign-off runs of both levels on commit
f84b3a9 with 12 victim queue entries, and CI gives the same four. The top's own logic is
above its estimate. Its writeback buffer (11,378 cells) and snoop
distribution (7,745) hold most of the difference, in the comparators of the
snoop search, the victim intake and the sent list, and the buffer's four
picks. The bank comes in under its estimate.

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
| `doc/` | specification, interface, protocol models, budgets, floorplan, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `views/` | hand-off LEF and Liberty of both levels and the manifest of every hand-off file, written by `make handoff-commit` |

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
| `make bank-eco`, `make top-eco` | one ECO round on a routed level with its own extraction, written as the `eco` variant; both levels are signed off, modelled and handed off from their `eco` variants |
| `make parasitics-compare` | the 20 worst setup and hold endpoints of each level, timed with extraction and with the placement estimate |
| `make bank-abstract` | the bank's LEF and Liberty views for the top, one corner a session |
| `make bank-signoff`, `make top-signoff` | the `signoff` command on each level |
| `make check-floorplan` | floorplan and scan targets of the placed bank |
| `make check-reset-x`, `make check-scan` | four-state reset check, scan shift through every chain |
| `make targets` | flat timing, clock report and the other targets that the sign-off command does not measure |
| `make check-model` | each level's Liberty models at SS and FF against flat timing of the level with its parasitics (`check-model-bank`, `check-model-top` for one level) |
| `make targets-extract-bank`, `make targets-extract-top` | each level's final netlist and one extraction of its final database, laid out as a sign-off run under `build/targets/extracted`, for the planted faults that sign-off's `faults` check runs |
| `make handoff` | the hand-off views of both levels into `build/handoff` from the final databases: GDS, LEF, Liberty at SS, TT and FF, SPEF at SS and FF, netlists with and without supply pins, the top's DEF and SDC copies, and a manifest of SHA-256 sums |
| `make handoff-commit` | copies the LEF, Liberty and manifest of a hand-off build into `views/` |
| `make bench-depths` | the workload at `VQ_DEPTH` 4 and 8 |
| `make signoff` | every level from a clean checkout to GDS with its ECO round, the extracted copies and hand-off views that sign-off reads, the sign-off command at each level and the checks above |
| `make release` | the same from a clean checkout with each level's sign-off as a release run (`signoff run --release`) after a run of its recorded checks with `--record` (`make bank-record`, `make top-record`); the bank's runs go beside the top's flow, the committed views and manifest are replaced by the build's (each change named in `build/release/views_changed.txt`), and steps, times and verdicts go to `build/release` |

`make test` runs three lists side by side:

- `signoff lock`, `signoff run --only lock,design,bench,coverage` and
  `--only mutants` on `l2f_bank`, and the four-state reset check;
- `signoff run --only lock,design,bench,coverage` and `--only mutants` on
  `l2f_top`;
- the flow: the bank through global placement, `signoff run --early` on it,
  the floorplan check on it, and the top's synthesis against views of that
  bank with `signoff run --early` on the top's netlist.

It ends with a line `N passed, N failed`. On a clean clone of commit
cd3a57d it passed 12 of 12 in 19 minutes with an empty HOME, at the lowest
priority beside the release build; on an otherwise idle machine it took 22
minutes on 05dfab6.

## Testbench

The bench (`tb/l2f_tb.sv`) drives the top's ports as the interface
specification describes. It checks every response, snoop answer and
writeback against the reference model and against a model of the rest of the
memory system. Its nine runs are listed in `designs/l2f_top.json`, and the
bank's sign-off runs the same bench with the bank as `dut.u_bank0`.

The `credit` run loads the writeback buffer with twelve victims in a known
order while no credit is held. Credits then return back to back and one at a
time, with snoops accepted 0 to 4 cycles before a credit that hold or cancel
the oldest entry, alone or three at once, and with a train of held snoops that
releases the oldest entry while a credit is in hand. Every writeback must be
the oldest entry that no snoop can be holding, no line may leave after an
ownership snoop has taken it, and every credit that finds an entry waiting
must give its request exactly 2 cycles later. The `races` run fills the victim
queue of bank 6 to all 12 entries behind a full buffer and cancels waiting
victims, so that the queue's age order and its offer of a cancelled entry show
at the ports. These cases raised the top's simulation time in the bench check
from 8.7 to 10.8 s, and its mutants check took 997 s against 743 s before,
with other runs loading the machine both times. With the settled points
below, the nine runs took 10.5 s in the top's bench check on commit 553dd1b,
and its mutants check 1,326 s.

### Settled points

Where the interface specification once left a timing or a payload open, it
now gives an exact rule, and the bench checks the rule at the ports. The
table names the section of "Mikeno-L2F interface" that holds each rule.

| point | rule | section | runs |
|---|---|---|---|
| victim seen by a request after its writeback or cancel | not from the cycle in which the writeback request or the cancelling snoop's response is valid | Where requests meet | `races`, `random` |
| victim held by a snoop | oldest first, and sent from the cycle after the last holding response | Writeback port | `credit` |
| buffer entry field | the lowest entry free at intake | Writeback port | `credit` |
| payload of each status | bits [7:0] by status, and 0 for `REFUSED`, `BAD_REQUEST`, `BUSY` and writes | Response packet | `races`, `ecc`, `random` |
| corrected single-bit error | not written back, so bit 7 stays until its way is written | Response packet | `ecc` |
| fill way | lowest invalid way, else the bank's victim pointer, which only such a fill moves | Response packet | `random`, `reset` |
| response order on a channel | each bank in request order, `BAD_REQUEST` after every earlier response | Response packet | `random`, `races` |
| fields given as 0, the state of a `LOOKUP` | not read; the bench fills them with noise | Request packet | every run |
| registers outside their access | `CTRL` and `INJECT` read 0; writes of `LEVELS`, and of `CTRL` without start, change nothing | Configuration registers | `clean_sweep` |
| register read cycle | two cycles before the response, with credits held and credit overflow to the cycle | Configuration registers | `random`, `credit` |
| error place when banks report together | the lowest-numbered bank | Configuration registers | `ecc` |
| banks done in `LEVELS` | 0 from reset until the bank's first walk ends | Configuration registers | `reset`, `clean_sweep` |
| both channels to one bank | channel 0 first after reset, then in turn | Where requests meet | `reset` |
| ready after reset | 262 cycles after `rst_n` is first sampled high | Where requests meet | every run, `reset` |
| latencies | credit to request 2 cycles; uncontended snoop 7, or 8 during a walk | Writeback port, Snoop packet and response | `credit`, `snoop_latency` |

We saw each of these checks stop its run in a scratch copy of the RTL with
one fault of its kind, kept nowhere. The bench from before these checks
passed most of those copies, among them a writeback buffer that releases a
held victim one cycle late, which stops the `credit` run now. That run also
releases each entry of a full buffer with a credit in hand, from each slot of
the snoop table, which catches top mutant 18 (see Mutants).

Four points stay ranges, because the cycle that decides them does not show
at the ports: the cycle in which the buffer compares a snoop that waits for
its bank (the bench allows a writeback of the snoop's line up to the third
cycle after acceptance), the `LEVELS` count of buffer entries, the write that
takes an armed injection (the bench waits 10 cycles after arming), and the
time to a `FILLED` (the bench waits up to 1,000 cycles).

### Pick check

The sign-off bench may not reach inside the design, so the writeback
buffer's registered pick is checked in a build of its own.
`tb/pick_check.sh WORK` binds `tb/l2f_wb_pick_check.sv` into `u_wb_buffer`
and runs every top-level run. In each cycle the checker compares `oldest_q`
with the oldest entry that is valid, has no snoop counted and is not
cancelled, worked out from `entry_valid`, `entry_snoops`, `entry_cancel` and
`age_q`. Its build takes 10 to 20 minutes on the shared machine, so it is run
by hand after a change to the buffer and is not part of CI.

All nine runs passed the check on commit 553dd1b, with these counts of
cycles in which the pick passed over an older entry that a snoop held or had
cancelled:

| run | cycles compared | past a held entry | past a cancelled entry |
|---|---|---|---|
| `test=workload` | 13,630 | 0 | 0 |
| `test=clean_sweep` | 4,209 | 0 | 0 |
| `test=snoop_latency` | 2,927 | 0 | 0 |
| `test=credit` | 28,615 | 181 | 5 |
| `test=random seed=1` | 17,548 | 25 | 3 |
| `test=random seed=2` | 18,097 | 11 | 0 |
| `test=ecc` | 9,322 | 0 | 0 |
| `test=reset` | 5,551 | 0 | 0 |
| `test=races` | 18,727 | 506 | 0 |

We saw the check fire in two throwaway builds that are not kept. One forced
`oldest_q` to the second-oldest entry for one cycle of the `credit` run and
stopped at `PICK MISMATCH cycle 12606: oldest_q 0002, oldest eligible 0001`.
The other copied top mutant 18 into the buffer and stopped the
`credit`, `races` and `random` runs, for example at
`PICK MISMATCH cycle 15399: oldest_q 0020, oldest eligible 0008`.

### Victim queue depth

`make bench-depths` runs the workload at `VQ_DEPTH` 4 and 8. We also ran
the `clean_sweep`, `snoop_latency` and `credit` runs by hand on the same
copies of the RTL. The figures do not move with the depth:

| `VQ_DEPTH` | flush cycles per line | clean sweep cycles | snoop latency | credit to request |
|---|---|---|---|---|
| 4 | 2.000 | 526 | 8 | 2 |
| 8 | 2.000 | 526 | 8 | 2 |
| 12 | 2.000 | 526 | 8 | 2 |

### Mutants

| level | all (bar 26 of 30) | control (bar 14 of 20) | survivors |
|---|---|---|---|
| top | 29 of 30 | 19 of 20 | 19, 90 |
| bank | 26 of 30 | 17 of 20 | 8, 17, 24, 27, 90, 101, 108 |

No run at the ports can tell the survivors from the design:

- Top 19 and bank 8, 17, 24 and 27 matter only for a victim queue entry
  above 3 that a FILL reserves (the release compare of entry 4, bit 3 of the
  entry kept with a response, and entries 7, 9 and 10 as the free entry). A
  FILL reserves the lowest free entry when it issues. Outside a flush an
  entry is held only by a FILL whose response the bank still owes, and the
  top sends a bank a request only while it owes fewer than four responses.
  During a flush of the bank every FILL is refused and reserves nothing, so
  a FILL always finds one of entries 0 to 3 free.
- Top 90 and bank 101 take reset off the clock gate of one group of 16
  progress bits. Reset still clears the other fifteen groups, so the walk
  reads as not done until a start, which clears every group through the
  same gate.
- Bank 90 marks a set walked after a pass that cleared one double-bit error
  while another remains. Two such errors never meet in one read. After the
  first, the set takes no write but the walker's, which clears the error
  that it found. A write changes at least one of the two ways in the word
  that it writes, and a changed way is written without error, so the two
  bits that an injection flips can make at most one of them a double error.
- Bank 108 gives `vic_state` the wrong entry's state, and the top leaves
  `vic_state` open.

Top 18 keeps buffer entry 14 out of the pick for one cycle more after the
response of its last snoop, when that snoop held slot 5 of the snoop table.
The interface now gives the cycle of that release, and the `credit` run
catches it. The scores come from runs with coverage and mutants at both
levels on commit 553dd1b.

## Open items

`signoff/pending` holds two rows, and these are open:

- The clean build of the top (release 1.0 run) is not signed off. Its tree
  stage left `clkbuf_2_2_0_clk_quarter2` driving 15 leaf buffers whose
  inputs reach 151 to 176 ps at SS, over the 150 ps limit, and the ECO round
  found no stronger cell than its BUFx24. The round's leaf split handles a
  leaf with registers, not a tree net. Route 5 built its tree on the earlier
  bank models and has no such net. The round must split such a net's loads
  as well, and the top must then be signed off again from the clean build.
- The top's timing models miss the 5 ps tolerance of `make check-model-top`
  on the signed-off databases (table in the integration notes), so the
  `faults` check of a top release run fails on `model_shifted_arc`. The
  bank's models take an ideal edge at `clk` and single constraint values,
  while the top gives its clock pins 28 to 44 ps of slew at SS. A trial that
  wrote the bank's SS model with a 35 ps transition at `clk` mended
  `scan_in[4]` but not the other arcs, so it is not taken. The output
  tables also lump a long last wire to the pin.
- The release run's own steps were partly made by hand: the first script
  asked for `--release --record` in one run, which the command refuses, and
  a stamp of the top's synthesis was summed before the bank views existed,
  which restarted the top after routing. Both are fixed in the make files
  (commits d58d5e6, f3f7f8a and 4e0863d), but `make release` has not yet run
  through unattended.
- The top's ECO round routes 43 nets again in 42 minutes, because the
  detailed router's first two passes still sweep the whole die.
- The DRC check runs the deck on 226 of the top's 1,128 windows, as the
  sign-off command draws them; the other windows have not been checked.
- The bank's minimum input delay stays 0. Flat hold at FF reads +5.1 ps on
  the routed pair, which leaves little room to raise it; the bank's ECO
  round instead trades slow hold buffers near the setup limit for faster
  ones.
- The top's tree stage still puts a buffer in front of every pin under its
  16 ps hold margin once the capped repair stops (1,761 in route 5); pins
  with under 40 ps of setup slack are left alone.
- The bank's timing models written from an unrouted database count the
  SDC's 10 fF output load into every clock-to-output arc (27 ps at SS). Only
  the top's placement read such models in earlier trials; route 5 read
  routed ones.
- The top's flow times the bank models without the bank's 5% derate on
  their setup and hold checks (up to 19 ps at SS); flat timing covers them.
- The hold share script cross-checks the database's hold buffers against the
  base variant's logs only, so the 10 hold buffers of the top's ECO round and
  the bank's traded ones are counted from the database but not from a log.
- The top of route 5 was clocked and routed on the models of the bank's
  second ECO round; the signed-off bank is its third round, whose models
  differ by at most 1.5 ps at SS and 0.6 ps at FF and whose LEF is the same.
  Flat timing reads the signed-off bank.
- Mutants that survive the bench, each with its reason, are listed under
  Mutants.
- The scan shift simulation takes about 2.5 minutes for the bank and 4.5 for
  the top on a loaded machine, over its 2-minute aim.
