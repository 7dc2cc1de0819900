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

Release 1.4 is release 1.0 with these changes. The interface specification
states each of them but the clock gates, which do not show at the ports.

| change | since | RTL, bench and model patch | layout |
|---|---|---|---|
| `STATUS` bit 5, writeback sent | 1.1 | `eco/wb_sent` | top |
| a clock gate for each bank SRAM, enabled by an early superset of its `ce_in` | 1.2 | `eco/sram_cg` | bank, a placement change on release 1.0's routed bank (`flow/l2f_bank/sram_cg.py`) |
| a flush start waits for the responses that each selected bank owes, channel 0 paces configuration packets, and the shift SDCs time `scan_en` | 1.3 | `eco/repair` | top |
| a snoop answer with data waits for the `UPDATED` of its line, and an `UPDATE` waits while its bank owes a `FILLED` | 1.4 | `eco/snoop_order` | top |

The last change orders snoop answers after the updates that they reflect.
The L2 control writes an updated line's data when it has the `UPDATED`, and
an `UPDATED` can wait in its bank behind a `FILLED` that waits for a credit:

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

A snoop with no `UPDATE` of its bank in hand is answered as in release 1.0,
and the flush figures are unchanged.

`make repair-sources` applies the four patches in that order to a copy of
the RTL, model and bench (`build/eco/repair/src`). The bank is release 1.0's,
built to its ECO round, with release 1.2's clock gates placed on it. The top
is laid out again from the patched RTL (`build/l2f_top_repair`) on the
bank's in-context views, whose Liberty and LEF are committed in
`views/in_context`. The sign-off configurations are `l2f_bank_repair` and
`l2f_top_repair`, and the hand-off views are in `views/release_1_4`.

**Status: signed off.** `make release` on a clean checkout of commit
f61c238 (`runs/release_1_4_run_3.rst`) rebuilt release 1.4 in 4 h 07 min and
gave `SIGNOFF PASS l2f_bank_repair` (32 checks) and `SIGNOFF PASS
l2f_top_repair` (32 checks) as release runs, and every own check
passed. Its top database and every hand-off file equal those of run
`l2f_top_repair_4` on commit 77f86f4, whose figures are under "Targets and
results". `signoff/pending` is empty.

## Earlier releases

Each earlier release's figures are in its run records, and its hand-off
views are in `views/` (release 1.0) and `views/release_1_1` to
`views/release_1_3`.

| release | change | signed off | built by |
|---|---|---|---|
| 1.0 | the block | release run on 9522c81 (`runs/release_1_0_run_4.rst`) | `make release` at 9522c81 |
| 1.1 | `STATUS` bit 5 in the metal layers of release 1.0's top, with 15 of its spare cells | release run on c35a4a8 (`runs/release_1_1_run_2.rst`) | `make release` at c35a4a8 |
| 1.2 | SRAM clock gates in the bank, around release 1.1's top | with `--record` on the build of 6cf1858 (`runs/l2f_sram_cg_1.rst`), no release run | `make release` at 2ee7124 |
| 1.3 | flush start, channel 0 pacing and `scan_en` in shift, with the top laid out again | with `--record` on the build of e5b7f4f (`runs/l2f_top_repair_1.rst`), no release run | `make repair-top` at e431b91 |

Release 1.4 keeps the function of every earlier release, but not every
layout. Release 1.0's and release 1.1's tops, release 1.1's metal change
(`flow/l2f_top/wb_sent.py`) and release 1.2's top streamed again stay in the
tree with their make targets and configurations, outside release 1.4's build
and CI. They run at the commits in the table.

## Targets and results

These are the figures of release 1.4. Each names the run that made it:
`l2f_top_repair_4` is the top laid out again after its ECO rounds, around
the eight banks of release 1.2, and `release_1_4_run_3` is the release run
from a clean checkout of f61c238, which rebuilt that layout and gave every
figure again. Sign-off figures are the `signoff` command's, with extracted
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
| sign-off, bank | SIGNOFF PASS | SIGNOFF PASS as a release run, 32 checks; figures as recorded in `runs/signoff.csv` | `release_1_4_run_3` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS as a release run, 32 checks, DRC on the windows that the command draws; mutants 29 of 30; figures as recorded in `runs/signoff.csv` | `release_1_4_run_3` |

