# CI and the project's own checks, included by the Makefile

SIGNOFF := signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_OUT := build/signoff

# Cores of the three branches that .ci/run starts side by side, 15 in all.
# Global placement keeps little more than one core busy, so the flow branch
# also carries the short jobs: the top's early run while the channel is in
# synthesis, then the channel's early run beside the floorplan checks.
CI_FLOW_THREADS ?= 4
CI_TOP_THREADS ?= 7
CI_CHANNEL_THREADS ?= 4
CI_EARLY_THREADS ?= 3

.PHONY: ci ci-lock ci-model ci-function-channel ci-function-top ci-early-channel ci-early-top ci-floorplan

# Longest chains first, so that make -j starts them first
ci: ci-flow ci-function-top ci-function-channel ci-early-channel ci-floorplan ci-early-top ci-model ci-lock
	@echo "ci: 8 passed, 0 failed"

ci-flow: export THREADS := $(CI_FLOW_THREADS)
ci-floorplan check-floorplan-selftest: export THREADS := 1

ci-lock:
	$(SIGNOFF) lock

ci-model: model-test cases

# Lock, design, bench, coverage and mutants at each level; the channel is
# tested where it stands in the top's bench. The benches read tests/cases,
# so they wait for the generator to have rewritten it.
ci-function-channel: cases
	$(SIGNOFF) run signoff/msec_channel.toml --only $(CI_CHECKS) -j $(CI_CHANNEL_THREADS) --out $(CI_OUT)/ci-msec_channel

ci-function-top: cases
	$(SIGNOFF) run signoff/msec_top.toml --only $(CI_CHECKS) -j $(CI_TOP_THREADS) --out $(CI_OUT)/ci-msec_top

# Constraints and taps before routing: the channel on the database CI placed,
# the top on its synthesized netlist
ci-early-channel: ci-flow
	$(SIGNOFF) run signoff/msec_channel.toml --early $(CHANNEL)/4_global_place.odb -j $(CI_EARLY_THREADS) --out $(CI_OUT)/ci-msec_channel.early

ci-early-top: synth-top
	$(SIGNOFF) run signoff/msec_top.toml --early $(TOP)/1_synth.v -j $(CI_EARLY_THREADS) --out $(CI_OUT)/ci-msec_top.early

# The self-test is a prerequisite, so the two run one after the other
ci-floorplan: ci-flow check-floorplan-selftest
	env LEVEL=msec_channel BUILD=$(CHANNEL) PLACED=$(CHANNEL)/4_global_place.odb SDC=$(CHANNEL_SDC) $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check on a die one step wider than the frozen outline: it
# must fail, and on the outline line.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: ci-flow
	@mkdir -p $(CHANNEL)/selftest
	@env DATABASE=$(CHANNEL)/4_global_place.odb OUT=$(CHANNEL)/selftest/wrong_outline.odb \
	  $(OPENROAD) tests/cases/floorplan/wrong_outline.tcl > $(CHANNEL)/selftest/wrong_outline.log 2>&1
	@if env LEVEL=msec_channel BUILD=$(CHANNEL) PLACED=$(CHANNEL)/selftest/wrong_outline.odb SDC=$(CHANNEL_SDC) \
	    $(OPENROAD) flow/check_floorplan.tcl > $(CHANNEL)/selftest/check.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a wrong outline"; exit 1; \
	fi
	@grep -E '^FAIL outline ' $(CHANNEL)/selftest/check.log || \
	  { echo "check-floorplan-selftest: the check failed, but not on the outline"; tail -n 20 $(CHANNEL)/selftest/check.log; exit 1; }
	@echo "check-floorplan-selftest: the wrong outline fails as it should"

# Layout pictures for the README (doc/pictures/, generated here)
.PHONY: pictures
pictures: place-channel route-channel
	env DATABASE=$(CHANNEL)/4_place.odb OUT=$(CHANNEL)/picture_boxes.txt $(OPENROAD) flow/picture_boxes.tcl
	klayout -zz -r flow/picture.py -rd boxes=$(CHANNEL)/picture_boxes.txt -rd out=doc/pictures/msec_channel_place.png
	env DATABASE=$(CHANNEL)/6_final.odb OUT=$(CHANNEL)/picture_boxes_routed.txt $(OPENROAD) flow/picture_boxes.tcl
	klayout -zz -r flow/picture.py -rd boxes=$(CHANNEL)/picture_boxes_routed.txt -rd out=doc/pictures/msec_channel_routed.png

.PHONY: pictures-top
pictures-top: route-top
	env DATABASE=$(TOP)/6_final.odb OUT=$(TOP)/picture_boxes_routed.txt $(OPENROAD) flow/picture_boxes.tcl
	klayout -zz -r flow/picture.py -rd boxes=$(TOP)/picture_boxes_routed.txt -rd out=doc/pictures/msec_top_routed.png

# The top's kit-update ECO (build/msec_top/eco), made by make eco-top
.PHONY: pictures-top-eco
pictures-top-eco:
	env DATABASE=$(TOP)/eco/6_final.odb OUT=$(TOP)/eco/picture_boxes_routed.txt $(OPENROAD) flow/picture_boxes.tcl
	klayout -zz -r flow/picture.py -rd boxes=$(TOP)/eco/picture_boxes_routed.txt -rd out=doc/pictures/msec_top_eco_routed.png
