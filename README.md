# Mikeno-L2F

Mikeno-L2F holds the tags of a phone cluster's 1 MB, 8-way L2 and the flush
engine that takes the cluster out of coherence before it powers down. The
tags sit in eight identical bank partitions (`l2f_bank`, 256 sets of 8 ways
in four 256x64 SRAMs each) around a horizontal spine of top logic
(`l2f_top`). A flush walks every set of every bank, sends every dirty line to
the L2 data banks through a credit-based writeback port and invalidates every
line, while the interconnect keeps snooping. The block is built in ASAP7 at
one clock of 941 ps (1.0625 GHz).

![Top level after placement](runs/l2f_top_place.png)

The picture shows the top after placement (run `l2f_top_place_7`): the eight
banks as hard blocks, south row R0 and north row MX, with the top's logic in
the spine between them.

**Status: not signed off.** Both levels are placed at full size. The bank is
routed to GDS on the RTL of commit 888230e, and its second full sign-off run
(`l2f_bank_route_2`) passes every layout and timing check. The top
has its clock tree but is not routed, and the bench has open failures (see
below and `signoff/pending`).

## Targets and results

Each figure names the run that made it. Rows marked estimate come from
databases before routing, with parasitics estimated from placement.

| target | specification | measured | run |
|---|---|---|---|
| clock | 941 ps at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | bank placed setup WNS +2.7 ps, TNS 0 | `l2f_bank_place_3` |
| | | bank placed on the RTL of commit 888230e: WNS +5.4 ps, register paths at least +92 ps (separate build, no run record yet) | `make bank-place BANK_WORK=build/rtl_timing/bank_place2` |
| | | top placed setup WNS +0.5 ps, TNS 0 | `l2f_top_place_7` |
| | | top after the clock tree: setup WNS +1.4 ps, hold met | `l2f_top_cts_1` |
| | | bank routed, sign-off: setup WNS +20.0 ps at SS, hold +5.2 ps at FF, TNS 0; global route without overflow, DRC clean | `l2f_bank_route_2` |
| | | flat, both levels after their trees: func SS setup -141.1 ps (scan_in into a bank's first scan flop, through a hold buffer), all else met (estimate) | `make flat-timing-estimate TARGETS_ESTIMATE_FROM=4_cts` |
| port budgets | requests 376 ps, writebacks 424 ps, snoops 471 ps | in the SDC from the mean clock arrival; `signoff --early` passes `sdc` at both levels | CI |
| clock insertion | at most 595 ps | 548.8 ps at SS, longest at a `u_bank3` SRAM (estimate) | `make clock-report-estimate TARGETS_ESTIMATE_FROM=4_cts` |
| clock skew | at most 100 ps | 55.3 ps at SS (estimate) | same |
| hold buffers | under 10% of cell area | 4.21% of the whole block (estimate) | `make target-hold` on the tree databases |
| SLVT cells | at most 25% | 19.9% of the whole block after the trees; the placed bank alone read 26.0% | `make target-slvt` |
| partition utilisation | 53% | 52.5% (bank outline 107.136 x 92.88 um) | `l2f_bank_place_3` |
| channels between partitions | at most 12 um | 9.936 um | `make target-floorplan` on `l2f_top_place_7` |
| bank clock | inside the 595 ps block insertion | 169.7 to 217.3 ps at SS, SRAM pins 209.1 to 220.4 ps, skew 41.6 ps | `l2f_bank_route_2` |
| static IR drop | 3% (top 2.0%, bank 1.0%) | bank 0.33% (2.06 mV); top not run | `l2f_bank_route_2` |
| cells, bank | about 20,000 | 15,108 at synthesis, with 2,627 flops and 4 SRAMs | CI synthesis at commit 40b8851 |
| cells, top's own | about 14,000 | 23,719 at synthesis | same |
| SRAMs | 32 | 32 | |
| flush throughput | 2.0 cycles per line | 2.000 (also 2.000 at `VQ_DEPTH` 4 and 12) | bench `test=workload`, `make bench-depths` |
| clean sweep | at most 544 cycles | 526 | bench `test=clean_sweep` |
| snoop latency, farthest bank | at most 9 cycles | 8 | bench `test=snoop_latency` |
| credit to request | at most 2 cycles | 2 | bench `test=credit` |
| sign-off, bank | SIGNOFF PASS | 23 checks passed (slack, clocks, electrical, drc, lvs, ir, equiv, rtl, structure among them); bench open, gatesim, coverage and mutants failed, all on the bench's open RTL faults | `l2f_bank_route_2` |
| sign-off, top | SIGNOFF PASS | not run | |

The bench figures come from `signoff run --only lock,design,bench` on
clean clones at commits 0604d47 and 888230e, which gave the same four
figures. The placement runs used RTL between commits
8859722 and 4ba0049, as each run record says, and are to be repeated on the
committed RTL. The sizes differ from the estimates. The top's writeback
buffer (9,474 cells) and snoop distribution (7,786) hold most of the
difference, in the comparators of the snoop search, the victim intake and the
sent list. The bank comes in under its estimate at `VQ_DEPTH` 8.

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
| `make bank-place`, `make top-place` | each level through placement |
| `make bank-abstract` | the bank's LEF and Liberty views for the top, one corner a session |
| `make check-floorplan` | floorplan and scan targets of the placed bank |
| `make check-reset-x`, `make check-scan` | four-state reset check, scan shift through every chain |
| `make targets` | the project's checks of targets that the sign-off command does not measure |
| `make bench-depths` | the workload at `VQ_DEPTH` 4 and 12 |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level and the checks above |

`make test` runs, side by side:

- `signoff lock`, and `signoff run --only lock,design,bench` at both levels;
- the four-state reset check;
- the bank through global placement, `signoff run --early` on it, and the
  floorplan check on it;
- the top's synthesis against views of that bank, and `signoff run --early`
  on the top's netlist.

It ends with a line `N passed, N failed`.

## Open items

What is not met yet stands in `signoff/pending`, a row each. No full sign-off
run has been made, so `signoff/pending` does not exist yet.

- The bench fails three of its nine runs on the RTL at commit 888230e
  (`test=random` seeds 1 and 2, `test=reset`). The RTL holds a `FILLED`
  response behind the snoops to its bank that the bank had answered when the
  response reached the top, and the bench expects it behind every snoop in
  flight. The rule (row P1 of the design review) must be settled between
  the two. The reset run also trips on the reference model, which applies a
  `STATUS` clear before checking an earlier read. The other six runs pass, and
  each case of the design review passes.
- Mutants and coverage are not in CI yet, because mutants need every run of
  the bench to pass. One mutant run on an earlier bench caught 24 of 30 over
  all modules, below the bar of 26.
- The bank's first sign-off run failed `structure` (interface bits tied low,
  now listed with their reason), `electrical` (slew on one 85-load net, now
  repaired with a margin) and the function checks that follow the bench. The
  routed bank used RTL from the working copy between commits 8859722 and
  888230e and must be rebuilt on the committed RTL.
- The top is not routed, and the top's full sign-off run, flat timing on
  routed data and the hand-off views are not done, so nothing is signed off.
- The flat estimate after the trees misses setup in `func` on `scan_in` into
  the banks' first scan flops, which carry hold buffers for shift.
- The scan shift simulation takes about 2.5 minutes for the bank and 4.5 for
  the top on a loaded machine, over its 2-minute aim.
- RTL freeze has not been declared.
