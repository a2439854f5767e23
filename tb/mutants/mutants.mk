# Equivalent mutants: make -f tb/mutants/mutants.mk mutants
#
# Each patch in tests/cases/mutants is applied to a copy of rtl/, whose module
# and package names then take the prefix msec_mutant_. Three kinds of check
# use these copies:
#
# - lockstep: msec_tb runs on tb/mutants/msec_top_lockstep.sv in place of
#   msec_top. The design drives the bench, the mutated copy sees the same
#   inputs, and every output of the top and of its eight channel instances is
#   compared on each clock's falling edge. Every run starts from zeros, and
#   LOCKSTEP_ONES_RUNS again from all ones.
# - scheduler proof: SymbiYosys proves the scheduler and its mutated copy
#   equal at every output, for any inputs, from a start of zeros.
# - unread bit: after dead logic is removed bit by bit, no cell of
#   msec_channel reads cfg_addr[1].
#
# Each check is also run on a mutant that changes the design, and must then
# fail.

MUTANTS_BUILD ?= build/mutants
MUTANTS_THREADS ?= 3
MUTANTS_PERIOD_NS ?= 0.9697

LOCKSTEP_EQUIVALENT ?= scheduler_phase_reset pair_cfg_addr_bit1
LOCKSTEP_BAD ?= scheduler_phase_setup
LOCKSTEP_RUNS ?= workload throughput latency contexts lengths packet_numbers \
  register_rules credits core_reset reg_reset both_resets stalled_stream
LOCKSTEP_ONES_RUNS ?= workload core_reset both_resets
PROOF_EQUIVALENT ?= scheduler_phase_reset
PROOF_BAD ?= scheduler_phase_setup
UNREAD_BAD ?= channel_cfg_reads_bit1

