run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
l2f_bank_floorplan_1,bank,floorplan,,,,,,910,286ff6a,stand-in RTL; 312 cells in each SRAM pin channel until rows were cut there
l2f_bank_place_1,bank,place,-19.6,-411.9,-6.6,,,2274,286ff6a,plan's outline 107.136 x 97.2 um; 51.0% utilisation; every failing path from vic_ready
l2f_bank_place_2,bank,place,2.4,0.0,-17.3,,,2273,483c2ae,outline 107.136 x 92.88 um; 53.4%; same-cycle inputs at 455 ps; hold with ideal clocks
l2f_bank_place_3,bank,place,2.7,0.0,-17.3,,,2195,483c2ae,bank RTL in progress after 8859722 (15221 cells); 52.5%; worst path scan_en to SE in the flow; views for the top written from it
l2f_top_place_1,top,place,-262.8,-155055,,,,3346,,RTL ab11eea; stand-in bank views (285 ps clock to output); LVT; 1920 failing endpoints, 771 from scan_en
l2f_top_place_2,top,place,-219.7,-115314,38.7,,,3283,,RTL 168588e; stand-in bank views; scan_en out of flow setup; worst path bank vic_valid to u_wb_buffer
l2f_top_place_3,top,place,-59.5,-4280,1.9,,,3260,6850f82,views of the placed bank; spine 38.88 um; LVT only; 207 of 209 failing endpoints inside u_wb_buffer
l2f_top_place_4,top,place,4.1,0.0,2.2,,,3259,5052075,views of the placed bank; SLVT in placed repair only (140 cells); worst path u_wb_buffer to u_bank0/vic_ready
l2f_top_place_5,top,place,2.3,0.0,1.7,,,3306,5052075,bank views from make bank-abstract; top RTL 168588e with uncommitted edits; 21887 cells; 5 SLVT cells
l2f_top_place_6,top,place,0.5,0.0,1.6,,,3376,,not a result: an RTL save started a second synthesis with SLVT allowed (16% SLVT); stages now run without the flow dependency checks
l2f_top_place_7,top,place,0.5,0.0,2.4,,,3320,7abb325,bank views of 16:00; top RTL d9247aa with uncommitted edits (copy); one synthesis; no SLVT; worst path snoop head pointer to u_wb_buffer/entry_snoops
l2f_bank_cts_1,bank,cts,-187.1,-16595.9,,,,,,placed bank of 15:58; stock tree; gates clocked 110 to 190 ps ahead of their flops; repair stopped at -30.6 ps (scan_en to gate SE) and -51.9 ps (victim entry enable)
l2f_bank_cts_2,bank,cts,9.5,0.0,9.6,,,2277,,gate clones and free-flop groups on ICGx5 and BUFx5 under one tree; flops 195.6 to 225.7 ps at SS; 1074 hold buffers with the HB delay cells
l2f_bank_route_1,bank,final,24.9,0.0,7.8,0,0,2365,,RTL in the working copy at 17:08; figures from sign-off; hold buffers 4.7% of cell area; SLVT 23.7%; failed structure and electrical (slew) and the bench's open RTL faults
l2f_top_cts_1,top,cts,-25.6,-25.6,10.0,,,3422,40b8851,placement of run 7; trial bank views with the bank's tree; 664 hold buffers (1.4%); scan_out[3] from u_bank3 the only failing endpoint; skew 65 ps SS with bank registers from the view
l2f_top_cts_2,top,cts,1.4,0.0,10.0,,,,40b8851,not a result: RTL of 17:27 that no commit holds; bank ports snprsp_entry and snprsp_kill; trial bank views of 17:25; 811 hold buffers; TOP_RTL_DIR added after make began a second synthesis
l2f_top_route_1,top,grt,2.6,0.0,10.0,0,,,40b8851,run 9: RTL copy of 40b8851 and trial bank views; no overflow (M4 18.9%); stopped in detailed routing when the bank's routed views (new LEF obstructions and 40 ps less tree) arrived
l2f_bank_eco_1,bank,final,24.4,0.0,9.9,,0,,,one ECO round on route 1 with sign-off's SPEF; 70 slews and 48 hold endpoints repaired; 441 nets routed again; flow's figures; not taken to sign-off
l2f_bank_route_2,bank,final,20.0,0.0,5.2,0,0,2371,888230e,no SLVT in synthesis (12 SLVT cells after repair) and 30% slew margin; figures from sign-off; every layout and timing check passes; hold buffers 4.5% of cell area; fails only the bench's open RTL faults
l2f_top_route_2,top,final,0.6,0.0,-7.3,,,3390,3cefb78,bank views and GDS copied at 19:25; figures from sign-off that stopped before DRC; no ECO ran; IR 4.23%; 22 slews; flat setup -136.9 ps and skew 127.4 ps from views without wires
l2f_top_route_3,top,final,-27.4,-275.0,-4.9,0,8,3560,cf83033,frozen RTL; bank views with wires; fed grid (IR 1.14%); figures from sign-off; flat setup -73.6 ps on slow wires into bank pins; flat skew 65.1 ps; rtl check fails on constant response bits; ECO round not finished
l2f_top_eco_1,top,final,-96.3,-2826.0,0.4,,,,cf83033,one ECO round on route 3 with its own extraction: slew limit on every pin and hold to 5 ps; figures from sign-off (timing and electrical only); repeaters on the wires to the bank pins broke slew and setup; not taken
l2f_bank_route_3,bank,final,7.3,0.0,8.0,0,1,,8da3d44,VQ_DEPTH 12 on 107.136 x 97.2 um; 150 ps slew limit; spare cells; one ECO round; figures from the flow's extraction after the round; sign-off failed on spare tie net names (equiv and netlist checks) and parasitics; 2 slew pins at 150.6 ps; one M2 marker beside the third SRAM
l2f_top_route_4,top,final,-16.6,-151.7,,0,0,,fad0389,trial on views of the bank of route 3 after its tree; 150 ps slew and 140 ps bank pin limits; 737 repeaters at placement; no overflow; figures from the flow's final report; setup on the depart to oldest_q; 13 slew pins; not signed off
l2f_bank_route_4,bank,final,-1.9,-1.9,9.9,0,1,2836.8,8da3d44,route 3 with spare tie nets renamed and a 1.08 um halo; ECO stage with slew sizing and marker nets routed again; figures from sign-off (--record); fails only slack (one input) and routing (one M4 marker beside the MY SRAM)
l2f_top_place_8,top,place,,,,,,,c453303,global placement only; views of the bank placed at the same commit; counts for the integration notes: bank chains 2863 flops and top chains 1738 and 1737; 25 spare clusters; 344 VDD and 435 VSS supply pins; the scan trace rule fails on the 16 bank chain ends
l2f_bank_route_5,bank,final,7.8,0.0,9.8,0,0,2823.5,15b0f36,rebuilt from synthesis with SRAM edge strips on M2 to M4; three ECO rounds (hold buffer trade; sizing instead of repair_design with unchanged cells locked; one repeater on a wire-bound net); figures from sign-off (--record); SIGNOFF PASS, again on f84b3a9 with the rebuilt check of its hand-off views (29 checks)
l2f_top_route_5,top,eco,8.1,0.0,5.1,0,0,4046.1,f84b3a9,on the bank of route 5 (second-round models for tree and routing; third-round GDS); pick registers clocked 34 ps late; ECO round (f5f2736): copy of one clock leaf driver for its 9 farthest registers, repeater halfway along wb_data[0], 8 cells resized and 10 hold buffers; before the round sign-off read setup -11.8 ps and one port over the slew limit; figures from sign-off (setup SS, --record) and flat timing (hold FF); DRC on 226 of 1128 windows; SIGNOFF PASS
l2f_top_release_1_0,top,eco,3.4,0.0,5.1,0,,4046.0,d79e513,clean rebuild on the signed-off bank (release 1.0 run); 12 threads; ECO round: one repeater, 5 resized, 5 hold buffers; 15 leaf clock buffers over the 150 ps slew limit (175.5 ps) behind clkbuf_2_2_0_clk_quarter2; flat func setup -7.1 ps at SS; figures from its record run; not signed off
l2f_top_release_1_0_run_2,top,eco,6.4,0.0,5.7,0,0,4043.0,b7b0639,"clean rebuild of cfbc7a6 (release 1.0, second run): top placed, clocked and routed on the bank's in-context models; 12 threads; tree split found no net over the limit; before its ECO round setup -16.91 ps and 3 output pins over the slew limit; ECO round: 3 repeaters, 17 resized, 5 hold buffers, 67 nets routed again; flat func setup +6.4 ps at SS, hold +5.3 ps at FF; figures from its record run; SIGNOFF PASS with --release (32 checks); DRC on 226 of 1128 windows"
l2f_top_release_1_0_run_3,top,eco,6.4,0.0,5.7,0,0,4043.0,85509a6,"unattended make release from a clean clone of 85509a6 in 2 h 54 min, exit 0: the top of l2f_top_release_1_0_run_2 again byte for byte before and after its ECO round; SIGNOFF PASS l2f_bank (30 checks) and l2f_top (32) as release runs; own checks and scan shift on the ECO-round netlists pass"
l2f_top_release_1_0_run_4,top,eco,6.4,0.0,5.7,0,0,4043.0,9522c81,"unattended make release from a clean clone of 9522c81 (early copies of the top's timing models for hold) in 2 h 53 min, exit 0: the top of l2f_top_release_1_0_run_2 again byte for byte before and after its ECO round, and the bank's ECO-round database of run 2; SIGNOFF PASS l2f_bank (30 checks) and l2f_top (32, faults 10 of 10) as release runs; own checks, early model checks and scan shift pass; views unchanged"
l2f_top_wb_sent_1,top,wb_sent,6.4,0.0,5.7,0,0,4043.0,80c722f,"release 1.1 metal-only change on the routed top of release 1.0: 15 spares, 32 nets rerouted on M2 to M5 with every other net held; SIGNOFF PASS l2f_top_wb_sent (32 checks; frozen: no cell added, removed, moved or resized, V5 to M9 unchanged), l2f_top and l2f_bank on the same build; own checks pass"
l2f_top_wb_sent_release_1_1_run_1,top,wb_sent,6.4,0.0,5.7,0,0,4043.0,4fed4d6,"make release from a clean clone of 4fed4d6 on a new machine, 3 h 41 min, exit 1: every database of both releases again byte for byte (manifest sums); SIGNOFF PASS l2f_bank (30 checks) and l2f_top (32, faults 10 of 10) as release runs; change SIGNOFF FAIL on one fault (targets_ir_bank_over: no copy of the changed top report); after the fix in 7637121 the change record, sign-off, IR and DRC window steps run again in the same folder: SIGNOFF PASS l2f_top_wb_sent as a release run (33 checks, faults 11 of 11), same figures; DRC windows 44 of 44 judged"
l2f_top_wb_sent_release_1_1_run_2,top,wb_sent,6.4,0.0,5.7,0,0,4043.0,c35a4a8,"make release from a clean clone of c35a4a8, 4 h 16 min, exit 0, no second invocation: SIGNOFF PASS l2f_bank (30 checks, faults 3 of 3), l2f_top (32, faults 10 of 10) and l2f_top_wb_sent (33, faults 11 of 11, frozen 18 of 18, goals 10 of 10) as release runs; top and change databases and every hand-off file with the committed sums; the bank final database with the other of two sums seen (same DEF, netlist and views); DRC windows 44 of 44 judged; same figures"
l2f_sram_cg_1,bank,sram_cg,7.7,0.0,6.2,0,0,2825.2,e660068,"release 1.2 placement change on the routed bank of release 1.0: four ICGx5 in place of the SRAM clock buffers, 13 cells added, 4 removed, none moved or resized, 52 nets routed with every other net held and a repair route touching 25 held nets; SIGNOFF PASS l2f_bank_sram_cg with --record (31 checks, power 14.268 mW against 23.36); top of release 1.1 unchanged around it, power 125.2 mW; own checks pass; 34 of 54 changed DRC windows judged (seeds 1 to 6)"
l2f_top_repair_1,top,eco,4.2,0.0,5.1,0,0,4091.8,e5b7f4f,"release 1.3: top laid out again from the patched RTL around the release 1.2 bank; 25,491 cells at the flow's synthesis (25,483 by sign-off); 12 threads; no overflow at global route (setup +20.9 ps, hold +5.1 ps from the flow); detailed route clean; ECO round: 58 resized, 12 hold buffers, 223 nets routed again; SIGNOFF PASS l2f_top_repair and l2f_bank_repair with --record (31 checks each, power 125.3 and 14.27 mW); flat func setup +3.9 ps at SS, hold +5.1 ps at FF, shift +4.42 ns and +5.1 ps; own checks pass; views 57a420f"
l2f_top_repair_2,top,eco,-2.5,-2.5,5.2,0,0,4886.7,8c0d0da,"release 1.4: top laid out again from the patched RTL around the release 1.2 bank (rebuilt from the same sources on the way); 29,613 cells at the flow's synthesis; 12 threads; no overflow at global route (setup +20.1 ps at the 20 ps margin, hold +5.3 ps); detailed route clean in 51 min; ECO round: 42 resized, 10 hold buffers, 4 repeaters, one clock buffer copy, 150 nets routed again, then setup -2.5 ps on one endpoint (u_wb_buffer/sent_bank_q[1] to rel_valid[4]) by the flow and by sign-off slack; not signed off; in signoff/pending"
l2f_top_repair_3,top,eco,4.5,0.0,7.0,0,0,4630.0,4172e61,"release 1.4: top laid out again from synthesis with the Icarus-clean snoop order RTL (equivalent), the clock leaf split naming fix and two ECO rounds; 29,644 cells at the flow's synthesis; 12 threads; no overflow at global route (setup +20.1 ps at the 20 ps margin); detailed route clean in 64 min; round 1: 21 resized, 4 repeaters, 89 nets routed again, then -3.0 ps; round 2: 1 sized for slew, 2 Vt swaps, 8 nets, then +4.5 ps; l2f_top_repair SIGNOFF FAIL only on a stale pending row and the uncommitted views (both mended, not re-run); l2f_bank_repair SIGNOFF PASS with --record; own checks pass but flat func setup -4.0 ps at SS on one bank input path"
l2f_top_repair_4,top,eco,4.5,0.0,7.0,0,0,4630.0,d62d6ec,"release 1.4: ECO rounds of run 3 again on its routed database with 25 ps more setup uncertainty at the bank inputs (the bank model leaves out its own derate); round 1: 24 resized, 4 repeaters, 101 nets routed again, then -3.0 ps; round 2: 8 nets, then +4.5 ps; flat func setup +4.5 ps at SS (was -4.0), hold +6.2 ps at FF; every own check passes; SIGNOFF PASS l2f_bank_repair and l2f_top_repair with --record (31 checks each); top mutants 29 of 30 after the bench's four sweeps; not a release run"
release_1_4_run_1,top,eco,4.5,0.0,7.0,0,0,4630.0,a445de6,"release run of release 1.4 from a clean clone, 4 h 54 min: top laid out beside the bank's build on the committed in-context views; both levels' final databases and every hand-off file byte for byte as l2f_top_repair_4's, every recorded figure again; SIGNOFF PASS l2f_bank_repair as a release run; l2f_top_repair 30 checks passed, faults failed on targets_ir_bank_over (the top's ir report that it reads was no longer written; step added in ed18c3a); own checks, IR split and scan shift pass; lock not compared (no locked limits beside the clone)"
release_1_4_run_2,top,eco,,,,0,,,5847553,"release run of release 1.4 from a clean clone on a new machine, stopped after 1 h 54 min: top laid out on the committed in-context views, its final database and every hand-off file byte for byte as l2f_top_repair_4's (the bank's sram_cg database took its other sum); step top_ir failed because the top's ir check reads the bank's sign-off report, which the bank's run beside it had not written yet; moved after the bank's sign-off in f61c238; no sign-off verdict"
release_1_4_run_3,top,eco,4.5,0.0,7.0,0,0,4630.0,f61c238,"release run of release 1.4 from a clean clone, 4 h 07 min, exit 0: top laid out on the committed in-context views, its final database and every hand-off file byte for byte as l2f_top_repair_4's (the bank's sram_cg database a third sum); SIGNOFF PASS l2f_bank_repair and l2f_top_repair as release runs (32 checks each, lock compared, top faults 10 of 10 with targets_ir_bank_over); own checks, IR split (1.118%) and scan shift pass; every recorded figure again"
