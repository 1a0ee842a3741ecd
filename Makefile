include tools/tools.mk

SHELL := /bin/bash

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
RTL_DIR ?= rtl
SDC_DIR ?= constraints
RULES_SCRIPT ?= flow/rules/yield_rules.tcl

# slow corner libraries, RVT first: it gives the flops and clock buffers
VT_FLAVOURS ?= R L
vt_name = $(if $(filter R,$(1)),RVT,$(if $(filter L,$(1)),LVT,SLVT))
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIBS := $(foreach flavour,$(VT_FLAVOURS),$(call slow_libs,$(call vt_name,$(flavour))))

# Plain flops without a scan twin, asynchronous and falling-edge flops, latches and the
# scan flops themselves stay out of synthesis, so every flop can be swapped to SDFH later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

# the constraints source the sign-off timing helpers
SDC_HELPER_DIR ?= /opt/signoff

export PLATFORM_DIR SLOW_LIBS DONT_USE_CELLS VT_FLAVOURS THREADS SDC_HELPER_DIR

RTL_SOURCES = $(filter-out $(RTL_DIR)/clock_gate.v,$(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv)) flow/cells/clock_gate.v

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

# cluster: the engine is a hardened block, read by its abstract and timing view
cluster_top := vpu_cluster
cluster_macro_lefs := $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/engine/vpu_engine.lef
cluster_macro_libs := $(LIB_DIR)/fakeram_256x64.lib
cluster_blackboxes := vpu_engine

define level_rules
$(1)_env = LEVEL=$(1) SDC=$(SDC_DIR)/$$($(1)_top).func.sdc MACRO_LEFS="$$($(1)_macro_lefs)" MACRO_LIBS="$$($(1)_macro_libs)"

build/$(1)/synth.stamp: FORCE
	@$$(call stamp,$$(RTL_SOURCES) $(SDC_DIR)/$$($(1)_top).func.sdc tools/synth.tcl tools/tools.mk,$$(SLOW_LIBS) $$(DONT_USE_CELLS) $$($(1)_blackboxes) $$($(1)_macro_libs))

build/$(1)/synth.v: build/$(1)/synth.stamp
	MACRO_LIBS="$$($(1)_macro_libs)" SYNTH_BLACKBOXES="$$($(1)_blackboxes)" \
	$$(call synthesize,$$($(1)_top),build/$(1),$(SDC_DIR)/$$($(1)_top).func.sdc,$$(RTL_SOURCES))

build/$(1)/yield_rules.stamp: FORCE
	@$$(call stamp,$(RULES_SCRIPT),$(1))

build/$(1)/yield_rules.tcl: build/$(1)/yield_rules.stamp
	LEVEL=$(1) OUT=$$@ $$(call layout,$(RULES_SCRIPT),build/$(1)/yield_rules.log)

build/$(1)/1_floorplan.stamp: build/$(1)/synth.v $$(filter build/%,$$($(1)_macro_lefs)) FORCE
	@$$(call stamp,build/$(1)/synth.v flow/common.tcl flow/$(1)/floorplan.tcl $(SDC_DIR)/$$($(1)_top).func.sdc $$(filter build/%,$$($(1)_macro_lefs)),$$($(1)_env))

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
	@$$(call stamp,build/$(1)/3_scan.odb build/$(1)/yield_rules.tcl flow/common.tcl flow/scan_stitch.tcl flow/$(1)/place.tcl,$$($(1)_env))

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

# engine views for the top
build/engine/vpu_engine.lef: build/engine/4_place.odb flow/engine/abstract.tcl
	$(engine_env) $(call layout,flow/engine/abstract.tcl,build/engine/abstract.log)

.PHONY: abstract-engine ci-flow
abstract-engine: build/engine/vpu_engine.lef

# continuous integration: the engine through global placement, then the flow's own checks
ci-flow: build/engine/checks.txt
