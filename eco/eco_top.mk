# Top ECO onto the updated kit and the channel's ECO views: make eco-top
# Each stage reads the one before and writes its own database under
# ECO_TOP. The frozen top in ECO_TOP_FROZEN_DIR is only read, so the ECO can
# be tried on another routed top, for example
#   make eco-top ECO_TOP_FROZEN_DIR=build/msec_top_run15 ECO_TOP=build/eco_top_dev
ECO_TOP_FROZEN_DIR ?= $(TOP)
ECO_TOP ?= $(TOP)/eco
ECO_TOP_FROZEN = $(ECO_TOP_FROZEN_DIR)/6_final.odb
ECO_TOP_KIT = $(ECO_TOP)/kit
ECO_TOP_VIEWS := $(ECO_CHANNEL)/views_final
ECO_TOP_CHANNEL_GDS := $(ECO_CHANNEL)/6_final.gds
ECO_TOP_FILES = $(KIT_UPDATE)/update.json eco/eco_kit.tcl flow/kit.tcl flow/report_common.tcl \
  flow/msec_channel/backend.tcl flow/msec_top/backend.tcl $(TOP_SDC) \
  $(ECO_TOP_VIEWS)/msec_channel.lef $(ECO_TOP_VIEWS)/msec_channel_ss.lib \
  $(ECO_TOP_VIEWS)/msec_channel_tt.lib $(ECO_TOP_VIEWS)/msec_channel_ff.lib
ECO_TOP_ENV = env FLOW_HOME=$(abspath $(ECO_TOP_KIT)) BUILD=$(ECO_TOP) SDC=$(TOP_SDC) KIT_UPDATE=$(KIT_UPDATE) \
  CHANNEL_VIEWS=$(ECO_TOP_VIEWS)

# The stages that route take their own thread count. It is a variable of
# its own, because the channel's route stages key on ECO_ROUTE_THREADS.
# Ten threads: in make signoff these stages share the machine only with
# the frozen top's sign-off run (-j THREADS) and flat timing.
ECO_TOP_ROUTE_THREADS ?= 10

# Every stage that routes runs through eco/route_retry.sh: when the
# detailed router stops on DRT-1231, a pin without an access point, the
# stage runs again from its input database with the nets of the pins named
# unrouted (eco/free_pins.tcl). The wrapper sets DATABASE.
ECO_RETRY_FILES := eco/route_retry.sh eco/free_pins.tcl

.PHONY: eco-kit-top eco-swap-top eco-route-top eco-repair-top eco-repair-again-top eco-final-top eco-gds-top eco-top eco-measures-top

eco-kit-top: kit-update
	@mkdir -p $(ECO_TOP_KIT)/platforms/asap7/lib
	@for item in lef gds KLayout; do ln -sfn $(KIT_PLATFORM)/$$item $(ECO_TOP_KIT)/platforms/asap7/$$item; done
	@ln -sfn $(abspath $(KIT_UPDATE)/lib) $(ECO_TOP_KIT)/platforms/asap7/lib/NLDM
	@for item in setRC.tcl rcx_patterns.rules; do ln -sfn $(abspath $(KIT_UPDATE)/$$item) $(ECO_TOP_KIT)/platforms/asap7/$$item; done

eco-swap-top: eco-kit-top eco-views-channel
	@$(STAGE) $(ECO_TOP)/1_swap.odb $(ECO_TOP)/logs/1_swap.log \
	  $(ECO_TOP_FILES) eco/top_1_swap.tcl $(ECO_TOP_FROZEN) -- \
	  $(ECO_TOP_ENV) FROZEN=$(ECO_TOP_FROZEN) THREADS=$(THREADS) $(OPENROAD) eco/top_1_swap.tcl
	@cat $(ECO_TOP)/reports/1_swap.txt

eco-route-top: eco-swap-top
	@$(STAGE) $(ECO_TOP)/2_route.odb $(ECO_TOP)/logs/2_route.log \
	  $(ECO_TOP_FILES) $(ECO_RETRY_FILES) flow/route_repair.tcl eco/top_2_route.tcl $(ECO_TOP)/1_swap.odb -- \
	  $(ECO_TOP_ENV) THREADS=$(ECO_TOP_ROUTE_THREADS) \
	  sh eco/route_retry.sh $(ECO_TOP)/1_swap.odb $(ECO_TOP)/2_route_freed.odb $(OPENROAD) eco/top_2_route.tcl
	@cat $(ECO_TOP)/reports/6_route_counts.txt
	@head -n 18 $(ECO_TOP)/reports/2_route_timing.txt

