# Spine and congestion pictures of msec_top (doc/pictures/, generated here)
#
# Both are drawn from one database with route guides, by default the routed
# top of make route-top. Another one can be given, e.g.
#   make pictures-spine TOP_PICTURE_DATABASE=other.odb TOP_PICTURE_DIR=build/other
# The spine lies between the channels' halos, y = 146.76 to 188.04 um, and
# the channels' edges are at 146.88 and 187.92 um.

KLAYOUT ?= klayout
TOP_PICTURE_DATABASE ?= $(TOP)/6_route.odb
TOP_PICTURE_SOURCE ?= $(TOP_PICTURE_DATABASE)
TOP_PICTURE_DIR ?= doc/pictures
TOP_PICTURE_WORK ?= $(TOP)/pictures
# Central third of the spine and 3 um of the channels
TOP_SPINE_WINDOW ?= 297 143.76 593 191.04
TOP_SPINE_ROWS ?= 143.76 191.04
TOP_SPINE_EDGES ?= 146.88 187.92

.PHONY: picture-spine picture-congestion pictures-spine

picture-spine:
	@test -f $(TOP_PICTURE_DATABASE) || { echo "picture-spine: no $(TOP_PICTURE_DATABASE) (make route-top, or set TOP_PICTURE_DATABASE)"; exit 1; }
	@mkdir -p $(TOP_PICTURE_WORK) $(TOP_PICTURE_DIR)
	env DATABASE=$(TOP_PICTURE_DATABASE) WINDOW="$(TOP_SPINE_WINDOW)" OUT=$(TOP_PICTURE_WORK)/spine_boxes.txt \
	  $(OPENROAD) flow/spine_boxes.tcl > $(TOP_PICTURE_WORK)/spine_boxes.log
	$(KLAYOUT) -zz -r flow/spine_picture.py -rd boxes=$(TOP_PICTURE_WORK)/spine_boxes.txt \
	  -rd out=$(TOP_PICTURE_DIR)/msec_top_spine.png \
	  -rd "title=msec_top spine, x = $(word 1,$(TOP_SPINE_WINDOW)) to $(word 3,$(TOP_SPINE_WINDOW)) um ($(TOP_PICTURE_SOURCE))"

picture-congestion:
	@test -f $(TOP_PICTURE_DATABASE) || { echo "picture-congestion: no $(TOP_PICTURE_DATABASE) (make route-top, or set TOP_PICTURE_DATABASE)"; exit 1; }
	@mkdir -p $(TOP_PICTURE_WORK) $(TOP_PICTURE_DIR)
	env DATABASE=$(TOP_PICTURE_DATABASE) ROWS="$(TOP_SPINE_ROWS)" OUT=$(TOP_PICTURE_WORK)/congestion_map.txt \
	  $(OPENROAD) flow/congestion_map.tcl > $(TOP_PICTURE_WORK)/congestion_map.log
	$(KLAYOUT) -zz -r flow/congestion_picture.py -rd data=$(TOP_PICTURE_WORK)/congestion_map.txt \
	  -rd out=$(TOP_PICTURE_DIR)/msec_top_congestion.png -rd "spine=$(TOP_SPINE_EDGES)" \
	  -rd "title=msec_top spine congestion at global route ($(TOP_PICTURE_SOURCE))"

pictures-spine: picture-spine picture-congestion
