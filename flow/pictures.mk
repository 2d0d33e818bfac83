# Small layout pictures for runs/images: macros in green, cell density in grey

LAYOUT_PICTURE = mkdir -p build/pictures && \
	LAYOUT_DB=$(1) LAYOUT_BOXES=build/pictures/$(2).boxes openroad -exit -no_splash \
	  scripts/layout_picture.tcl > build/pictures/$(2).log 2>&1 && \
	python3 scripts/layout_picture.py build/pictures/$(2).boxes runs/images/$(2).png $(3)

.PHONY: picture-slice picture-top picture-top-final
picture-slice:
	$(call LAYOUT_PICTURE,$(SLICE_PLACED),vrf_slice_place,160)

picture-top:
	$(call LAYOUT_PICTURE,$(TOP_RESULTS)/3_place.odb,seginus_vrf_place,700)

picture-top-final:
	$(call LAYOUT_PICTURE,$(TOP_RESULTS)/6_final.odb,seginus_vrf_final,700)
