# Functional ECO on the routed layouts, run only while a change list is pending
# (eco/engine_changes.txt, absent while none is). The ECO starts from the routed databases as
# they lie in build/engine and build/cluster. They are read by content and never named as
# prerequisites, so that no change to the sources can make these rules rerun the flow, and a
# missing one stops the run.
eco_dir := build/eco
eco_engine_dir := $(eco_dir)/engine
eco_cluster_dir := $(eco_dir)/cluster
eco_engine_start := build/engine/6_eco.odb
eco_engine_changes := eco/engine_changes.txt
eco_cluster_start := build/cluster/7_final.odb build/cluster/final.def

ifneq ($(wildcard $(eco_engine_changes)),)

eco_inputs = for file in $(1); do \
		if [ ! -s $$file ]; then echo "eco: $$file is missing: the ECO starts from the routed build" >&2; exit 1; fi; \
	done

# engine: the change list applied to the routed database, the touched nets routed with every
# other wire held, timing judged and repaired at the ECO stage's margins
eco_engine_env = BUILD_DIR=$(eco_engine_dir) $(engine_backend_env) $(engine_eco_margins) \
	ECO_START=$(eco_engine_start) ECO_CHANGES=$(eco_engine_changes)
eco_engine_scripts = eco/common.tcl eco/engine_edit.tcl eco/route_held.tcl eco/engine_eco.tcl $(eco_engine_changes) \
	$(filter-out build/%,$(engine_backend_scripts))
eco_rounds := 1 2 3

$(eco_engine_dir)/6_eco.stamp: FORCE
	@$(call eco_inputs,$(eco_engine_start) build/engine/yield_rules.tcl)
	@$(call stamp,$(eco_engine_start) build/engine/yield_rules.tcl $(eco_engine_scripts),$(eco_engine_env))

# Each round routes the nets that the one before left unrouted. A round that repairs timing
# saves its database for the next one, and the first round that meets the margins saves 6_eco.
$(eco_engine_dir)/6_eco.odb $(eco_engine_dir)/6_eco.def $(eco_engine_dir)/6_eco.marks &: $(eco_engine_dir)/6_eco.stamp
	rm -f $(eco_engine_dir)/6_start.* $(eco_engine_dir)/6_round* $(eco_engine_dir)/6_eco.{odb,def,txt,marks}
	cp build/engine/yield_rules.tcl $(eco_engine_dir)/yield_rules.tcl
	$(eco_engine_env) $(call layout,eco/engine_edit.tcl,$(eco_engine_dir)/6_edit.log)
	for round in $(eco_rounds); do \
		ECO_ROUND=$$round $(eco_engine_env) $(call layout,eco/route_held.tcl,$(eco_engine_dir)/6_round$$round.route.log); \
		ECO_ROUND=$$round $(eco_engine_env) $(call layout,eco/engine_eco.tcl,$(eco_engine_dir)/6_round$$round.log); \
		if [ -e $(eco_engine_dir)/6_eco.odb ]; then break; fi; \
	done; \
	if [ ! -e $(eco_engine_dir)/6_eco.odb ]; then echo "eco: timing not met after $(words $(eco_rounds)) rounds" >&2; exit 1; fi

# finish, GDS and hand-off views by the flow's own scripts, in the ECO's folder
eco_engine_finish_env = BUILD_DIR=$(eco_engine_dir) $(engine_backend_env)

$(eco_engine_dir)/7_final.stamp: $(eco_engine_dir)/6_eco.odb FORCE
	@$(call stamp,$(eco_engine_dir)/6_eco.odb $(filter-out build/%,$(engine_backend_scripts)) flow/engine/finish.tcl,$(eco_engine_finish_env))

$(eco_engine_dir)/7_final.odb $(eco_engine_dir)/final.def &: $(eco_engine_dir)/7_final.stamp
	$(eco_engine_finish_env) $(call layout,flow/engine/finish.tcl,$(eco_engine_dir)/7_final.log)

$(eco_engine_dir)/final.gds: $(eco_engine_dir)/final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(engine_gds_lefs)" \
		-rd gds_files="$(engine_gds_cells)" -rd black_boxes='fakeregfile_.*' > $(eco_engine_dir)/gds_merge.log 2>&1 \
		|| { tail -20 $(eco_engine_dir)/gds_merge.log; exit 1; }

