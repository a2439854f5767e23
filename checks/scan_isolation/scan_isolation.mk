# Proof that scan_in reaches no register in functional mode:
# make scan-isolation-channel scan-isolation-top scan-isolation-selftest

PYTHON ?= python3
SCAN_ISOLATION_BUILD ?= build/scan_isolation
SCAN_ISOLATION_CHANNEL_NETLIST ?= build/msec_channel/6_final.v
SCAN_ISOLATION_TOP_NETLIST ?= build/msec_top/6_final.v
SCAN_ISOLATION_THREADS ?= 2
SCAN_ISOLATION := $(PYTHON) checks/scan_isolation/scan_isolation.py --threads $(SCAN_ISOLATION_THREADS)

.PHONY: scan-isolation-channel scan-isolation-top scan-isolation-selftest

scan-isolation-channel:
	$(SCAN_ISOLATION) --level msec_channel --netlist $(SCAN_ISOLATION_CHANNEL_NETLIST) \
	  --out $(SCAN_ISOLATION_BUILD)/msec_channel

# The top takes each channel as a black box whose outputs are free, which
# holds only on a passing channel run of the same netlist.
scan-isolation-top: scan-isolation-channel
	$(SCAN_ISOLATION) --level msec_top --netlist $(SCAN_ISOLATION_TOP_NETLIST) \
	  --channel-netlist $(SCAN_ISOLATION_CHANNEL_NETLIST) \
	  --channel-result $(SCAN_ISOLATION_BUILD)/msec_channel/result.json \
	  --out $(SCAN_ISOLATION_BUILD)/msec_top

# Edited copies of both netlists, two checks at a time on one thread each
scan-isolation-selftest: scan-isolation-channel
	$(PYTHON) checks/scan_isolation/bad_inputs.py --channel-netlist $(SCAN_ISOLATION_CHANNEL_NETLIST) \
	  --channel-result $(SCAN_ISOLATION_BUILD)/msec_channel/result.json \
	  --top-netlist $(SCAN_ISOLATION_TOP_NETLIST) --jobs $(SCAN_ISOLATION_THREADS) \
	  --out $(SCAN_ISOLATION_BUILD)/bad
