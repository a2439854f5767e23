# msec_top from placement to GDS (make final-top)

# The back end reads the routed channel's views and GDS. Placement used the
# placed channel's abstract, and the stages stop if the two differ.
CHANNEL_FINAL_VIEWS := $(CHANNEL)/views_final
TOP_BACKEND = $(KIT) flow/report_common.tcl flow/msec_top/backend.tcl $(TOP_SDC) \
  $(CHANNEL_FINAL_VIEWS)/msec_channel.lef $(CHANNEL_FINAL_VIEWS)/msec_channel_ss.lib \
  $(CHANNEL_FINAL_VIEWS)/msec_channel_tt.lib $(CHANNEL_FINAL_VIEWS)/msec_channel_ff.lib

# Detailed routing is most of the top's run: 3 h 22 min on 8 threads (run 07)
TOP_ROUTE_THREADS ?= 12

# The stages that route a routed database again run through
# eco/route_retry.sh: when the detailed router stops on DRT-1231, a pin
# without an access point on a net that kept its wire, the stage runs again
# on a copy of its input in which those nets have no wire, and routes them
# first (route_unrouted_nets, flow/routed_eco.tcl). The clean-checkout make
# signoff of runs/19 stopped on such a pin in 6_eco, a scan input.
TOP_RETRY_FILES := eco/route_retry.sh eco/free_pins.tcl

.PHONY: cts-top route-top gds-top final-top

cts-top: place-top views-final-channel
	@$(STAGE) $(TOP)/5_cts.odb $(TOP)/logs/5_cts.log \
	  $(TOP_BACKEND) flow/msec_top/5_cts.tcl $(TOP)/4_place.odb -- \
	  env BUILD=$(TOP) DATABASE=$(TOP)/4_place.odb SDC=$(TOP_SDC) CHANNEL_VIEWS=$(CHANNEL_FINAL_VIEWS) \
	  $(OPENROAD) flow/msec_top/5_cts.tcl
	@head -n 42 $(TOP)/reports/5_cts_timing.txt

route-top: cts-top
	@$(STAGE) $(TOP)/6_route.odb $(TOP)/logs/6_route.log \
	  $(TOP_BACKEND) flow/msec_top/6_route.tcl $(TOP)/5_cts.odb -- \
	  env BUILD=$(TOP) DATABASE=$(TOP)/5_cts.odb SDC=$(TOP_SDC) CHANNEL_VIEWS=$(CHANNEL_FINAL_VIEWS) \
	  THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) flow/msec_top/6_route.tcl
	@$(STAGE) $(TOP)/6_eco.odb $(TOP)/logs/6_eco.log \
	  $(TOP_BACKEND) $(TOP_RETRY_FILES) flow/route_repair.tcl flow/routed_eco.tcl flow/msec_channel/backend.tcl flow/msec_top/clock_pin_slew.tcl flow/msec_top/6_eco.tcl $(TOP)/6_route.odb $(TOP)/6_route.spef -- \
	  env BUILD=$(TOP) SPEF=$(TOP)/6_route.spef SDC=$(TOP_SDC) CHANNEL_VIEWS=$(CHANNEL_FINAL_VIEWS) THREADS=$(TOP_ROUTE_THREADS) \
	  sh eco/route_retry.sh $(TOP)/6_route.odb $(TOP)/6_eco_freed.odb $(OPENROAD) flow/msec_top/6_eco.tcl
	@$(STAGE) $(TOP)/6_final.odb $(TOP)/logs/6_final.log \
	  $(TOP_BACKEND) $(TOP_RETRY_FILES) flow/route_repair.tcl flow/routed_eco.tcl flow/msec_top/6_final.tcl $(TOP)/6_eco.odb $(TOP)/6_eco.spef -- \
	  env BUILD=$(TOP) SPEF=$(TOP)/6_eco.spef SDC=$(TOP_SDC) CHANNEL_VIEWS=$(CHANNEL_FINAL_VIEWS) THREADS=$(TOP_ROUTE_THREADS) \
	  sh eco/route_retry.sh $(TOP)/6_eco.odb $(TOP)/6_final_freed.odb $(OPENROAD) flow/msec_top/6_final.tcl
	@cat $(TOP)/reports/6_route_timing.txt

gds-top: route-top gds-channel
	@$(STAGE) $(TOP)/6_final.gds $(TOP)/logs/7_gds.log \
	  flow/msec_top/7_gds.py $(TOP)/6_final.def $(CHANNEL)/6_final.gds $(CHANNEL_FINAL_VIEWS)/msec_channel.lef -- \
	  env BUILD=$(TOP) CHANNEL_VIEWS=$(CHANNEL_FINAL_VIEWS) CHANNEL_GDS=$(CHANNEL)/6_final.gds \
	  $(KLAYOUT) -zz -r flow/msec_top/7_gds.py

final-top: gds-top