# view constraints, written as in the flow
define eco_view_sdc
mkdir -p $(@D)
{ echo "# written by make from $< without its set_driving_cell lines and scan cuts"; \
	grep -v -e '^set_driving_cell' -e '^set_false_path -from \[get_ports scan_in\*\]' \
		-e '^set_false_path -to \[get_ports scan_out\*\]' $<; } > $@
endef

eco_engine_views := $(eco_engine_dir)/views
eco_engine_libs := $(foreach corner,slow typical fast,$(eco_engine_views)/vpu_engine_$(corner).lib)

$(eco_engine_views)/vpu_engine.sdc: $(SDC_DIR)/vpu_engine.func.sdc
	$(eco_view_sdc)

$(eco_engine_views)/vpu_engine.lef $(eco_engine_views)/vpu_engine.v $(eco_engine_views)/vpu_engine.spef &: \
		$(eco_engine_dir)/7_final.odb flow/engine/views.tcl
	mkdir -p $(eco_engine_views)
	BUILD_DIR=$(eco_engine_dir) $(engine_env) $(call layout,flow/engine/views.tcl,$(eco_engine_views)/abstract.log)

$(eco_engine_libs): $(eco_engine_views)/vpu_engine_%.lib: $(eco_engine_views)/vpu_engine.spef \
		$(eco_engine_views)/vpu_engine.sdc flow/engine/views.tcl
	BUILD_DIR=$(eco_engine_dir) $(engine_env) SDC=$(eco_engine_views)/vpu_engine.sdc CORNER=$* \
	CORNER_LIBS="$(call corner_libs,$(call view_corner_code,$*))" \
	$(call layout,flow/engine/views.tcl,$(eco_engine_views)/timing_model_$*.log)

# The top is reused as it is, so the engine's abstract must keep its pins and obstructions.
$(eco_engine_views)/lef_compare.txt: $(eco_engine_views)/vpu_engine.lef eco/compare_lef.py
	@$(call eco_inputs,build/engine/views/vpu_engine.lef)
	python3 eco/compare_lef.py build/engine/views/vpu_engine.lef $< > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@; cat $@

# top: its routed database and DEF as they are (asserted before the merge), merged with the ECO'd engine's GDS and timed with
# its views, which stand in for the routed engine's in the top's settings
eco_cluster_lefs := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(eco_engine_views)/vpu_engine.lef
eco_cluster_env = BUILD_DIR=$(eco_cluster_dir) $(subst $(cluster_engine_views)/,$(eco_engine_views)/,$(cluster_backend_env))

$(eco_cluster_dir)/7_final.stamp: FORCE
	@$(call eco_inputs,$(eco_cluster_start))
	@$(call stamp,$(eco_cluster_start),cluster)

$(eco_cluster_dir)/7_final.odb $(eco_cluster_dir)/final.def &: $(eco_cluster_dir)/7_final.stamp
	cp $(eco_cluster_start) $(eco_cluster_dir)/

eco_cluster_gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(abspath $(eco_cluster_lefs))
eco_cluster_gds_cells = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	$(eco_engine_dir)/final.gds

$(eco_cluster_dir)/final.gds: $(eco_cluster_dir)/final.def $(eco_engine_dir)/final.gds $(eco_engine_views)/lef_compare.txt \
		flow/gds_merge.py
	@$(call same_layout,$<,build/cluster/final.def)
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(eco_cluster_gds_lefs)" \
		-rd gds_files="$(eco_cluster_gds_cells)" -rd black_boxes='fakeram_.*|fakeregfile_.*' > $(eco_cluster_dir)/gds_merge.log 2>&1 \
		|| { tail -20 $(eco_cluster_dir)/gds_merge.log; exit 1; }

eco_cluster_views := $(eco_cluster_dir)/views
eco_cluster_libs := $(foreach corner,slow typical fast,$(eco_cluster_views)/vpu_cluster_$(corner).lib)

$(eco_cluster_views)/vpu_cluster.sdc: $(SDC_DIR)/vpu_cluster.func.sdc
	$(eco_view_sdc)