MUTANTS_RTL := rtl/msec_pkg.sv $(filter-out rtl/msec_pkg.sv rtl/msec_top.sv,$(sort $(wildcard rtl/*.sv)))
MUTANTS_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/top_smoke/icg_model.sv
MUTANTS_TB := tb/msec_tb_pkg.sv tb/msec_tb_traffic.sv tb/msec_tb_mac.sv tb/msec_tb_checker.sv \
  tb/msec_tb_host.sv tb/msec_tb_monitor.sv tb/msec_tb_sequence.sv tb/msec_tb.sv
CHANNEL_RTL := rtl/msec_pkg.sv rtl/msec_sram_256x128.sv rtl/msec_sram_128x64.sv rtl/msec_clock_gate.sv \
  rtl/msec_sync.sv rtl/msec_aes_sbox.sv rtl/msec_aes_round.sv rtl/msec_gf128_mult.sv \
  rtl/msec_frame_buffer.sv rtl/msec_scheduler.sv rtl/msec_job_queue.sv rtl/msec_assoc_table.sv \
  rtl/msec_round_keys.sv rtl/msec_counter_block.sv rtl/msec_ghash.sv rtl/msec_frame_format.sv \
  rtl/msec_output_queue.sv rtl/msec_channel_cfg.sv rtl/msec_channel.sv

.PHONY: mutants mutants-lockstep mutants-proof mutants-unread
.SECONDARY:

mutants: mutants-lockstep mutants-proof mutants-unread

mutants-lockstep: $(foreach m,$(LOCKSTEP_EQUIVALENT),$(MUTANTS_BUILD)/$(m)/lockstep.passed) \
  $(MUTANTS_BUILD)/$(LOCKSTEP_BAD)/lockstep.failed

mutants-proof: $(foreach m,$(PROOF_EQUIVALENT),$(MUTANTS_BUILD)/$(m)/proof.passed) \
  $(MUTANTS_BUILD)/$(PROOF_BAD)/proof.failed

mutants-unread: $(MUTANTS_BUILD)/design/unread.passed $(MUTANTS_BUILD)/$(UNREAD_BAD)/unread.failed

# Design copies
$(MUTANTS_BUILD)/reference/msec_top_reference.sv: rtl/msec_top.sv
	mkdir -p $(@D)
	sed 's/^module msec_top (/module msec_top_reference (/' $< > $@
	grep -q '^module msec_top_reference (' $@

$(MUTANTS_BUILD)/design/source.stamp: $(wildcard rtl/*.sv)
	rm -rf $(@D)/source
	mkdir -p $(@D)/source
	cp -r rtl $(@D)/source/
	touch $@

# Mutated copies
$(MUTANTS_BUILD)/%/source.stamp: tests/cases/mutants/%.patch $(wildcard rtl/*.sv)
	rm -rf $(@D)/source $(@D)/mutant
	mkdir -p $(@D)/source $(@D)/mutant
	cp -r rtl $(@D)/source/
	patch -d $(@D)/source -p1 --fuzz=0 --no-backup-if-mismatch < $<
	for file in $(@D)/source/rtl/*.sv; do \
	  sed -E 's/\bmsec_/msec_mutant_/g' $$file > $(@D)/mutant/$$(basename $$file | sed 's/^msec_/msec_mutant_/'); \
	done
	touch $@

# Lockstep bench
lockstep_defines = $(if $(filter scheduler_%,$(1)),+define+LOCKSTEP_SCHEDULER_PHASE)

$(MUTANTS_BUILD)/%/obj/Vmsec_tb: $(MUTANTS_BUILD)/%/source.stamp $(MUTANTS_BUILD)/reference/msec_top_reference.sv \
    $(MUTANTS_RTL) $(MUTANTS_MODELS) $(MUTANTS_TB) tb/mutants/msec_top_lockstep.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module msec_tb \
	  -j $(MUTANTS_THREADS) --Mdir $(@D) $(call lockstep_defines,$*) \
	  $(MUTANTS_RTL) $(MUTANTS_BUILD)/reference/msec_top_reference.sv \
	  $(MUTANTS_BUILD)/$*/mutant/msec_mutant_pkg.sv \
	  $(filter-out %/msec_mutant_pkg.sv,$(sort $(wildcard $(MUTANTS_BUILD)/$*/mutant/*.sv))) \
	  $(MUTANTS_MODELS) tb/mutants/msec_top_lockstep.sv $(MUTANTS_TB) > $(MUTANTS_BUILD)/$*/build.log 2>&1 \
	  || { tail -20 $(MUTANTS_BUILD)/$*/build.log; exit 1; }

# A run passes when the bench passes and the comparison printed its count
$(MUTANTS_BUILD)/%/lockstep.passed: $(MUTANTS_BUILD)/%/obj/Vmsec_tb
	rm -f $@
	@status=0; \
	for run in $(LOCKSTEP_RUNS) $(addprefix ones:,$(LOCKSTEP_ONES_RUNS)); do \
	  case $$run in ones:*) name=$${run#ones:}; start=1;; *) name=$$run; start=0;; esac; \
	  log=$(MUTANTS_BUILD)/$*/$$name.start$$start.log; \
	  $< +verilator+rand+reset+$$start +test=$$name +period_ns=$(MUTANTS_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -c '^BENCH PASS' $$log)" -eq 1 ] \
	     && grep -q '^LOCKSTEP [0-9]* clock falls compared' $$log \
	     && ! grep -q 'BENCH FAIL\|LOCKSTEP DIFFERENCE' $$log; then \
	    echo "lockstep $* $$name (start $$start): $$(grep '^LOCKSTEP' $$log | cut -c10- | paste -sd ';' -)"; \
	  else \
	    echo "lockstep $* $$name (start $$start): FAILED (exit $$code), see $$log"; \
	    grep -m 3 'DIFFERENCE\|FAIL\|Error' $$log; status=1; \
	  fi; \
	done; test $$status -eq 0
	touch $@

$(MUTANTS_BUILD)/%/lockstep.failed: $(MUTANTS_BUILD)/%/obj/Vmsec_tb
	rm -f $@
	@log=$(MUTANTS_BUILD)/$*/workload.start0.log; \
	$< +verilator+rand+reset+0 +test=workload +period_ns=$(MUTANTS_PERIOD_NS) > $$log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q '^LOCKSTEP DIFFERENCE' $$log; then \
	  echo "lockstep $* workload: difference found, as it must be:" $$(grep -m 1 '^LOCKSTEP DIFFERENCE' $$log | cut -c10-); \
	else \
	  echo "lockstep $* workload: no difference reported (exit $$code), see $$log"; exit 1; \
	fi
	touch $@

# Scheduler proof
$(MUTANTS_BUILD)/%/proof.log: $(MUTANTS_BUILD)/%/source.stamp tb/mutants/scheduler.sby
	rm -rf $(MUTANTS_BUILD)/$*/proof $@
	cp tb/mutants/scheduler.sby $(MUTANTS_BUILD)/$*/proof.sby
	cp rtl/msec_scheduler.sv $(MUTANTS_BUILD)/$*/design.sv
	cp $(MUTANTS_BUILD)/$*/mutant/msec_mutant_scheduler.sv $(MUTANTS_BUILD)/$*/mutant.sv
	cd $(MUTANTS_BUILD)/$* && sby -f proof.sby > proof.log 2>&1 || true
	test -s $@

$(MUTANTS_BUILD)/%/proof.passed: $(MUTANTS_BUILD)/%/proof.log
	rm -f $@
	@grep -q 'DONE (PASS, rc=0)' $< || { tail -5 $<; echo "proof $*: not proved"; exit 1; }
	@echo "proof $*: $$(grep -m 1 'DONE (' $<)"
	touch $@

$(MUTANTS_BUILD)/%/proof.failed: $(MUTANTS_BUILD)/%/proof.log
	rm -f $@
	@grep -q 'DONE (FAIL' $< || { tail -5 $<; echo "proof $*: no counterexample"; exit 1; }
	@echo "proof $*: counterexample found, as it must be: $$(grep -m 1 'DONE (' $<)"
	touch $@

# Unread address bit
unread_check = select -assert-count 1 i:cfg_addr[1]; select -assert-none i:cfg_addr[1] %co1 i:cfg_addr[1] %d

$(MUTANTS_BUILD)/%/unread.log: $(MUTANTS_BUILD)/%/source.stamp
	rm -f $@
	cd $(MUTANTS_BUILD)/$*/source && yosys -l ../unread.log -p "read_slang --ignore-assertions --top msec_channel \
	  --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_128x64 --blackboxed-module ICGx2_ASAP7_75t_R \
	  $(CHANNEL_RTL) $(addprefix $(CURDIR)/,tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/xcheck/ICGx2_ASAP7_75t_R.sv); \
	  hierarchy -top msec_channel; proc; flatten; memory; opt_clean; splitnets -ports; techmap; opt_clean -purge; \
	  $(unread_check)" > /dev/null 2>&1 || true
	test -s $@

$(MUTANTS_BUILD)/%/unread.passed: $(MUTANTS_BUILD)/%/unread.log
	rm -f $@
	@grep -q '^End of script' $< || { tail -5 $<; echo "unread $*: cfg_addr[1] of msec_channel is read"; exit 1; }
	@echo "unread $*: no cell of msec_channel reads cfg_addr[1]"
	touch $@

$(MUTANTS_BUILD)/%/unread.failed: $(MUTANTS_BUILD)/%/unread.log
	rm -f $@
	@grep -q 'Assertion failed: selection is not empty' $< || { tail -5 $<; echo "unread $*: the read was not found"; exit 1; }
	@echo "unread $*: cfg_addr[1] is read, as it must be"
	touch $@
