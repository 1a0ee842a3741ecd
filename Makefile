# The own checks, the pictures and the hand-off read the routed levels from here.
CHECK_BUILD ?= build

include tools/tools.mk
include tools/checks.mk

include scripts/checks.mk
SHELL := /bin/bash

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
RTL_DIR ?= rtl
SDC_DIR ?= constraints
RULES_SCRIPT ?= flow/rules/yield_rules.tcl

# libraries of one corner (SS, TT or FF), RVT first: it gives the flops and clock buffers
VT_FLAVOURS ?= R L
vt_name = $(if $(filter R,$(1)),RVT,$(if $(filter L,$(1)),LVT,SLVT))
flavour_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
corner_libs = $(foreach flavour,$(VT_FLAVOURS),$(call flavour_libs,$(call vt_name,$(flavour)),$(1)))
SLOW_LIBS := $(call corner_libs,SS)

# Plain flops without a scan twin, asynchronous and falling-edge flops, latches and the
# scan flops themselves stay out of synthesis, so every flop can be swapped to SDFH later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

# the constraints source the sign-off timing helpers
SDC_HELPER_DIR ?= /opt/signoff

export PLATFORM_DIR SLOW_LIBS DONT_USE_CELLS VT_FLAVOURS THREADS SDC_HELPER_DIR

RTL_FILES = $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv)
RTL_SOURCES = $(filter-out $(RTL_DIR)/clock_gate.v,$(RTL_FILES)) flow/cells/clock_gate.v

# content stamps: a stage reruns only when the hash of its inputs and settings changes
stamp = mkdir -p $(@D); { echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
.DELETE_ON_ERROR:

# engine
engine_top := vpu_engine
engine_macro_lefs := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
engine_macro_libs := $(LIB_DIR)/fakeregfile_64x64.lib
engine_blackboxes :=

# cluster: the engine is a hardened block, read by its abstract and its slow timing view
cluster_top := vpu_cluster
cluster_macro_lefs := $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/engine/vpu_engine.lef
cluster_macro_libs := $(LIB_DIR)/fakeram_256x64.lib build/engine/vpu_engine_slow.lib
cluster_blackboxes := vpu_engine

# fixed outlines as "WIDTH HEIGHT" in um, the RTL-freeze outlines of the limits' die_area_um2
# goals; set empty on the command line, the floorplan derives the outline from the netlist
engine_die_size ?= 89.712 125.550
cluster_die_size ?= 347.568 278.640

# Least slack in ps that the ECO stage leaves unrepaired on the routed database. The engine
# keeps 10 ps of hold, because its hold reads 4 to 6 ps less in flat timing at the top. The
# top keeps 10 ps too, since its hold repairs leave ends just over their 5 ps margin, and
# sign-off and flat timing read its port paths up to 7 ps lower than the flow's extraction.
engine_eco_margins ?= ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=0
cluster_eco_margins ?= ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=0 ECO_SLEW_MARGIN=10

define level_rules
$(1)_env = LEVEL=$(1) SDC=$(SDC_DIR)/$$($(1)_top).func.sdc MACRO_LEFS="$$($(1)_macro_lefs)" MACRO_LIBS="$$($(1)_macro_libs)" DIE_SIZE="$$($(1)_die_size)"

build/$(1)/synth.stamp: $$(filter build/%,$$($(1)_macro_libs)) FORCE
	@$$(call stamp,$$(RTL_SOURCES) $(SDC_DIR)/$$($(1)_top).func.sdc tools/synth.tcl tools/tools.mk $$(filter build/%,$$($(1)_macro_libs)),$$(SLOW_LIBS) $$(DONT_USE_CELLS) $$($(1)_blackboxes) $$($(1)_macro_libs))

build/$(1)/synth.v: build/$(1)/synth.stamp
	MACRO_LIBS="$$($(1)_macro_libs)" SYNTH_BLACKBOXES="$$($(1)_blackboxes)" \
	$$(call synthesize,$$($(1)_top),build/$(1),$(SDC_DIR)/$$($(1)_top).func.sdc,$$(RTL_SOURCES))

build/$(1)/yield_rules.stamp: FORCE
	@$$(call stamp,$(RULES_SCRIPT),$(1))

build/$(1)/yield_rules.tcl: build/$(1)/yield_rules.stamp
	LEVEL=$(1) OUT=$$@ $$(call layout,$(RULES_SCRIPT),build/$(1)/yield_rules.log)

build/$(1)/1_floorplan.stamp: build/$(1)/synth.v $$(filter build/%,$$($(1)_macro_lefs) $$($(1)_macro_libs)) FORCE
	@$$(call stamp,build/$(1)/synth.v flow/common.tcl flow/$(1)/floorplan.tcl $$(wildcard flow/$(1)/pins.txt) $(SDC_DIR)/$$($(1)_top).func.sdc $$(filter build/%,$$($(1)_macro_lefs) $$($(1)_macro_libs)),$$($(1)_env))

build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.stamp
	$$($(1)_env) $$(call layout,flow/$(1)/floorplan.tcl,build/$(1)/1_floorplan.log)

build/$(1)/2_pdn.stamp: build/$(1)/1_floorplan.odb build/$(1)/yield_rules.tcl FORCE
	@$$(call stamp,build/$(1)/1_floorplan.odb build/$(1)/yield_rules.tcl flow/common.tcl flow/$(1)/pdn.tcl,$$($(1)_env))

build/$(1)/2_pdn.odb: build/$(1)/2_pdn.stamp
	$$($(1)_env) $$(call layout,flow/$(1)/pdn.tcl,build/$(1)/2_pdn.log)

build/$(1)/3_scan.stamp: build/$(1)/2_pdn.odb FORCE
	@$$(call stamp,build/$(1)/2_pdn.odb flow/common.tcl flow/scan_stitch.tcl flow/$(1)/scan_swap.tcl,$$($(1)_env))

build/$(1)/3_scan.odb: build/$(1)/3_scan.stamp
	$$($(1)_env) $$(call layout,flow/$(1)/scan_swap.tcl,build/$(1)/3_scan.log)

build/$(1)/4_place.stamp: build/$(1)/3_scan.odb build/$(1)/yield_rules.tcl FORCE
	@$$(call stamp,build/$(1)/3_scan.odb build/$(1)/yield_rules.tcl flow/common.tcl flow/scan_stitch.tcl flow/spares.tcl flow/$(1)/place.tcl,$$($(1)_env))

build/$(1)/4_place.odb: build/$(1)/4_place.stamp
	$$($(1)_env) $$(call layout,flow/$(1)/place.tcl,build/$(1)/4_place.log)

build/$(1)/checks.txt: build/$(1)/4_place.odb flow/check.tcl
	$$($(1)_env) $$(call layout,flow/check.tcl,build/$(1)/checks.log)

build/$(1)/early.def: build/$(1)/4_place.odb flow/early.tcl
	$$($(1)_env) $$(call layout,flow/early.tcl,build/$(1)/early.log)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) early-$(1) check-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/3_scan.odb
