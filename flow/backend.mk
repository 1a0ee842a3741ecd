# engine back end: clock tree, routing, finish, hand-off views and sign-off
# Each stage starts from the database of the stage before, in a session with the slow and
# fast corners loaded, and reruns only when its inputs or settings change.

include tools/backend.mk

engine_backend_env = $(engine_env) FAST_LIBS="$(call corner_libs,FF)" SHIFT_SDC=$(SDC_DIR)/vpu_engine.shift.sdc \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS)
engine_backend_scripts = flow/common.tcl flow/engine/backend.tcl build/engine/yield_rules.tcl \
	$(SDC_DIR)/vpu_engine.func.sdc $(SDC_DIR)/vpu_engine.shift.sdc $(LAYOUT_HOOKS)

build/engine/5_cts.stamp: build/engine/4_place.odb build/engine/yield_rules.tcl FORCE
	@$(call stamp,build/engine/4_place.odb $(engine_backend_scripts) flow/engine/cts.tcl,$(engine_backend_env))

build/engine/5_cts.odb: build/engine/5_cts.stamp
	$(engine_backend_env) $(call layout,flow/engine/cts.tcl,build/engine/5_cts.log)

build/engine/6_route.stamp: build/engine/5_cts.odb FORCE
	@$(call stamp,build/engine/5_cts.odb $(engine_backend_scripts) flow/engine/route.tcl,$(engine_backend_env))

build/engine/6_route.odb: build/engine/6_route.stamp
	$(engine_backend_env) $(call layout,flow/engine/route.tcl,build/engine/6_route.log)

# repairs on the routed database, as an ECO; a clean database passes unchanged
build/engine/6_eco.stamp: build/engine/6_route.odb FORCE
	@$(call stamp,build/engine/6_route.odb $(engine_backend_scripts) flow/eco.tcl,$(engine_backend_env) $(engine_eco_margins))

build/engine/6_eco.odb: build/engine/6_eco.stamp
	$(engine_backend_env) $(engine_eco_margins) $(call layout,flow/eco.tcl,build/engine/6_eco.log)

build/engine/7_final.stamp: build/engine/6_eco.odb FORCE
	@$(call stamp,build/engine/6_eco.odb $(engine_backend_scripts) flow/engine/finish.tcl,$(engine_backend_env))

build/engine/7_final.odb build/engine/final.def &: build/engine/7_final.stamp
	$(engine_backend_env) $(call layout,flow/engine/finish.tcl,build/engine/7_final.log)

# The cells are streamed from the kit's GDS by the layer map of the platform's KLayout
# technology. The register macros have no layout and stay empty cells (black boxes).
engine_gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(engine_macro_lefs)
engine_gds_cells = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

build/engine/final.gds: build/engine/final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(engine_gds_lefs)" \
		-rd gds_files="$(engine_gds_cells)" -rd black_boxes='fakeregfile_.*' > build/engine/gds_merge.log 2>&1 \
		|| { tail -20 build/engine/gds_merge.log; exit 1; }

# hand-off views of the routed engine for the top
# The Liberty views are written without the input driving cells, which would otherwise be
# counted into every arc and hide hold at the top, and each corner in a session of its own.
engine_view_dir := build/engine/views
view_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
engine_routed_views := $(foreach corner,slow typical fast,$(engine_view_dir)/vpu_engine_$(corner).lib)

$(engine_view_dir)/vpu_engine.sdc: $(SDC_DIR)/vpu_engine.func.sdc
	mkdir -p $(@D)
	{ echo "# written by make from $< without its set_driving_cell lines and scan cuts"; \
		grep -v -e '^set_driving_cell' -e '^set_false_path -from \[get_ports scan_in\*\]' \
			-e '^set_false_path -to \[get_ports scan_out\*\]' $<; } > $@

$(engine_view_dir)/vpu_engine.lef $(engine_view_dir)/vpu_engine.v $(engine_view_dir)/vpu_engine.spef &: build/engine/7_final.odb flow/engine/views.tcl
	mkdir -p $(engine_view_dir)
	$(engine_env) $(call layout,flow/engine/views.tcl,$(engine_view_dir)/abstract.log)

$(engine_routed_views): $(engine_view_dir)/vpu_engine_%.lib: $(engine_view_dir)/vpu_engine.spef $(engine_view_dir)/vpu_engine.sdc flow/engine/views.tcl
	$(engine_env) SDC=$(engine_view_dir)/vpu_engine.sdc CORNER=$* CORNER_LIBS="$(call corner_libs,$(call view_corner_code,$*))" \
	$(call layout,flow/engine/views.tcl,$(engine_view_dir)/timing_model_$*.log)

# sign-off of the routed engine in full, both modes at every corner
SIGNOFF_CORES ?= 8

.PHONY: cts-engine route-engine finish-engine views-engine signoff-engine
cts-engine: build/engine/5_cts.odb
route-engine: build/engine/6_route.odb
finish-engine: build/engine/final.gds
views-engine: $(engine_view_dir)/vpu_engine.lef $(engine_view_dir)/vpu_engine.v $(engine_view_dir)/vpu_engine.spef $(engine_routed_views)

signoff-engine: build/engine/final.gds build/engine/final.def
	signoff run signoff/vpu_engine.toml -j $(SIGNOFF_CORES) --out build/signoff/vpu_engine $(SIGNOFF_FLAGS)