$(eco_cluster_views)/vpu_cluster.lef $(eco_cluster_views)/vpu_cluster.v $(eco_cluster_views)/vpu_cluster.spef &: \
		$(eco_cluster_dir)/7_final.odb $(eco_engine_views)/lef_compare.txt $(eco_engine_views)/vpu_engine_slow.lib \
		flow/cluster/views.tcl
	mkdir -p $(eco_cluster_views)
	$(eco_cluster_env) $(call layout,flow/cluster/views.tcl,$(eco_cluster_views)/abstract.log)

$(eco_cluster_libs): $(eco_cluster_views)/vpu_cluster_%.lib: $(eco_cluster_views)/vpu_cluster.spef \
		$(eco_cluster_views)/vpu_cluster.sdc $(eco_engine_views)/vpu_engine_%.lib flow/cluster/views.tcl
	$(eco_cluster_env) SDC=$(eco_cluster_views)/vpu_cluster.sdc CORNER=$* \
		CORNER_LIBS="$(call corner_libs,$(call cluster_corner_code,$*))" \
		MACRO_LIBS="$(LIB_DIR)/fakeram_256x64.lib $(eco_engine_views)/vpu_engine_$*.lib" \
		$(call layout,flow/cluster/views.tcl,$(eco_cluster_views)/timing_model_$*.log)

# pictures of the ECO'd engine with the ECO's cells and nets marked: the whole engine, and
# the changed cells with their wiring up to M4
eco_pictures := $(eco_dir)/pictures/vpu_engine_eco.png $(eco_dir)/pictures/vpu_engine_eco_detail.png
eco_picture_options = --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lef $(picture_lefs_engine) --marks $(eco_engine_dir)/6_eco.marks

$(eco_dir)/pictures/vpu_engine_eco.png: $(eco_engine_dir)/final.gds $(eco_engine_dir)/6_eco.marks scripts/picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/picture.py $< $(eco_engine_dir)/final.def $@ $(eco_picture_options) $(picture_options_engine)

$(eco_dir)/pictures/vpu_engine_eco_detail.png: $(eco_engine_dir)/final.gds $(eco_engine_dir)/6_eco.marks scripts/picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/picture.py $< $(eco_engine_dir)/final.def $@ $(eco_picture_options) \
		--layers BOUNDARY,M1,M2,M3,M4 --zoom 3 --width 900 --font small

# Each bad change list, and an abstract with a moved pin, must be refused with its own fault.
eco-selftest:
	OUT_DIR=$(eco_dir)/selftest LAYOUT_COMMAND="$(layout_command)" $(eco_engine_env) eco/tests/run.sh

.PHONY: eco-engine eco-views-engine eco-cluster eco-views-cluster eco-pictures eco-selftest
eco-engine: $(eco_engine_dir)/final.gds
eco-views-engine: $(eco_engine_views)/vpu_engine.lef $(eco_engine_views)/vpu_engine.v $(eco_engine_views)/vpu_engine.spef \
	$(eco_engine_libs) $(eco_engine_views)/lef_compare.txt
eco-cluster: $(eco_cluster_dir)/final.gds
eco-views-cluster: $(eco_cluster_views)/vpu_cluster.lef $(eco_cluster_views)/vpu_cluster.v \
	$(eco_cluster_views)/vpu_cluster.spef $(eco_cluster_libs)
eco-pictures: $(eco_pictures)

# The ECO does not touch the top, whose final DEF must stay the routed one byte for byte.
# $(call same_layout,DEF,START)
same_layout = if cmp -s $(1) $(2); then \
		echo "PASS top unchanged: $(1) equals $(2) ($$(sha256sum < $(2) | cut -c1-16))"; \
	else echo "FAIL top unchanged: $(1) differs from $(2): $$(cmp $(1) $(2) | head -1)"; false; fi

.PHONY: eco-top-unchanged
eco-top-unchanged:
	@$(call same_layout,$(eco_cluster_dir)/final.def,build/cluster/final.def)

else

.PHONY: eco-engine eco-views-engine eco-cluster eco-views-cluster eco-pictures eco-selftest eco-top-unchanged
eco-engine eco-views-engine eco-cluster eco-views-cluster eco-pictures eco-selftest eco-top-unchanged:
	@echo "$@: no change pending, $(eco_engine_changes) is absent"; exit 1

endif