place-$(1): build/$(1)/4_place.odb
early-$(1): build/$(1)/early.def
check-$(1): build/$(1)/checks.txt
endef

$(eval $(call level_rules,engine))
$(eval $(call level_rules,cluster))
include flow/backend.mk
include flow/cluster.mk
include eco/eco.mk

# engine views for the top
build/engine/vpu_engine.lef: build/engine/4_place.odb flow/engine/abstract.tcl
	$(engine_env) $(call layout,flow/engine/abstract.tcl,build/engine/abstract.log)

# The timing views are written without the input driving cells, which would otherwise be counted into
# every arc and hide hold at the top. Each corner runs in a session of its own, so that no view takes
# the clock-to-output delays of another corner.
build/engine/vpu_engine.views.sdc: $(SDC_DIR)/vpu_engine.func.sdc
	{ echo "# written by make from $< without its set_driving_cell lines and scan cuts"; \
		grep -v -e '^set_driving_cell' -e '^set_false_path -from \[get_ports scan_in\*\]' \
			-e '^set_false_path -to \[get_ports scan_out\*\]' $<; } > $@

corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
engine_views := $(foreach corner,slow typical fast,build/engine/vpu_engine_$(corner).lib)

$(engine_views): build/engine/vpu_engine_%.lib: build/engine/4_place.odb build/engine/vpu_engine.views.sdc flow/engine/timing_model.tcl
	$(engine_env) SDC=build/engine/vpu_engine.views.sdc CORNER=$* CORNER_LIBS="$(call corner_libs,$(call corner_code,$*))" \
	$(call layout,flow/engine/timing_model.tcl,build/engine/timing_model_$*.log)