The bench figures come from the sign-off runs of both levels, with 12
victim queue entries, and CI gives the same four. The top's own logic is
above its estimate. At route 5's synthesis its writeback buffer (11,378
cells) and snoop distribution (7,745) held most of the difference, in the
comparators of the snoop search, the victim intake and the sent list, and
the buffer's four picks, and releases 1.3 and 1.4 add the owed-response
and snoop ordering logic. The bank comes in under its estimate.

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
| `make check-floorplan` | floorplan and scan targets of the placed bank |
| `make check-reset-x`, `make check-scan-final` | four-state reset check, scan shift through every chain of each level's ECO-round netlist (`make check-scan` takes the newest netlist of the base variant) |
| `make targets` | flat timing, clock report and the other targets that the sign-off command does not measure |
| `make repair-scan-en-paths` | a reading of the worst setup and hold slack of the paths from `scan_en` in shift, flat, at SS and FF |
| `make check-model` | each level's Liberty models at SS and FF against flat timing of the level with its parasitics, and the top's early copies against the earliest arrivals (`check-model-bank`, `check-model-top` for one level) |
| `make bank-clock-slew` | the clock slew and arrival at each bank's first clock buffer from flat timing at SS and FF, a reading that the bank's in-context models for the top are written with |
| `make targets-extract-bank`, `make targets-extract-top` | each level's final netlist and one extraction of its final database, laid out as a sign-off run under `build/targets/extracted`, for the planted faults that sign-off's `faults` check runs |
| `make handoff` | the hand-off views of both levels into `build/handoff` from the final databases: GDS, LEF, Liberty at SS, TT and FF (the top's also as early copies for hold), SPEF at SS and FF, netlists with and without supply pins, the top's DEF and SDC copies, and a manifest of SHA-256 sums |
| `make handoff-commit` | copies the LEF, Liberty and manifest of a hand-off build into `views/` |
| `make bench-depths` | the workload at `VQ_DEPTH` 4 and 8 |
| `make sram-cg-sources`, `make sram-cg-synth` | release 1.2: the patch of `eco/sram_cg` applied after release 1.1's to a copy (`build/eco/sram_cg/src`), and the patched bank's synthesis, the reference for equivalence |
| `make sram-cg-layout`, `make sram-cg-final` | release 1.2's placement change on the routed bank of release 1.0, as the `sram_cg` variant, and the flow's finish steps on it |
| `make repair-sources` | release 1.4: the patches of `eco/repair` (release 1.3) and `eco/snoop_order` applied after those of releases 1.1 and 1.2 to a copy (`build/eco/repair/src`) |
| `make repair-top-place`, `make repair-top-route`, `make repair-top-odb`, `make repair-top` | release 1.4's top from the patched RTL in `build/l2f_top_repair`: to placement on the committed release 1.2 bank views, to routing on release 1.0's in-context bank views, its ECO rounds on release 1.2's in-context views (`repair-top-odb` stops before the GDS merge); `REPAIR_TREE_VIEWS` and `REPAIR_ECO_VIEWS` name other copies of those views |
| `make in-context-commit`, `make in-context-check` | the Liberty and LEF of both in-context bank views copied from the build into `views/in_context`, and a compare that fails unless the build equals those copies byte for byte |
| `make restore-dates` | dates each tracked file by its last commit, for a new checkout beside a kept build folder, so that the rules that compare dates rebuild only what changed |
| `make repair-handoff`, `make repair-bank-signoff`, `make repair-top-signoff`, `make repair-own` | release 1.4's hand-off (`build/handoff_repair`, committed by `make repair-handoff-commit` to `views/release_1_4`), its two configurations and its own checks (flat timing, clock report, shares, reset, models, scan shift) |
| `make signoff` | release 1.4 from a clean checkout: release 1.0's bank with its ECO round and release 1.2's clock gates on it, then the new top, the hand-off, both sign-offs and the own checks (`make signoff-repair`) |
| `make release` | release 1.4 from a clean checkout, as `make signoff` but with both configurations as release runs (`tools/release.sh`): the bank of releases 1.0 and 1.2 is built without being signed off again, and beside it the top is laid out to the end of its ECO rounds on the committed in-context views, which the bank's build must then equal; the bank is signed off while the top's GDS, extraction and hand-off are made, then the top with the own checks; both runs compare with the committed record; the committed views of release 1.4 are replaced by the build's (each change named in `build/release/views_changed.txt`), and steps, times and verdicts go to `build/release` |

These targets belong to earlier releases and are not part of release 1.4's
build or CI. They run at the commits under "Earlier releases".

| command | what it does |
|---|---|
| `make bank-signoff`, `make top-signoff` | the `signoff` command on release 1.0's configurations, `l2f_bank` and `l2f_top` |
| `make eco-sources`, `make eco-synth` | release 1.1: the patches of `eco/wb_sent` applied to a copy of the RTL, model and bench (`build/eco/wb_sent/src`), and the patched RTL's synthesis, the reference for equivalence |
| `make eco-layout`, `make eco-final` | release 1.1's metal-only change on the routed top of release 1.0, as the `wb_sent` variant, and the flow's finish steps on it |
| `make eco-drc-windows` | release 1.1: sign-off's `drc` with `--seed 7` beside the change's sign-off run, and a count that fails unless every window holding a wire of a changed net was judged |
| `make eco-signoff`, `make eco-own`, `make eco-handoff` | release 1.1's sign-off configuration (`signoff/l2f_top_wb_sent.toml`), its own checks (flat timing, clock report, shares, reset, models, scan shift) and its hand-off views (`build/handoff_wb_sent`, committed by `make eco-handoff-commit` to `views/release_1_1`) |
| `make duty-release-1-1`, `make sram-cg-duty` | the duty of each SRAM's `ce_in` and of its gate's enable over the workload run, with the saving that they predict |
| `make sram-cg-top`, `make sram-cg-handoff` | the new bank's views, release 1.1's top streamed again with the new bank's GDS, and the hand-off of release 1.2 (`build/handoff_sram_cg`, committed by `make sram-cg-handoff-commit` to `views/release_1_2`) |
| `make sram-cg-interface` | every arc of the new bank's models against release 1.0's, and its LEF apart from the first line |
| `make sram-cg-bank-signoff`, `make sram-cg-top-signoff`, `make sram-cg-own`, `make sram-cg-drc-windows` | release 1.2's two configurations, its own checks, and sign-off's `drc` with further seeds until every bank window holding a changed net is judged |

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
12-thread layout run on the same machine, and CI passed on commit 5847553
in 38 minutes.

## Testbench

The self-checking testbench (`tb/l2f_tb.sv` with the patches of releases
1.1, 1.3 and 1.4, in twelve runs) checks every response, snoop answer and
writeback of its runs against the reference model and a model
of the rest of the memory system, at the top's ports and in the bank's
sign-off alike. The verification note, `doc/verification.rst`, gives the rules
that each run holds at the ports, the pick check, the figures at each victim
queue depth and the mutant scores, with every surviving mutant and its reason
under Mutants.

## Open items

`signoff/pending` is empty. These are open or were not checked:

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
- `walk_start` passes the few gates of the sequencer's start count, so its
  arrival at the bank pins counts against the 455 ps that the bank budgets
  outside for it. At release 1.3's placement it arrived at 464 ps with an
  ideal clock, over that budget. Flat timing of release 1.3 met the path
  with 116.9 ps of setup slack at SS, since the bank's walker leaves time
  behind its pin, and flat timing of release 1.4 meets every path; the
  bank's own sign-off still assumes the budget.
- No bench case holds a response in a landing register behind a malformed
  request, and the writeback order check has no directed case for an
  `UPDATE` of a line that is already dirty.
- Release 1.2's layout script routes the 52 changed nets of the bank with
  every other net held, but sign-off found 27 corner and line-end spacing
  markers against held wiring there. The script's repair stage, a detailed
  route of the spliced database, clears them and touches 25 held nets,
  mostly with patches, and moves three wires, one of them the bank's clock
  root net `clknet_0_clk`. Timing, clocks and `frozen` pass on the result,
  and the 25 nets are counted in `nets_rerouted`, but they were not held.
- Sign-off's `drc` and six further seeds judged 34 of the 54 bank windows
  that hold a wire of a net that release 1.2 changed (all clean). The other
  20 lie in the SRAM row (y under 40 um), which the draws seldom take. They
  have not been judged (`make sram-cg-drc-windows` at 2ee7124).
- The DRC check runs the deck on 226 of the top's 1,128 windows, as the
  sign-off command draws them; the other windows have not been checked.
- The bank's final databases do not repeat byte for byte. Builds of the
  same sources have given the ECO round's database (`l2f_bank` `eco`) and
  release 1.2's (`sram_cg`) different sums of the same size, first
  differing at global route, while their DEF, netlists, SPEF (but for its
  date line), LEF and Liberty repeat, and the top's databases repeat
  (`runs/release_1_1_run_2.rst`, "Byte for byte"). Of release 1.4's three
  release runs, the one on a445de6 gave the kept sums, and the two on the
  next machine each gave new ones (`runs/release_1_4_run_2.rst`,
  `runs/release_1_4_run_3.rst`). The
  cause has not been found.
- The hand-off GDS and SPEF files are written without dates, so their sums
  repeat between builds. The flow's own GDS files, which the manifest names
  among its sources, still carry their dates.
- OpenSTA's `write_timing_model` gives one clock-to-output table per arc,
  the late one, and adds the driver's delay over the SDC's output load on
  top of an arrival already taken with it. Each of the top's clock-to-output
  tables is therefore moved to flat timing at the SDC's 4 fF, the latest
  arrival in the models and the earliest in their early copies for hold
  (flat timing's earliest arrivals lie up to 34.3 ps at SS and 20.1 ps at FF
  under the late tables in release 1.4). Around that load the tables keep
  the driver's own slope and leave out a long last wire (`scan_out[8]`,
  `wb_data[0]`). The bank's models have no early copy.