# Repair on the extracted routes, twice: the second round repairs what the
# routes of the first left, on their extraction
ECO_TOP_REPAIR_FILES = $(ECO_TOP_FILES) $(ECO_RETRY_FILES) flow/route_repair.tcl flow/routed_eco.tcl flow/msec_top/clock_pin_slew.tcl eco/top_port_skew.tcl eco/top_3_repair.tcl

eco-repair-top: eco-route-top
	@$(STAGE) $(ECO_TOP)/3_repair.odb $(ECO_TOP)/logs/3_repair.log \
	  $(ECO_TOP_REPAIR_FILES) $(ECO_TOP)/2_route.odb $(ECO_TOP)/2_route.spef -- \
	  $(ECO_TOP_ENV) SPEF=$(ECO_TOP)/2_route.spef STAGE_NAME=3_repair THREADS=$(ECO_TOP_ROUTE_THREADS) \
	  sh eco/route_retry.sh $(ECO_TOP)/2_route.odb $(ECO_TOP)/3_repair_freed.odb $(OPENROAD) eco/top_3_repair.tcl
	@cat $(ECO_TOP)/reports/3_repair.txt
	@head -n 18 $(ECO_TOP)/reports/3_repair_timing.txt

eco-repair-again-top: eco-repair-top
	@$(STAGE) $(ECO_TOP)/4_repair.odb $(ECO_TOP)/logs/4_repair.log \
	  $(ECO_TOP_REPAIR_FILES) $(ECO_TOP)/3_repair.odb $(ECO_TOP)/3_repair.spef -- \
	  $(ECO_TOP_ENV) SPEF=$(ECO_TOP)/3_repair.spef STAGE_NAME=4_repair THREADS=$(ECO_TOP_ROUTE_THREADS) \
	  sh eco/route_retry.sh $(ECO_TOP)/3_repair.odb $(ECO_TOP)/4_repair_freed.odb $(OPENROAD) eco/top_3_repair.tcl
	@cat $(ECO_TOP)/reports/4_repair.txt
	@head -n 18 $(ECO_TOP)/reports/4_repair_timing.txt

# The top's own final stage, on the updated kit: Vt swaps and hold buffers
# on the extracted routes, fill, the final database, netlist and SPEF
eco-final-top: eco-repair-again-top
	@$(STAGE) $(ECO_TOP)/6_final.odb $(ECO_TOP)/logs/6_final.log \
	  $(ECO_TOP_FILES) $(ECO_RETRY_FILES) flow/route_repair.tcl flow/routed_eco.tcl flow/msec_top/6_final.tcl $(ECO_TOP)/4_repair.odb $(ECO_TOP)/4_repair.spef -- \
	  $(ECO_TOP_ENV) SPEF=$(ECO_TOP)/4_repair.spef THREADS=$(ECO_TOP_ROUTE_THREADS) \
	  sh eco/route_retry.sh $(ECO_TOP)/4_repair.odb $(ECO_TOP)/6_final_freed.odb $(OPENROAD) flow/msec_top/6_final.tcl
	@head -n 40 $(ECO_TOP)/reports/6_route_timing.txt

eco-gds-top: eco-final-top eco-gds-channel
	@$(STAGE) $(ECO_TOP)/6_final.gds $(ECO_TOP)/logs/7_gds.log \
	  flow/msec_top/7_gds.py $(ECO_TOP)/6_final.def $(ECO_TOP_CHANNEL_GDS) $(ECO_TOP_VIEWS)/msec_channel.lef -- \
	  env FLOW_HOME=$(abspath $(ECO_TOP_KIT)) BUILD=$(ECO_TOP) CHANNEL_VIEWS=$(ECO_TOP_VIEWS) \
	  CHANNEL_GDS=$(ECO_TOP_CHANNEL_GDS) $(KLAYOUT) -zz -r flow/msec_top/7_gds.py

eco-top: eco-gds-top

eco-measures-top: kit-update
	@env FROZEN=$(ECO_TOP_FROZEN) ECO=$(ECO_TOP)/6_final.odb \
	  BANNED=$(KIT_UPDATE)/banned_cells.txt $(OPENROAD) eco/eco_measures.tcl
