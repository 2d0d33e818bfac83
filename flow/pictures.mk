# Layout pictures for runs/images
#
# The PNG files in runs/images are generated here and committed with these targets. They
# are drawn from the run in build/, or from the results folders named by PICTURE_TOP and
# PICTURE_SLICE. The committed ones come from run 24's build (top-final-24L, which is
# top-final-24 with the last repair, and slice-eco-7; placement pictures from the same
# folders). Each slice instance in the top's
# pictures is drawn from the slice's own final database.

PICTURE_TOP ?= $(TOP_RESULTS)
PICTURE_SLICE ?= $(SLICE_RESULTS)
PICTURE_DIR = $(BUILD_DIR)/pictures
TOP_PICTURE_WIDTH = 900
SLICE_PICTURE_WIDTH = 600

# Shapes of a database ($(1)) into $(PICTURE_DIR)/$(2).shapes
picture_shapes = mkdir -p $(PICTURE_DIR) && \
	LAYOUT_DB=$(1) LAYOUT_SHAPES=$(PICTURE_DIR)/$(2).shapes openroad -exit -no_splash \
	  scripts/layout_picture.tcl > $(PICTURE_DIR)/$(2).log 2>&1

.PHONY: pictures picture-slice picture-slice-final picture-top picture-top-final
pictures: picture-slice picture-slice-final picture-top picture-top-final

picture-slice:
	$(call picture_shapes,$(PICTURE_SLICE)/3_place.odb,vrf_slice_place)
	python3 scripts/layout_picture.py runs/images/vrf_slice_place.png $(SLICE_PICTURE_WIDTH) \
	  $(PICTURE_DIR)/vrf_slice_place.shapes

picture-slice-final:
	$(call picture_shapes,$(PICTURE_SLICE)/6_final.odb,vrf_slice_final)
	python3 scripts/layout_picture.py runs/images/vrf_slice_final.png $(SLICE_PICTURE_WIDTH) \
	  $(PICTURE_DIR)/vrf_slice_final.shapes

# The top's pictures draw the finished slice in every slice instance
picture-top: picture-slice-final
	$(call picture_shapes,$(PICTURE_TOP)/3_place.odb,seginus_vrf_place)
	python3 scripts/layout_picture.py runs/images/seginus_vrf_place.png $(TOP_PICTURE_WIDTH) \
	  $(PICTURE_DIR)/seginus_vrf_place.shapes $(PICTURE_DIR)/vrf_slice_final.shapes

picture-top-final: picture-slice-final
	$(call picture_shapes,$(PICTURE_TOP)/6_final.odb,seginus_vrf_final)
	python3 scripts/layout_picture.py runs/images/seginus_vrf_final.png $(TOP_PICTURE_WIDTH) \
	  $(PICTURE_DIR)/seginus_vrf_final.shapes $(PICTURE_DIR)/vrf_slice_final.shapes

# IR drop maps from sign-off's voltage tables, on one full scale a level (2 mV in the
# slice, 10 mV at the top), so that the maps of a net before and after a grid change
# compare. The top's tables must come from a run that counted the slices' power.
IR_MAP_TAG ?= after
IR_SLICE_TABLES ?= build/signoff/vrf_slice/ir
IR_TOP_TABLES ?= build/signoff/seginus_vrf/ir
IR_MAP = python3 scripts/ir_map.py $(1)/$(2).voltage.csv 0.7 runs/images/$(3)_ir_$(2)_$(IR_MAP_TAG).png $(4)

.PHONY: ir-maps
ir-maps:
	$(call IR_MAP,$(IR_SLICE_TABLES),VDD,vrf_slice,120 2.0)
	$(call IR_MAP,$(IR_SLICE_TABLES),VSS,vrf_slice,120 ground 2.0)
	$(call IR_MAP,$(IR_TOP_TABLES),VDD,seginus_vrf,700 10)
	$(call IR_MAP,$(IR_TOP_TABLES),VSS,seginus_vrf,700 ground 10)
