# release 1.1: a functional ECO on the routed 1.0 layouts
# The RTL, bench and flow of release 1.0 stay as they are, so that make builds the 1.0
# databases in build/engine and build/cluster. The patches in eco/ apply in order to a copy of
# the project in build/eco/src, from which the ECO's sign-off reads the RTL and the bench, and
# the layout ECO (eco/eco.mk) works on copies of the 1.0 databases in build/eco.

eco_patches := $(sort $(wildcard eco/*.patch))
eco_rtl_patches := $(filter eco/rtl_%,$(eco_patches))
eco_src := build/eco/src
eco_copied := Makefile constraints designs doc eco flow models rtl scripts signoff tb tests tools

build/eco/src.stamp: FORCE
	@$(call stamp,$(eco_patches) $(shell find $(eco_copied) -type f | sort),eco sources)

.PHONY: eco-sources
eco-sources: $(eco_src)/.patched

$(eco_src)/.patched: build/eco/src.stamp
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cp -r $(eco_copied) $(eco_src)/
	for patch in $(eco_patches); do patch -s -p1 -d $(eco_src) < $$patch || exit 1; done
	touch $@

eco_rtl_sources := $(patsubst $(RTL_DIR)/%,$(eco_src)/rtl/%,$(filter $(RTL_DIR)/%,$(RTL_SOURCES))) flow/cells/clock_gate.v

# the patched RTL, synthesized as in the flow, for the equivalence checks
build/eco/engine/synth.stamp: $(eco_src)/.patched FORCE
	@$(call stamp,$(eco_rtl_sources) $(SDC_DIR)/vpu_engine.func.sdc tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(DONT_USE_CELLS) $(engine_macro_libs))

build/eco/engine/synth.v: build/eco/engine/synth.stamp
	MACRO_LIBS="$(engine_macro_libs)" SYNTH_BLACKBOXES="" \
	$(call synthesize,$(engine_top),build/eco/engine,$(SDC_DIR)/vpu_engine.func.sdc,$(eco_rtl_sources))

build/eco/cluster/synth.stamp: $(eco_src)/.patched build/engine/vpu_engine_slow.lib FORCE
	@$(call stamp,$(eco_rtl_sources) $(SDC_DIR)/vpu_cluster.func.sdc tools/synth.tcl tools/tools.mk build/engine/vpu_engine_slow.lib,$(SLOW_LIBS) $(DONT_USE_CELLS) $(cluster_blackboxes) $(cluster_macro_libs))

build/eco/cluster/synth.v: build/eco/cluster/synth.stamp
	MACRO_LIBS="$(cluster_macro_libs)" SYNTH_BLACKBOXES="$(cluster_blackboxes)" \
	$(call synthesize,$(cluster_top),build/eco/cluster,$(SDC_DIR)/vpu_cluster.func.sdc,$(eco_rtl_sources))

# The patch leaves the top's own RTL alone, so its netlist, with the engines as black
# boxes, is that of release 1.0.
.PHONY: eco-top-netlist
eco-top-netlist: build/eco/cluster/synth.v build/cluster/synth.v
	@if cmp -s build/eco/cluster/synth.v build/cluster/synth.v; then \
		echo "PASS top netlist: the patched RTL synthesizes to the 1.0 netlist ($$(sha256sum < build/cluster/synth.v | cut -c1-16))"; \
	else echo "FAIL top netlist: the patched RTL changes the top's netlist"; exit 1; fi

# release 1.0's GDS, rebuilt from the 1.0 sources, against the release's hand-off checksums
.PHONY: eco-release-base
eco-release-base: build/engine/final.gds build/cluster/final.gds
	@mkdir -p build/eco && failed=0; \
	for entry in engine/vpu_engine.gds:build/engine/final.gds cluster/vpu_cluster.gds:build/cluster/final.gds; do \
		released=$$(awk -v file=$${entry%%:*} '$$2 == file { print $$1 }' runs/release-1.0.sha256); \
		rebuilt=$$(sha256sum < $${entry#*:} | cut -d' ' -f1); \
		if [ -n "$$released" ] && [ "$$released" = "$$rebuilt" ]; then echo "PASS 1.0 rebuilt: $${entry#*:} $$rebuilt"; \
		else echo "FAIL 1.0 rebuilt: $${entry#*:} $$rebuilt, release 1.0 has '$$released'"; failed=1; fi; \
	done; exit $$failed

# Equivalence of the row-crossing patch alone, at LANES = 2, with the 1.0 engine netlists
# (synthesized, and routed with scan_en = 0): it needs no layout change. The ECO'd netlist
# against the whole patch is left to the sign-off's equiv and rtl checks, because the tool
# found no relation between the registers there within 25 minutes, with or without the
# synthesis stages as hints.
eco_lanes_src := build/eco/src_row_crossing
eco_lanes_patch := $(firstword $(eco_rtl_patches))
eco_lanes_sources := $(patsubst $(RTL_DIR)/%,$(eco_lanes_src)/rtl/%,$(filter $(RTL_DIR)/%,$(RTL_SOURCES))) flow/cells/clock_gate.v

$(eco_lanes_src)/.patched: build/eco/src.stamp
	rm -rf $(eco_lanes_src) && mkdir -p $(eco_lanes_src)
	cp -r rtl $(eco_lanes_src)/
	patch -s -p1 -d $(eco_lanes_src) < $(eco_lanes_patch)
	touch $@

# $(call eco_equivalence,NAME,NETLIST,SOURCES,STAGES)
eco_equivalence = rm -rf build/eco/equiv/$(1) && mkdir -p build/eco/equiv/$(1) && cp -r $(4) build/eco/equiv/$(1)/stages && \
	$(call check_equivalence,$(engine_top),build/eco/equiv/$(1),$(2),$(3),$(engine_macro_libs),clk,$(RTL_DIR)/clock_gate.v flow/cells/clock_gate.v)

build/eco/equiv/row_crossing_synth/equiv.txt: $(eco_lanes_src)/.patched build/engine/synth.v tools/equiv.sh
	$(call eco_equivalence,row_crossing_synth,build/engine/synth.v,$(eco_lanes_sources),build/engine/stages)

build/eco/equiv/row_crossing_routed/equiv.txt: $(eco_lanes_src)/.patched $(engine_view_dir)/vpu_engine.v tools/equiv.sh
	$(call eco_equivalence,row_crossing_routed,$(engine_view_dir)/vpu_engine.v,$(eco_lanes_sources),build/engine/stages)

.PHONY: eco-equiv
eco-equiv: build/eco/equiv/row_crossing_synth/equiv.txt build/eco/equiv/row_crossing_routed/equiv.txt

# The ECO'd build as the own checks read it: the 1.0 stages of each level, with the final
# database, DEF, GDS, parasitics and views of the ECO in their place, and the ECO's sign-off
# runs under the levels' names.
eco_view := build/eco/view
eco_view_files_engine := 7_final.odb 7_final.spef final.def final.gds views
eco_view_files_cluster := 7_final.odb final.def final.gds views

.PHONY: eco-view
eco-view:
	rm -rf $(eco_view) && mkdir -p $(eco_view)/signoff
	for level in engine cluster; do \
		mkdir -p $(eco_view)/$$level && \
		for file in build/$$level/*; do ln -s $(CURDIR)/$$file $(eco_view)/$$level/; done && \
		for file in $$(if [ $$level = engine ]; then echo $(eco_view_files_engine); else echo $(eco_view_files_cluster); fi); do \
			test -e build/eco/$$level/$$file || { echo "eco-view: build/eco/$$level/$$file is missing"; exit 1; }; \
			ln -sfn $(CURDIR)/build/eco/$$level/$$file $(eco_view)/$$level/$$file; \
		done; \
	done
	ln -s $(CURDIR)/build/signoff/vpu_engine_eco $(eco_view)/signoff/vpu_engine
	ln -s $(CURDIR)/build/signoff/vpu_cluster_eco $(eco_view)/signoff/vpu_cluster

# sign-off of the ECO'd levels
.PHONY: signoff-engine-eco signoff-cluster-eco
signoff-engine-eco: build/eco/engine/synth.v build/eco/engine/final.gds build/eco/engine/final.def
	signoff run signoff/vpu_engine_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/vpu_engine_eco $(SIGNOFF_FLAGS)

signoff-cluster-eco: build/eco/cluster/synth.v build/eco/cluster/final.gds build/eco/cluster/final.def
	signoff run signoff/vpu_cluster_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/vpu_cluster_eco $(SIGNOFF_FLAGS)

# own checks on the ECO'd layouts and on the patched RTL and bench
eco_checks := $(CURDIR)/build/eco/checks
eco_check_settings := CHECK_BUILD=$(eco_view) OWNCHECK_DIR=build/eco/owncheck CHECKS_DIR=$(eco_checks) \
	HANDOFF_DIR=build/eco/handoff ACTIVITY_DESIGN=designs/vpu_cluster_eco.json \
	SCAN_ENGINE_NETLIST=$(eco_view)/engine/views/vpu_engine.v SCAN_ENGINE_CHAINS=$(eco_view)/engine/scan_chains.txt \
	SCAN_CLUSTER_NETLIST=$(eco_view)/cluster/views/vpu_cluster.v SCAN_CLUSTER_CHAINS=$(eco_view)/cluster/scan_chains.txt
eco_layout_checks := check-scan-engine check-scan-cluster check-rules-engine check-rules-cluster check-flat-timing \
	check-targets handoff check-abstract-tracks check-handoff-integration
eco_rtl_checks := check-probes check-lanes check-probes-selftest check-lanes-selftest check-fourstate-selftest
ECO_FOURSTATE_NETLIST ?= $(eco_view)/engine/views/vpu_engine.v

.PHONY: $(eco_layout_checks:%=%-eco) $(eco_rtl_checks:%=%-eco) check-fourstate-eco eco-abstracts
$(eco_layout_checks:%=%-eco): %-eco:
	@$(MAKE) --no-print-directory $* $(eco_check_settings)

# The patched copy is made by make eco-sources beforehand, so that checks that run side by
# side never make it at once.
eco_sources_made = test -f $(eco_src)/.patched || { echo "$@: no patched sources in $(eco_src), run make eco-sources first"; exit 1; }

$(eco_rtl_checks:%=%-eco): %-eco:
	@$(eco_sources_made)
	@$(MAKE) --no-print-directory -C $(eco_src) $* CHECKS_DIR=$(eco_checks)/$*

check-fourstate-eco:
	@$(eco_sources_made)
	@$(MAKE) --no-print-directory -C $(eco_src) check-fourstate CHECKS_DIR=$(eco_checks)/fourstate \
		FOURSTATE_ENGINE_NETLIST=$(CURDIR)/$(ECO_FOURSTATE_NETLIST)

# The ECO does not touch the top: its 1.0 database and DEF are reused as they are, and only
# the engine's GDS and views are new. Before the GDS merge, this step asserts that the top's
# final DEF is release 1.0's byte for byte.
# $(call same_layout,DEF,START)
same_layout = if cmp -s $(1) $(2); then \
		echo "PASS top unchanged: $(1) equals $(2) ($$(sha256sum < $(2) | cut -c1-16)), release 1.0's database"; \
	else echo "FAIL top unchanged: $(1) differs from $(2): $$(cmp $(1) $(2) | head -1)"; false; fi

.PHONY: eco-top-frozen eco-top-frozen-selftest
eco-top-frozen:
	@$(call same_layout,build/eco/cluster/final.def,build/cluster/final.def)

# one component moved by a site must fail
eco-top-frozen-selftest:
	@mkdir -p build/eco/selftest && \
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); at = text.index('PLACED (', text.index('COMPONENTS')); \
		moved = re.sub(r'PLACED \( (\d+)', lambda found: 'PLACED ( %d' % (int(found.group(1)) + 54), text[at:], count=1); \
		open(sys.argv[2], 'w').write(text[:at] + moved)" build/cluster/final.def build/eco/selftest/moved_cell.def && \
	if ( $(call same_layout,build/eco/selftest/moved_cell.def,build/cluster/final.def) ); then \
		echo "eco-top-frozen self-test: FAIL, a moved cell passed"; exit 1; \
	else echo "eco-top-frozen self-test: PASS, a moved cell fails"; fi

# The ECO keeps the engine's ports and pins, so its hand-off abstract equals release 1.0's.
eco-abstracts:
	@for file in engine/vpu_engine.lef cluster/vpu_cluster.lef; do \
		test -s build/handoff/$$file && test -s build/eco/handoff/$$file || { echo "FAIL abstracts: $$file is missing"; exit 1; }; \
	done
	@if cmp -s build/eco/handoff/engine/vpu_engine.lef build/handoff/engine/vpu_engine.lef && \
		cmp -s build/eco/handoff/cluster/vpu_cluster.lef build/handoff/cluster/vpu_cluster.lef; then \
		echo "PASS abstracts: both levels' hand-off LEF files equal release 1.0's"; \
	else echo "FAIL abstracts: a hand-off LEF differs from release 1.0's"; exit 1; fi

# make signoff: the 1.0 databases and hand-off, the ECO of each level with its sign-off, then
# every own check on the ECO'd layouts and the patched RTL
eco_signoff_steps := finish-engine views-engine finish-cluster views-cluster eco-release-base handoff \
	eco-engine eco-views-engine eco-equiv signoff-engine-eco \
	eco-cluster eco-views-cluster eco-top-netlist eco-top-frozen eco-top-frozen-selftest eco-view signoff-cluster-eco \
	check-fourstate-eco check-scan-engine-eco check-scan-cluster-eco check-rules-engine-eco check-rules-cluster-eco \
	check-flat-timing-eco check-targets-eco handoff-eco eco-abstracts check-abstract-tracks-eco \
	check-handoff-integration-eco eco-pictures eco-selftest
eco_signoff_needed := finish-engine views-engine finish-cluster views-cluster eco-engine eco-views-engine \
	eco-cluster eco-views-cluster eco-view
eco_signoff_rtl_steps := check-probes-eco check-lanes-eco
