# Sign-off of both levels from a clean checkout: make signoff

CHECKS_OUT := build/checks
STA := sta -no_init -no_splash -exit
FLAT_JOBS ?= 2
FLAT_ECO_JOBS ?= 3
FLAT_THREADS ?= 2
FLAT_SESSIONS := func:SS func:TT func:FF shift:SS shift:TT shift:FF
FLAT_INPUTS = TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef \
  CHANNEL_NETLIST=$(CHANNEL)/6_final.v CHANNEL_SPEF=$(CHANNEL)/6_final.spef
FLAT_DEV_CHANNEL ?= $(CHANNEL)

SIGNOFF_CHECKS := signoff-channel signoff-top signoff-channel-eco signoff-top-eco \
  eco-measures-channel eco-measures-top flat-timing flat-timing-eco scan-shift-channel scan-shift-top \
  scan-isolation-channel scan-isolation-top scan-shift-eco scan-isolation-eco \
  floorplan-final-channel floorplan-final-top slvt-channel slvt-top handoff

.PHONY: signoff $(SIGNOFF_CHECKS) flat-timing-dev

# make signoff runs a make of its own with SIGNOFF_PARALLEL jobs and -k:
# each check starts as soon as the databases it reads are built, beside the
# builds that are still running (the channel's sign-off and ECO while the
# top builds, the top's sign-off and flat timing while the top's ECO runs).
# Every check runs, even after a failure, and leaves its log in
# build/checks/NAME.log and one line in build/checks/NAME.result. A check
# whose databases failed to build has no result line and is a FAIL. Stage
# thread counts are those of the stage keys; SIGNOFF_JOBS is only the -j of
# the sign-off runs, which changes no result. The top ECO's sign-off ends
# make signoff with little beside it, so it takes SIGNOFF_TOP_ECO_JOBS:
# most of its time is DRC, 606 windows of one core each.
#
# The longest chain is the channel, the top, the top's ECO and the top ECO's
# sign-off. Everything beside it (the channel's ECO and every other check)
# runs at nice SIGNOFF_NICE, so that the chain keeps the cores where the
# machine is full. nice changes no result.
SIGNOFF_PARALLEL ?= 5
SIGNOFF_JOBS ?= 6
SIGNOFF_TOP_ECO_JOBS ?= 12
SIGNOFF_NICE ?= 8
SIGNOFF_CHAIN := signoff-top-eco flat-timing-eco
SIGNOFF_RESULTS := $(addprefix result-,$(SIGNOFF_CHECKS))
SIGNOFF_BUILDS := signoff-build-channel signoff-build-top signoff-build-eco-channel signoff-build-eco-top

.PHONY: signoff-results $(SIGNOFF_RESULTS) $(SIGNOFF_BUILDS) stage-times

