# top back end: clock tree, routing, finish, GDS, hand-off views and sign-off
# From the clock tree on, the engine is read by the views of its routed layout, slow and fast
# corners in one session. Each stage reruns only when its inputs or settings change.

include tools/cluster.mk

cluster_engine_views := build/engine/views
cluster_engine_inputs := $(cluster_engine_views)/vpu_engine.lef $(cluster_engine_views)/vpu_engine_slow.lib \
	$(cluster_engine_views)/vpu_engine_fast.lib
cluster_backend_lefs := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(cluster_engine_views)/vpu_engine.lef
cluster_backend_env = LEVEL=cluster SDC=$(SDC_DIR)/vpu_cluster.func.sdc SHIFT_SDC=$(SDC_DIR)/vpu_cluster.shift.sdc \
	DIE_SIZE="$(cluster_die_size)" \
	MACRO_LEFS="$(cluster_backend_lefs)" \
	MACRO_LIBS="$(LIB_DIR)/fakeram_256x64.lib $(cluster_engine_views)/vpu_engine_slow.lib" \
	FAST_LIBS="$(call corner_libs,FF)" \
	FAST_MACRO_LIBS="$(LIB_DIR)/fakeram_256x64.lib $(cluster_engine_views)/vpu_engine_fast.lib" \
	LAYOUT_HOOKS="$(cluster_layout_hooks)"
cluster_backend_scripts = flow/common.tcl flow/cluster/backend.tcl build/cluster/yield_rules.tcl $(cluster_layout_hooks) \
	$(SDC_DIR)/vpu_cluster.func.sdc $(SDC_DIR)/vpu_cluster.shift.sdc

build/cluster/5_cts.stamp: build/cluster/4_place.odb build/cluster/yield_rules.tcl $(cluster_engine_inputs) FORCE
	@$(call stamp,build/cluster/4_place.odb $(cluster_backend_scripts) $(cluster_engine_inputs) flow/cluster/cts.tcl,$(cluster_backend_env))

build/cluster/5_cts.odb: build/cluster/5_cts.stamp
	$(cluster_backend_env) $(call layout,flow/cluster/cts.tcl,build/cluster/5_cts.log)

build/cluster/6_route.stamp: build/cluster/5_cts.odb FORCE
	@$(call stamp,build/cluster/5_cts.odb $(cluster_backend_scripts) flow/cluster/route.tcl,$(cluster_backend_env))

build/cluster/6_route.odb: build/cluster/6_route.stamp
	$(cluster_backend_env) $(call layout,flow/cluster/route.tcl,build/cluster/6_route.log)

# repairs on the routed database, as an ECO; a clean database passes unchanged
build/cluster/6_eco.stamp: build/cluster/6_route.odb FORCE
	@$(call stamp,build/cluster/6_route.odb $(cluster_backend_scripts) flow/eco.tcl,$(cluster_backend_env) $(cluster_eco_margins))

build/cluster/6_eco.odb: build/cluster/6_eco.stamp
	$(cluster_backend_env) $(cluster_eco_margins) $(call layout,flow/eco.tcl,build/cluster/6_eco.log)

build/cluster/7_final.stamp: build/cluster/6_eco.odb FORCE
	@$(call stamp,build/cluster/6_eco.odb $(cluster_backend_scripts) flow/cluster/finish.tcl,$(cluster_backend_env))

build/cluster/7_final.odb build/cluster/final.def &: build/cluster/7_final.stamp
	$(cluster_backend_env) $(call layout,flow/cluster/finish.tcl,build/cluster/7_final.log)

# The engines come from their own GDS and the cells from the kit's. The L1 banks and the
# engines' register macros have no layout and stay empty cells (black boxes). Every LEF is
# given by its full path: the merge would look for a relative one beside the DEF, and a
# mirrored engine without its LEF size lands below the die.
cluster_gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(abspath $(cluster_backend_lefs))
cluster_gds_cells = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	build/engine/final.gds

build/cluster/final.gds: build/cluster/final.def build/engine/final.gds $(cluster_engine_views)/vpu_engine.lef flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(cluster_gds_lefs)" \
		-rd gds_files="$(cluster_gds_cells)" -rd black_boxes='fakeram_.*|fakeregfile_.*' > build/cluster/gds_merge.log 2>&1 \
		|| { tail -20 build/cluster/gds_merge.log; exit 1; }

# hand-off views of the routed top
# The Liberty views are written without the input driving cells, which would otherwise be
# counted into every arc, and without the functional mode's scan cuts, which would drop the
# scan ports' arcs that the shift mode times. Each corner runs in a session of its own.
cluster_view_dir := build/cluster/views
cluster_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
cluster_routed_views := $(foreach corner,slow typical fast,$(cluster_view_dir)/vpu_cluster_$(corner).lib)

$(cluster_view_dir)/vpu_cluster.sdc: $(SDC_DIR)/vpu_cluster.func.sdc
	mkdir -p $(@D)
	{ echo "# written by make from $< without its set_driving_cell lines and scan cuts"; \
		grep -v -e '^set_driving_cell' -e '^set_false_path -from \[get_ports scan_in\*\]' \
			-e '^set_false_path -to \[get_ports scan_out\*\]' $<; } > $@

$(cluster_view_dir)/vpu_cluster.lef $(cluster_view_dir)/vpu_cluster.v $(cluster_view_dir)/vpu_cluster.spef &: build/cluster/7_final.odb flow/cluster/views.tcl
	mkdir -p $(cluster_view_dir)
	$(cluster_backend_env) $(call layout,flow/cluster/views.tcl,$(cluster_view_dir)/abstract.log)

$(cluster_routed_views): $(cluster_view_dir)/vpu_cluster_%.lib: $(cluster_view_dir)/vpu_cluster.spef $(cluster_view_dir)/vpu_cluster.sdc flow/cluster/views.tcl
	$(cluster_backend_env) SDC=$(cluster_view_dir)/vpu_cluster.sdc CORNER=$* \
		CORNER_LIBS="$(call corner_libs,$(call cluster_corner_code,$*))" \
		MACRO_LIBS="$(LIB_DIR)/fakeram_256x64.lib $(cluster_engine_views)/vpu_engine_$*.lib" \
		$(call layout,flow/cluster/views.tcl,$(cluster_view_dir)/timing_model_$*.log)

# floorplan and scan targets of the placed top
check-floorplan-cluster: build/cluster/4_place.odb
	LEVEL=cluster FLOORPLAN_DEF=build/cluster/4_place.def MACRO_LEFS="$(cluster_macro_lefs)" \
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# sign-off of the routed top in full, both modes at every corner; its levels check needs
# the engine's passing run
SIGNOFF_CORES ?= 8

.PHONY: cts-cluster route-cluster finish-cluster views-cluster signoff-cluster check-floorplan-cluster
cts-cluster: build/cluster/5_cts.odb
route-cluster: build/cluster/6_route.odb
finish-cluster: build/cluster/final.gds
views-cluster: $(cluster_view_dir)/vpu_cluster.lef $(cluster_view_dir)/vpu_cluster.v $(cluster_view_dir)/vpu_cluster.spef $(cluster_routed_views)

signoff-cluster: build/cluster/final.gds build/cluster/final.def
	signoff run signoff/vpu_cluster.toml -j $(SIGNOFF_CORES) --out build/signoff/vpu_cluster $(SIGNOFF_FLAGS)