# static drop of the top's grid at placement
build/cluster/ir.txt: build/cluster/4_place.odb flow/cluster/ir.tcl
	$(cluster_env) $(call layout,flow/cluster/ir.tcl,build/cluster/ir.log)

.PHONY: abstract-engine views-engine ir-cluster ci-flow ci-flow-selftest equiv-engine check-floorplan-engine check-floorplan-selftest
abstract-engine: build/engine/vpu_engine.lef
views-engine: build/engine/vpu_engine.lef $(engine_views)
ir-cluster: build/cluster/ir.txt

# continuous integration: the engine through global placement, then the flow's own checks
ci-flow: build/engine/checks.txt

# The checks must reject the bad cases: a constraint that matches nothing, an unconstrained endpoint,
# a macro moved onto another and left unfixed, and a cell off its supply.
flow_bad := tests/cases/flow_bad
ci-flow-selftest: build/engine/4_place.odb
	OUT_DIR=build/flowdev/flow_bad LAYOUT_COMMAND="$(layout_command)" $(engine_env) $(flow_bad)/run.sh

# equivalence of the placed, stitched engine netlist with the RTL
build/engine/equiv.txt: build/engine/4_place.odb $(RTL_FILES) flow/cells/clock_gate.v tools/equiv.sh
	$(call check_equivalence,vpu_engine,build/engine,build/engine/4_place.v,$(RTL_SOURCES),$(engine_macro_libs),clk,$(RTL_DIR)/clock_gate.v flow/cells/clock_gate.v)

equiv-engine: build/engine/equiv.txt

# floorplan and scan targets of the placed engine
# utilization after the scan swap, where the outline was sized
check-floorplan-engine: build/engine/4_place.odb
	LEVEL=engine FLOORPLAN_DEF=build/engine/4_place.def UTILIZATION_DEF=build/engine/3_scan.def MACRO_LEFS="$(engine_macro_lefs)" \
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-selftest:
	scripts/check_floorplan_selftest.sh

# Every level from the sources to GDS with its sign-off, and the own checks, in order. The run
# goes on past a failed check and fails at the end, listing what failed (outside CI).
# SIGNOFF_FLAGS passes options to each sign-off run: --record after a change that moves the
# recorded figures, --release for a release.
SIGNOFF_FLAGS ?=
signoff_steps := finish-engine views-engine signoff-engine check-scan-engine check-rules-engine \
	check-floorplan-engine check-spares-engine check-fourstate finish-cluster views-cluster signoff-cluster check-scan-cluster \
	check-rules-cluster check-floorplan-cluster check-spares-cluster check-flat-timing check-targets \
	check-rule-restrictions handoff check-abstract-tracks check-handoff-integration check-abstract-release \
	check-abstract-release-selftest check-spares-selftest pictures
signoff_needed := finish-engine views-engine finish-cluster views-cluster

# The RTL benches need no layout and run beside the levels. The four-state check also
# simulates the placed engine netlist, so it runs in order once the engine is built.
signoff_rtl_steps := check-probes check-lanes check-probes-selftest check-lanes-selftest \
	check-engine-benches check-engine-benches-selftest equiv-arith-lanes equiv-arith-lanes-selftest \
	check-fourstate-selftest

.PHONY: signoff
signoff:
	@mkdir -p build/signoff; failed=""; \
	for step in $(signoff_rtl_steps); do \
		$(MAKE) --no-print-directory $$step > build/signoff/make_$$step.log 2>&1; echo $$? > build/signoff/make_$$step.status; \
	done & rtl_benches=$$!; \
	for step in $(signoff_steps); do \
		echo "== $$step"; \
		if ! $(MAKE) --no-print-directory $$step > build/signoff/make_$$step.log 2>&1; then \
			tail -5 build/signoff/make_$$step.log; failed="$$failed $$step"; \
			case " $(signoff_needed) " in *" $$step "*) echo "FAIL $$step: the later steps need it"; break;; esac; \
		fi; \
	done; \
	wait $$rtl_benches; \
	for step in $(signoff_rtl_steps); do \
		echo "== $$step"; \
		if [ "$$(cat build/signoff/make_$$step.status 2>/dev/null)" != 0 ]; then \
			tail -5 build/signoff/make_$$step.log; failed="$$failed $$step"; \
		fi; \
	done; \
	if [ -z "$$failed" ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL:$$failed"; exit 1; fi

# layout and placement pictures of the routed levels
include scripts/pictures.mk

include scripts/docs.mk
include scripts/handoff.mk
include scripts/spares.mk