signoff:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/*.result $(CHECKS_OUT)/summary.new
	@date -u +%s > $(CHECKS_OUT)/started
	@echo "signoff: started $$(date -u), $(SIGNOFF_PARALLEL) jobs"
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-results || true
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  if [ -f $(CHECKS_OUT)/$$check.result ]; then line=$$(cat $(CHECKS_OUT)/$$check.result); \
	  else line=$$(printf '%-4s %-24s %s' FAIL $$check 'not run: a database it reads failed to build'); fi; \
	  echo "$$line" >> $(CHECKS_OUT)/summary.new; \
	  case $$line in PASS*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	if $(MAKE) --no-print-directory stage-times > $(CHECKS_OUT)/stage_times.txt 2>&1; then result=PASS; \
	else result=FAIL; failed=$$((failed + 1)); fi; \
	printf '%-4s %-24s %s\n' $$result stage-times 'wall time and peak memory of every stage, build/checks/stage_times.txt' \
	  >> $(CHECKS_OUT)/summary.new; \
	mv $(CHECKS_OUT)/summary.new $(CHECKS_OUT)/summary.txt; \
	echo; cat $(CHECKS_OUT)/summary.txt; \
	echo "signoff: $$failed of $$(( $(words $(SIGNOFF_CHECKS)) + 1 )) checks failed, $$(( ($$(date -u +%s) - $$(cat $(CHECKS_OUT)/started)) / 60 )) minutes"; \
	test $$failed -eq 0

# The builds come first, so that a build whose inputs are ready takes the
# next free job before any check does: each of them lies on the chain.
signoff-results: $(SIGNOFF_BUILDS) $(SIGNOFF_RESULTS)

# The four builds, each a make of its own in the order of their inputs, so
# that no two of them build the same stage at once
signoff-build-channel:
	@$(MAKE) --no-print-directory final-channel
signoff-build-top: signoff-build-channel
	@$(MAKE) --no-print-directory final-top
signoff-build-eco-channel: signoff-build-channel
	@nice -n $(SIGNOFF_NICE) $(MAKE) --no-print-directory eco-channel
signoff-build-eco-top: signoff-build-top signoff-build-eco-channel
	@$(MAKE) --no-print-directory eco-top

# What each check reads, so that it starts as soon as that is built
result-signoff-channel result-scan-shift-channel result-scan-isolation-channel \
  result-floorplan-final-channel result-slvt-channel: signoff-build-channel
result-signoff-top result-flat-timing result-scan-shift-top result-scan-isolation-top \
  result-floorplan-final-top result-slvt-top: signoff-build-top
result-signoff-channel-eco result-eco-measures-channel: signoff-build-eco-channel
result-signoff-top-eco result-eco-measures-top result-flat-timing-eco \
  result-scan-shift-eco result-scan-isolation-eco: signoff-build-eco-top
result-handoff: $(SIGNOFF_BUILDS)
# The top's scan checks run the channel's again, into the same folder, so
# they wait for it. Memory (48 GB): a flat timing session takes up to 10 GB
# and FLAT_JOBS run at once; a sign-off run's own process 7 to 10.5 GB with
# its tools beside it; the route stages 11 to 16 GB. Two sign-off runs of
# the top and two flat timing sessions at once ran out of memory, and the
# kernel killed the top ECO's sign-off. In run 21 the channel ECO's
# sign-off ran beside the top's and the top ECO's route, and the kernel
# killed the channel ECO's (its process held 9.2 GB); four minutes later
# the top's held 7.7 GB with a 12.4 GB yosys proof beside it, and the route
# 7.8 GB. So one sign-off run at a time over both levels, in the
# order channel, channel ECO, top, top ECO. No flat timing runs beside a
# sign-off run: in run 27 two flat sessions beside the top ECO's sign-off
# took the machine to 46 GB, and the kernel killed the sign-off's process
# (11.7 GB). The frozen netlists' flat timing runs between the top's
# sign-off and the top ECO's, beside the top ECO's repair stages (up to
# 15.5 GB), which are built by then in run 26's times (the top's sign-off
# ended 90 minutes after the frozen top was built, the top ECO 134). The
# ECO netlists' flat timing ends the run alone, FLAT_ECO_JOBS sessions at a
# time. In run 26 the two flat timings took 58 minutes after the top ECO
# was built; now the chain has about 20.
result-scan-shift-top: | result-scan-shift-channel
result-scan-isolation-top: | result-scan-isolation-channel
result-signoff-channel-eco: | result-signoff-channel
result-signoff-top: | result-signoff-channel-eco
result-flat-timing: | result-signoff-top
result-signoff-top-eco: | result-signoff-top result-flat-timing
result-flat-timing-eco: | result-signoff-top-eco

$(SIGNOFF_RESULTS): result-%:
	@mkdir -p $(CHECKS_OUT)
	@echo "$*: running, log in $(CHECKS_OUT)/$*.log"
	@start=$$(date -u +%s); \
	if $(if $(filter $*,$(SIGNOFF_CHAIN)),,nice -n $(SIGNOFF_NICE)) $(MAKE) --no-print-directory $* \
	    > $(CHECKS_OUT)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	minutes=$$(( ($$(date -u +%s) - start) / 60 )); \
	case $* in \
	  floorplan-final-channel) pattern='^(PASS|FAIL) utilization' ;; \
	  floorplan-final-top) pattern='^(PASS|FAIL) channel_gaps' ;; \
	  flat-timing|flat-timing-eco) pattern='^flat timing:' ;; \
	  *) pattern='' ;; \
	esac; \
	detail=$$( { [ -n "$$pattern" ] && grep -E "$$pattern" $(CHECKS_OUT)/$*.log; } || grep -v '^make' $(CHECKS_OUT)/$*.log | tail -n 1 ); \
	printf '%-4s %-24s %s (%s min)\n' $$result $* "$$detail" $$minutes > $(CHECKS_OUT)/$*.result; \
	cat $(CHECKS_OUT)/$*.result

# Wall time and peak memory of every stage that has a log, from the
# /usr/bin/time files that flow/stage.sh leaves beside each log
stage-times:
	@sh flow/stage_times.sh $(CHANNEL)/logs $(TOP)/logs $(CHANNEL)/eco/logs $(TOP)/eco/logs

# The sign-off command, a whole run at each level, recorded in
# runs/signoff.csv for the check 'record'. Only SIGNOFF PASS passes; OPEN
# leaves the exit status at 0.
signoff-channel:
	@mkdir -p $(CHECKS_OUT)
	@$(SIGNOFF) run signoff/msec_channel.toml --record -j $(SIGNOFF_JOBS) > $(CHECKS_OUT)/signoff_msec_channel.txt 2>&1; \
	  status=$$?; tail -n 20 $(CHECKS_OUT)/signoff_msec_channel.txt; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS_OUT)/signoff_msec_channel.txt | grep -q '^SIGNOFF PASS'

signoff-top:
	@mkdir -p $(CHECKS_OUT)
	@$(SIGNOFF) run signoff/msec_top.toml --record -j $(SIGNOFF_JOBS) > $(CHECKS_OUT)/signoff_msec_top.txt 2>&1; \
	  status=$$?; tail -n 20 $(CHECKS_OUT)/signoff_msec_top.txt; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS_OUT)/signoff_msec_top.txt | grep -q '^SIGNOFF PASS'

# The ECO databases' own configurations, recorded under their own names
signoff-channel-eco:
	@mkdir -p $(CHECKS_OUT)
	@$(SIGNOFF) run signoff/msec_channel_eco.toml --record -j $(SIGNOFF_JOBS) > $(CHECKS_OUT)/signoff_msec_channel_eco.txt 2>&1; \
	  status=$$?; tail -n 20 $(CHECKS_OUT)/signoff_msec_channel_eco.txt; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS_OUT)/signoff_msec_channel_eco.txt | grep -q '^SIGNOFF PASS'

signoff-top-eco:
	@mkdir -p $(CHECKS_OUT)
	@$(SIGNOFF) run signoff/msec_top_eco.toml --record -j $(SIGNOFF_TOP_ECO_JOBS) > $(CHECKS_OUT)/signoff_msec_top_eco.txt 2>&1; \
	  status=$$?; tail -n 20 $(CHECKS_OUT)/signoff_msec_top_eco.txt; \
	  test $$status -eq 0 && tail -n 1 $(CHECKS_OUT)/signoff_msec_top_eco.txt | grep -q '^SIGNOFF PASS'

# Flat timing, one sta session for each mode and corner, FLAT_JOBS at a time.
# A session of the frozen netlists (func, SS) took 9.7 GB and 7.7 minutes
# on two threads on run 16, beside other jobs.
# $(call flat_run,FOLDER,INPUTS[,JOBS])
flat_run = rm -f $(1)/*/summary.txt; \
  printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(or $(3),$(FLAT_JOBS)) -I@ sh -c '\
    mode=$${1%:*}; corner=$${1\#*:}; \
    env MODE=$$mode CORNER=$$corner OUT=$(1) $(2) \
      $(STA) -threads $(FLAT_THREADS) checks/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1' sh @; \
  failed=0; \
  for session in $(FLAT_SESSIONS); do \
    mode=$${session%:*}; corner=$${session\#*:}; \
    summary=$(1)/$${mode}_$$(echo $$corner | tr A-Z a-z)/summary.txt; \
    if [ -f $$summary ]; then cat $$summary; else echo "FAIL $$mode $$corner no result, see $(1)/$${mode}_$$corner.log"; fi; \
    grep -q '^PASS' $$summary 2>/dev/null || failed=$$((failed + 1)); \
  done; \
  echo "flat timing: $$failed of $(words $(FLAT_SESSIONS)) mode and corner sessions failed"; \
  test $$failed -eq 0

flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	@$(call flat_run,$(CHECKS_OUT)/flat,$(FLAT_INPUTS))

# The ECO netlists on the updated kit, through the channel ECO's kit tree
FLAT_ECO_INPUTS = FLOW_HOME=$(abspath $(ECO_KIT)) TOP_NETLIST=$(TOP)/eco/6_final.v TOP_SPEF=$(TOP)/eco/6_final.spef \
  CHANNEL_NETLIST=$(CHANNEL)/eco/6_final.v CHANNEL_SPEF=$(CHANNEL)/eco/6_final.spef

flat-timing-eco:
	@mkdir -p $(CHECKS_OUT)/flat_eco
	@$(call flat_run,$(CHECKS_OUT)/flat_eco,$(FLAT_ECO_INPUTS),$(FLAT_ECO_JOBS))

# Development run on the placed top, whose nets have no parasitics. It is
# never a sign-off figure. FLAT_DEV_CHANNEL names a routed channel build.
FLAT_DEV_INPUTS = DEVELOPMENT=1 TOP_NETLIST=$(CHECKS_OUT)/flat_dev/msec_top_place.v \
  CHANNEL_NETLIST=$(FLAT_DEV_CHANNEL)/6_final.v CHANNEL_SPEF=$(FLAT_DEV_CHANNEL)/6_final.spef

flat-timing-dev:
	@mkdir -p $(CHECKS_OUT)/flat_dev
	@echo 'read_db $(TOP)/4_place.odb; write_verilog $(CHECKS_OUT)/flat_dev/msec_top_place.v' > $(CHECKS_OUT)/flat_dev/write_top.tcl
	@$(OPENROAD) $(CHECKS_OUT)/flat_dev/write_top.tcl > $(CHECKS_OUT)/flat_dev/write_top.log 2>&1
	@$(call flat_run,$(CHECKS_OUT)/flat_dev,$(FLAT_DEV_INPUTS))

# Floorplan targets on the routed databases: utilization at the channel,
# gaps between channels at the top, and the other floorplan and scan checks
floorplan-final-channel:
	@env LEVEL=msec_channel BUILD=$(CHANNEL) STAGE=final SDC=$(CHANNEL_SDC) $(OPENROAD) flow/check_floorplan.tcl

floorplan-final-top:
	@env LEVEL=msec_top BUILD=$(TOP) STAGE=final SDC=$(TOP_SDC) CHANNEL_VIEWS=$(CHANNEL)/views_final \
	  $(OPENROAD) flow/check_floorplan.tcl

# SLVT share of each level's own cells
slvt-channel:
	@env LEVEL=msec_channel DATABASE=$(CHANNEL)/6_final.odb $(OPENROAD) checks/slvt_share.tcl

slvt-top:
	@env LEVEL=msec_top DATABASE=$(TOP)/6_final.odb $(OPENROAD) checks/slvt_share.tcl

# The release bars (--release: nothing may stand open, and the figures are
# compared with the recorded run), one configuration after another, each
# into build/signoff/release-NAME. The sign-off command refuses --release
# together with --record, so this runs after make signoff, not in it.
RELEASE_CONFIGS := msec_channel msec_top msec_channel_eco msec_top_eco
.PHONY: release
release:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release-$$config \
	    > $(CHECKS_OUT)/release_$$config.txt 2>&1; \
	  line=$$(tail -n 1 $(CHECKS_OUT)/release_$$config.txt); echo "$$config: $$line"; \
	  case $$line in 'SIGNOFF PASS'*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "release: $$failed of $(words $(RELEASE_CONFIGS)) configurations not passed"; \
	test $$failed -eq 0

# The scan shift simulation and the scan isolation proof on both ECO
# netlists, each level in a folder of its own
.PHONY: scan-shift-eco scan-isolation-eco
scan-shift-eco:
	@$(MAKE) --no-print-directory scan-shift-top SCAN_SHIFT_BUILD=build/scan_shift_eco \
	  SCAN_SHIFT_CHANNEL_NETLIST=$(CHANNEL)/eco/6_final.v SCAN_SHIFT_TOP_NETLIST=$(TOP)/eco/6_final.v

scan-isolation-eco:
	@$(MAKE) --no-print-directory scan-isolation-top SCAN_ISOLATION_BUILD=build/scan_isolation_eco \
	  SCAN_ISOLATION_CHANNEL_NETLIST=$(CHANNEL)/eco/6_final.v SCAN_ISOLATION_TOP_NETLIST=$(TOP)/eco/6_final.v
