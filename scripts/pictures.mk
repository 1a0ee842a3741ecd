# pictures of the routed levels
# The pictures draw the layouts that lie in build/ and never start a layout run, so each rule
# checks its inputs itself and fails on a missing one.
PICTURE_DIR ?= doc/images
picture_levels := engine cluster
picture_cell_lefs = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
picture_lefs_engine = $(picture_cell_lefs) $(engine_macro_lefs)
picture_lefs_cluster = $(picture_cell_lefs) $(cluster_backend_lefs)

# engine: cell area and M4 to M6; top: cell area, M5 to M7 and the M8/M9 mesh
picture_options_engine := --layers BOUNDARY,M4,M5,M6 --width 900 --font small
picture_options_cluster := --layers BOUNDARY,M5,M6,M7,M8,M9 --labelled vpu_engine --width 1600
placement_options_engine := --width 900 --font small
placement_options_cluster := --labelled vpu_engine --width 1600

picture_inputs = for file in $(1); do \
		if [ ! -s $$file ]; then echo "pictures: $$file is missing" >&2; exit 1; fi; \
	done; mkdir -p $(@D)

layout_pictures := $(picture_levels:%=$(PICTURE_DIR)/vpu_%.png)
placement_pictures := $(picture_levels:%=$(PICTURE_DIR)/vpu_%_placement.png)

$(layout_pictures): $(PICTURE_DIR)/vpu_%.png: scripts/picture.py FORCE
	@$(call picture_inputs,$(CHECK_BUILD)/$*/final.gds $(CHECK_BUILD)/$*/final.def $(picture_lefs_$*) $(PLATFORM_DIR)/KLayout/asap7.lyp)
	$(PYTHON_EXE) scripts/picture.py $(CHECK_BUILD)/$*/final.gds $(CHECK_BUILD)/$*/final.def $@ \
		--lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lef $(picture_lefs_$*) $(picture_options_$*)

$(placement_pictures): $(PICTURE_DIR)/vpu_%_placement.png: scripts/placement_picture.py scripts/picture.py FORCE
	@$(call picture_inputs,$(CHECK_BUILD)/$*/final.def $(picture_lefs_$*))
	$(PYTHON_EXE) scripts/placement_picture.py $(CHECK_BUILD)/$*/final.def $@ --lef $(picture_lefs_$*) $(placement_options_$*)

.PHONY: pictures
pictures: $(layout_pictures) $(placement_pictures)
