# FULL SIGN-OFF
# Every level of the current release from the committed sources to GDS, then the sign-off command at each
# level and the project's own checks (mk/repair.mk). It takes hours, so CI does not run it. The targets of
# earlier releases stay in the make files.
.PHONY: signoff signoff-bank signoff-top signoff-own views release bank-record top-record

signoff:
	@$(MAKE) --no-print-directory signoff-repair

# Each level's sign-off reads what make builds beside the flow: its faults check reads the extracted copies
# of the final databases (targets-extract-*) and, at the top, the hand-off models; its rebuilt check
# compares the committed views with the hand-off views. So those are made before the level's run.
signoff-bank:
	$(MAKE) --no-print-directory bank-final
	$(MAKE) --no-print-directory $(BANK_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory targets-extract-bank handoff-bank
	$(MAKE) --no-print-directory bank-signoff

signoff-top: signoff-bank
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco-final
	$(MAKE) --no-print-directory targets-extract-top
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory top-signoff

signoff-own: signoff-top
	$(MAKE) --no-print-directory -k check-reset-x check-scan-final targets

# RELEASE
# Release 1.4 from a clean checkout: what it starts from is built without being signed off again, and its two
# configurations are signed off as release runs (--release), which compare with the committed record. Steps,
# times and verdicts in build/release. See tools/release.sh.
release:
	tools/release.sh

# The checks that give the figures in runs/signoff.csv, run with --record. A release run compares with the
# record and may not write it.
RECORD_CHECKS = size,placement,routing,power,slack,constrained,exceptions
bank-record:
	signoff run signoff/l2f_bank.toml --record --only $(RECORD_CHECKS) --out build/release/record_bank -j $(SIGNOFF_CORES)

# The top's also runs ir, and its report is copied where the IR-split fault of the top's release run reads
# it (build/targets/runs): a run empties its own folder, so that fault cannot read the run that calls it.
top-record:
	signoff run signoff/l2f_top.toml --record --only $(RECORD_CHECKS),ir --out build/release/record_top \
	  -j $(TOP_SIGNOFF_JOBS) $(TOP_SIGNOFF_VARS)
	$(MAKE) --no-print-directory targets-copy-run-top TARGETS_TOP_RUN=build/release/record_top
