include = "signoff/l2f_top.limits.toml"
design = "designs/l2f_top_repair.json"
patience = 3

[vars]
bank_views = "build/l2f_bank/views_context_sram_cg"
bank_gds = "build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.gds"
bank_report = "build/signoff/l2f_bank_repair/report.json"

# Release 1.4: the top laid out again from the patched RTL, around the bank of release 1.2
[files]
synth = "build/l2f_top_repair/results/asap7/l2f_top/base/1_2_yosys.v"
odb = "build/l2f_top_repair/results/asap7/l2f_top/eco/6_final.odb"
gds = "build/l2f_top_repair/results/asap7/l2f_top/eco/6_final.gds"

[[goal]]
figure = "power_mw"
max = 142.0

[[mode]]
name = "func"
sdc = ["constraints/l2f_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2f_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "l2f_bank"
lef = "$bank_views/l2f_bank.lef"
gds = "$bank_gds"
report = "$bank_report"
lib = { slow = "$bank_views/l2f_bank_SS.lib", typical = "$bank_views/l2f_bank_TT.lib", fast = "$bank_views/l2f_bank_FF.lib" }

[[allow]]
what = "unread_input"
names = [
  "req0_data[48]", "req0_data[49]", "req0_data[50]", "req0_data[51]", "req0_data[52]", "req0_data[53]",
  "req0_data[54]", "req0_data[55]", "req0_data[56]", "req1_data[48]", "req1_data[49]", "req1_data[50]",
  "req1_data[51]", "req1_data[52]", "req1_data[53]", "req1_data[54]", "req1_data[55]", "req1_data[56]",
  "req1_data[34]", "req1_data[35]", "req1_data[36]", "req1_data[37]", "req1_data[38]", "req1_data[39]",
  "snp_data[34]", "snp_data[35]", "snp_data[36]", "snp_data[37]", "snp_data[38]", "snp_data[39]",
  "snp_data[40]", "snp_data[41]", "snp_data[42]", "snp_data[43]", "snp_data[44]", "snp_data[45]",
  "snp_data[46]", "snp_data[47]", "snp_data[48]", "snp_data[49]", "snp_data[50]", "snp_data[51]",
]
reason = "fields that the interface specification gives as 0 and the design does not read: request bits [56:48] on both channels, request bits [39:34] on channel 1, which takes no configuration packet, and snoop bits [51:34]"

[[allow]]
what = "constant_output"
names = [
  "wb_data[41]", "wb_data[42]", "wb_data[43]", "wb_data[44]", "wb_data[45]", "wb_data[46]",
  "wb_data[47]",
]
reason = "bits [47:41] of the writeback request are 0 in the interface specification"

[[allow]]
what = "constant_output"
names = [
  "req0_rsp_data[30]", "req0_rsp_data[31]", "req0_rsp_data[32]", "req0_rsp_data[33]", "req0_rsp_data[34]", "req0_rsp_data[35]",
  "req1_rsp_data[8]", "req1_rsp_data[9]", "req1_rsp_data[10]", "req1_rsp_data[11]", "req1_rsp_data[12]", "req1_rsp_data[13]",
  "req1_rsp_data[14]", "req1_rsp_data[15]", "req1_rsp_data[16]", "req1_rsp_data[17]", "req1_rsp_data[18]", "req1_rsp_data[19]",
  "req1_rsp_data[20]", "req1_rsp_data[21]", "req1_rsp_data[22]", "req1_rsp_data[23]", "req1_rsp_data[24]", "req1_rsp_data[25]",
  "req1_rsp_data[26]", "req1_rsp_data[27]", "req1_rsp_data[28]", "req1_rsp_data[29]", "req1_rsp_data[30]", "req1_rsp_data[31]",
  "req1_rsp_data[32]", "req1_rsp_data[33]", "req1_rsp_data[34]", "req1_rsp_data[35]",
]
reason = "response bits [35:32] are 0 in the response packet (Mikeno-L2F interface, 'Response packet'), no payload reaches bits [31:30], nor bits [31:8] on channel 1, which takes no configuration read, so the response merge drives them as constants"

[[crossing]]
scheme = "static"
from = ["u_bank*.snprsp_data[6]", "u_bank*.snprsp_data[7]"]
reason = "the bank drives these pins from constants, so its timing view has no arc on them: the two upper bits of the snoop response are 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched after global placement: chains 8 and 9 through the top's flops, and each bank chain ends in two top flops beside its scan_out port"

# COVERAGE
[[coverage.exclude]]
module = "l2f_tag_pipe"
text = ["CLASS_BAD_REQUEST: begin"]
reason = "no bank receives a malformed request: the request distribution answers BAD_REQUEST itself and passes a bank only LOOKUP, FILL with S, E or M, UPDATE with a used state, and INJECT (Mikeno-L2F interface, 'Request packet' and 'Bank partition ports'), so the pipeline's own bad-request class is never taken"

# FAULTS
# The top's planted faults, on the release's own checks and files. The reset check runs on the patched copy
# of the RTL, which make takes from rtl/ with the fault in it.
[[fault]]
name = "reset_x_entry_valid"
build = "tests/faults/reset_x_entry_valid.sh build/faults/reset_x_rtl && cp build/faults/reset_x_rtl/l2f_wb_buffer.sv rtl/l2f_wb_buffer.sv"
command = "make check-reset-x-repair"
says = "FAIL reset_x: wb_valid unknown"

[[fault]]
name = "targets_flat_fast_clock"
build = "tests/faults/targets_flat_fast_clock.sh constraints/l2f_top_func.sdc build/faults/fast_clock.sdc && cp build/faults/fast_clock.sdc constraints/l2f_top_func.sdc"
command = "make repair-flat-timing"
says = "FAIL setup func SS: WNS -"
release = true
needs = [
  "build/targets/repair/extracted/l2f_top/layout/final.v", "build/targets/repair/extracted/l2f_top/parasitics/SS.spef",
  "build/targets/repair/extracted/l2f_top/parasitics/FF.spef", "build/targets/repair/extracted/l2f_bank/layout/final.v",
  "build/targets/repair/extracted/l2f_bank/parasitics/SS.spef", "build/targets/repair/extracted/l2f_bank/parasitics/FF.spef",
]

[[fault]]
name = "targets_flat_no_bank_spef"
build = "tests/faults/targets_flat_no_bank_spef.sh build/targets/repair/extracted/l2f_bank build/faults/no_bank_spef && rm -r build/targets/repair/extracted/l2f_bank && mv build/faults/no_bank_spef build/targets/repair/extracted/l2f_bank"
command = "make repair-flat-timing"
says = "FAIL no routed bank"
release = true
needs = [
  "build/targets/repair/extracted/l2f_top/layout/final.v", "build/targets/repair/extracted/l2f_top/parasitics/SS.spef",
  "build/targets/repair/extracted/l2f_top/parasitics/FF.spef", "build/targets/repair/extracted/l2f_bank/layout/final.v",
  "build/targets/repair/extracted/l2f_bank/parasitics/SS.spef", "build/targets/repair/extracted/l2f_bank/parasitics/FF.spef",
]

[[fault]]
name = "targets_clock_open_sram"
build = "tests/faults/targets_clock_open_sram.sh build/targets/repair/extracted/l2f_bank build/faults/open_sram && rm -r build/targets/repair/extracted/l2f_bank && mv build/faults/open_sram build/targets/repair/extracted/l2f_bank"
command = "make repair-clock-report"
says = "FAIL 8 flop or SRAM clock pins reached by no clock"
release = true
needs = [
  "build/targets/repair/extracted/l2f_top/layout/final.v", "build/targets/repair/extracted/l2f_top/parasitics/SS.spef",
  "build/targets/repair/extracted/l2f_top/parasitics/FF.spef", "build/targets/repair/extracted/l2f_bank/layout/final.v",
  "build/targets/repair/extracted/l2f_bank/parasitics/SS.spef", "build/targets/repair/extracted/l2f_bank/parasitics/FF.spef",
]

[[fault]]
name = "targets_hold_excess"
build = "tests/faults/targets_hold_excess.sh build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb build/faults/hold_excess.odb build/faults/hold_excess_logs && mv build/faults/hold_excess.odb build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb"
command = "make repair-target-hold"
says = "FAIL l2f_bank: hold buffers"
needs = ["build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb", "build/l2f_top_repair/results/asap7/l2f_top/eco/6_final.odb"]

[[fault]]
name = "targets_slvt_swap"
build = "tests/faults/targets_slvt_swap.sh build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb build/faults/slvt_swap.odb && mv build/faults/slvt_swap.odb build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb"
command = "make repair-target-slvt"
says = "FAIL l2f_bank:"
needs = ["build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb", "build/l2f_top_repair/results/asap7/l2f_top/eco/6_final.odb"]

[[fault]]
name = "targets_floorplan_wide_channel"
build = "tests/faults/targets_floorplan_wide_channel.sh build/l2f_top_repair/results/asap7/l2f_top/eco/6_final.odb build/faults/wide_channel.odb && mv build/faults/wide_channel.odb build/l2f_top_repair/results/asap7/l2f_top/eco/6_final.odb"
command = "make repair-target-floorplan"
says = "FAIL south row: channel u_bank2 to u_bank3"
needs = ["build/l2f_bank/results/asap7/l2f_bank/base/3_place.odb", "build/l2f_top_repair/results/asap7/l2f_top/eco/6_final.odb"]

[[fault]]
name = "targets_ir_bank_over"
build = "tests/faults/targets_ir_bank_over.sh build/faults/ir_bank_over && mkdir -p build/targets/runs/l2f_bank_repair && sed 's/\"name\": \"l2f_bank\"/\"name\": \"l2f_bank_repair\"/' build/faults/ir_bank_over/l2f_bank/report.json > build/targets/runs/l2f_bank_repair/report.json"
command = "make target-ir TARGETS_WORK=build/targets/repair TARGETS_TOP_RUN=build/targets/runs/l2f_top_repair TARGETS_BANK_RUN=build/targets/runs/l2f_bank_repair TARGETS_IR_TOP_NAME=l2f_top_repair TARGETS_IR_BANK_NAME=l2f_bank_repair"
says = "FAIL l2f_bank: static drop 1.600%"
release = true
needs = ["build/targets/runs/l2f_top_repair/report.json", "build/targets/runs/l2f_bank_repair/report.json"]

[[fault]]
name = "model_shifted_arc"
build = "tests/faults/model_shifted_arc.sh build/handoff_repair/l2f_top/l2f_top_SS.lib build/handoff_repair/l2f_top/l2f_top_SS.lib"
command = "make repair-check-model-top"
says = "more than 5.0 ps off flat timing"
release = true
needs = [
  "build/handoff_repair/l2f_top/l2f_top_SS.lib", "build/handoff_repair/l2f_top/l2f_top_FF.lib",
  "build/handoff_repair/l2f_top/l2f_top_SS_early.lib", "build/handoff_repair/l2f_top/l2f_top_FF_early.lib",
  "build/targets/repair/extracted/l2f_top/layout/final.v", "build/targets/repair/extracted/l2f_top/parasitics/SS.spef",
  "build/targets/repair/extracted/l2f_top/parasitics/FF.spef", "build/targets/repair/extracted/l2f_bank/layout/final.v",
  "build/targets/repair/extracted/l2f_bank/parasitics/SS.spef", "build/targets/repair/extracted/l2f_bank/parasitics/FF.spef",
]

[[fault]]
name = "model_early_shifted_arc"
build = "tests/faults/model_shifted_arc.sh build/handoff_repair/l2f_top/l2f_top_SS_early.lib build/handoff_repair/l2f_top/l2f_top_SS_early.lib --earliest"
command = "make repair-check-model-top"
says = "clock to output (early), SS: 1 of"
release = true
needs = [
  "build/handoff_repair/l2f_top/l2f_top_SS.lib", "build/handoff_repair/l2f_top/l2f_top_FF.lib",
  "build/handoff_repair/l2f_top/l2f_top_SS_early.lib", "build/handoff_repair/l2f_top/l2f_top_FF_early.lib",
  "build/targets/repair/extracted/l2f_top/layout/final.v", "build/targets/repair/extracted/l2f_top/parasitics/SS.spef",
  "build/targets/repair/extracted/l2f_top/parasitics/FF.spef", "build/targets/repair/extracted/l2f_bank/layout/final.v",
  "build/targets/repair/extracted/l2f_bank/parasitics/SS.spef", "build/targets/repair/extracted/l2f_bank/parasitics/FF.spef",
]

# Hand-off views of release 1.4: the committed copies equal what make repair-handoff just built.
[[rebuilt]]
committed = "views/release_1_4/l2f_top.lef"
built = "build/handoff_repair/l2f_top/l2f_top.lef"

[[rebuilt]]
committed = "views/release_1_4/l2f_top_SS.lib"
built = "build/handoff_repair/l2f_top/l2f_top_SS.lib"

[[rebuilt]]
committed = "views/release_1_4/l2f_top_TT.lib"
built = "build/handoff_repair/l2f_top/l2f_top_TT.lib"

[[rebuilt]]
committed = "views/release_1_4/l2f_top_FF.lib"
built = "build/handoff_repair/l2f_top/l2f_top_FF.lib"

[[rebuilt]]
committed = "views/release_1_4/l2f_top_SS_early.lib"
built = "build/handoff_repair/l2f_top/l2f_top_SS_early.lib"

[[rebuilt]]
committed = "views/release_1_4/l2f_top_TT_early.lib"
built = "build/handoff_repair/l2f_top/l2f_top_TT_early.lib"

[[rebuilt]]
committed = "views/release_1_4/l2f_top_FF_early.lib"
built = "build/handoff_repair/l2f_top/l2f_top_FF_early.lib"