- The top's models and their early copies are written from the same flat
  timing that `make check-model-top` compares them with, so that check passes
  within 0.1 ps by construction and shows only that the model holds what flat
  timing gives; it fails on a planted 20 ps shift. The bank's own models
  (ideal edge at `clk`) pass the same check within 3.2 ps at SS.
- The top's flow and sign-off read the bank's in-context models, written
  with the mean clock slew that the top's tree gives at the banks' first
  buffer (32 ps at SS). Across the eight banks that slew runs from 28.0 to
  40.9 ps at SS (`make bank-clock-slew`, release 1.0's build), so a bank at
  the ends of that range is timed a few picoseconds off on the models; flat
  timing reads each bank at its own slew.
- The top's flow times the bank models without the bank's 5% derate on
  their setup and hold checks (up to 19 ps at SS); flat timing covers them.
  The ECO rounds of release 1.4 give the bank inputs 25 ps more setup
  uncertainty for it, a flat allowance rather than the derate per path.
- The top's ECO rounds route their changed nets again with the detailed
  router, whose first passes still sweep the whole die (about 15 minutes
  for 67 nets in release 1.0's build).
- The bank's minimum input delay stays 0. Flat hold at FF reads +6.2 ps in
  release 1.4, which leaves little room to raise it.
- The top's tree stage puts a buffer in front of every pin under its 16 ps
  hold margin once the capped repair stops (1,729 in release 1.0's build);
  pins with under 40 ps of setup slack are left alone.
- The hold share script cross-checks the database's hold buffers against the
  base variant's logs only, so the hold buffers of the top's ECO rounds and
  the bank's traded ones are counted from the database but not from a log.
- Mutants that survive the bench, each with its reason, are listed in the
  verification note, under Mutants.
- The scan shift simulation took 184 s for the bank and 405 s for the top
  on release 1.3's netlists, which have release 1.2's SRAM clock gates, and
  9 minutes for both in the release run on a445de6, over the 2-minute aim.
  Its time-outs are 600 s and 1,200 s.
