include tools/rules.mk

OWNCHECK_DIR ?= build/owncheck
OWNCHECK_THREADS ?= 4
OWNCHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OWNCHECK_LIB_DIR = $(OWNCHECK_PLATFORM)/lib/NLDM

.PHONY: check-rules-engine check-rules-cluster check-rules-selftest check-flat-timing check-flat-timing-selftest \
	check-targets check-targets-selftest

# yield rules on the routed databases, read as DEF with the LEFs they were built with
rules_macro_lefs_engine = $(OWNCHECK_PLATFORM)/lef/fakeregfile_64x64.lef
rules_macro_lefs_cluster = $(OWNCHECK_PLATFORM)/lef/fakeram_256x64.lef $(CHECK_BUILD)/engine/views/vpu_engine.lef

# $(call check_rules,LEVEL)
check_rules = mkdir -p $(OWNCHECK_DIR) && LEVEL=$(1) RULES_DEF=$(CHECK_BUILD)/$(1)/final.def \
	RULES_REPORT=$(CHECK_BUILD)/$(1)/6_route.yield_rules.rpt MACRO_LEFS="$(rules_macro_lefs_$(1))" \
	RULES_LISTING=$(OWNCHECK_DIR)/rules_$(1).list PLATFORM_DIR=$(OWNCHECK_PLATFORM) \
	openroad -exit -no_init -threads $(OWNCHECK_THREADS) scripts/check_rules.tcl > $(OWNCHECK_DIR)/rules_$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|^check_rules|^Error' $(OWNCHECK_DIR)/rules_$(1).log; \
	grep -q '^check_rules $(1): [0-9]* passed, 0 failed' $(OWNCHECK_DIR)/rules_$(1).log && test $$status -eq 0

check-rules-engine:
	@$(call check_rules,engine)

check-rules-cluster:
	@$(call check_rules,cluster)

# Each bad copy of the routed engine must fail on its own item: a trunk wire on M3, a cell
# against a scan flop, a signal wire and a strap on a reserved track, and the inputs missing.
check-rules-selftest:
	OUT_DIR=$(OWNCHECK_DIR)/rules_bad THREADS=$(OWNCHECK_THREADS) PLATFORM_DIR=$(OWNCHECK_PLATFORM) tests/cases/rules_bad/run.sh

# flat timing of the cluster with the four engine copies, one session for each mode and corner
flat_libs = $(foreach flavour,R L,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(OWNCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_$(1)_nldm_*.lib*))) \
	$(OWNCHECK_LIB_DIR)/fakeram_256x64.lib $(OWNCHECK_LIB_DIR)/fakeregfile_64x64.lib
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
flat_environment = FLAT_TOP=vpu_cluster FLAT_BLOCK=vpu_engine FLAT_INSTANCES="u_engine0 u_engine1 u_engine2 u_engine3" \
	TOP_NETLIST=$(CHECK_BUILD)/cluster/views/vpu_cluster.v TOP_SPEF=$(CHECK_BUILD)/cluster/views/vpu_cluster.spef \
	TOP_DEF=$(CHECK_BUILD)/cluster/final.def BLOCK_DEF=$(CHECK_BUILD)/engine/final.def \
	BLOCK_NETLIST=$(CHECK_BUILD)/engine/views/vpu_engine.v BLOCK_SPEF=$(CHECK_BUILD)/engine/views/vpu_engine.spef \
	FLAT_BLOCK_MACROS=fakeregfile_64x64

# $(call flat_timing,ENVIRONMENT,LOG_DIR): every mode and corner, each in its own session
flat_timing = mkdir -p $(2) && failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		log=$(2)/$$mode.$$corner.log; \
		$(1) MODE=$$mode CORNER=$$corner \
			sta -no_splash -exit -threads $(OWNCHECK_THREADS) scripts/check_flat_timing.tcl > $$log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL) flat timing' $$log || { echo "FAIL flat timing $$mode $$corner: no verdict, see $$log"; tail -3 $$log; failed=1; }; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; exit 1; fi

check-flat-timing:
	@$(call flat_timing,$(flat_environment) FLAT_SDC_DIR=constraints \
		FLAT_LIBS_SS="$(call flat_libs,SS)" FLAT_LIBS_FF="$(call flat_libs,FF)",$(OWNCHECK_DIR)/flat_timing)

# A small block placed twice in a small top: a net inside the block loaded to fail setup in
# every copy, the top's parasitics missing, and the block's parasitics matching no net must
# fail. The same design at a slow clock must pass, so the check is seen to pass at all.
flat_cases := $(OWNCHECK_DIR)/flat_timing_bad
flat_case_environment = FLAT_TOP=mini_top FLAT_BLOCK=mini_block FLAT_INSTANCES="u_block0 u_block1" \
	TOP_NETLIST=$(1)/mini_top.v TOP_SPEF=$(1)/mini_top.spef BLOCK_NETLIST=$(1)/mini_block.v \
	BLOCK_SPEF=$(1)/mini_block.spef FLAT_SDC=$(1)/mini_top.sdc FLAT_BLOCK_MACROS= \
	FLAT_LIBS_SS="$(call flat_libs,SS)" FLAT_LIBS_FF="$(call flat_libs,FF)"

# $(call flat_case,NAME,GENERATOR_OPTIONS,EXTRA_ENVIRONMENT,EXPECTED_EXIT,PATTERN)
flat_case = python3 tests/cases/flat_timing_bad/make_cases.py --out $(flat_cases)/$(1) $(2) && \
	if ( $(call flat_timing,$(call flat_case_environment,$(flat_cases)/$(1)) $(3),$(flat_cases)/$(1)/logs) ) > $(flat_cases)/$(1).log 2>&1; \
	then result=pass; else result=fail; fi; \
	if [ $$result = $(4) ] && grep -Eq -- '$(5)' $(flat_cases)/$(1).log; then \
		echo "PASS $(1): $(4)ed with '$$(grep -Eo -- '$(5)' $(flat_cases)/$(1).log | head -1)'"; \
	else \
		echo "FAIL $(1): $$result, expected to $(4) with '$(5)'"; grep -E '^(PASS|FAIL)' $(flat_cases)/$(1).log | head -4; missed=1; \
	fi

check-flat-timing-selftest:
	@rm -rf $(flat_cases); mkdir -p $(flat_cases); missed=0; \
	$(call flat_case,slow_clock,--period-ps 2000,,pass,PASS flat timing func SS: worst setup [0-9.]+ ns); \
	$(call flat_case,loaded_net,--period-ps 2000 --cap-ff 3000,,fail,FAIL flat timing func SS: worst setup -[0-9.]+ ns); \
	$(call flat_case,unmatched_spef,--period-ps 2000 --block-spef-design other,,fail,FAIL flat timing func SS: .*not annotated); \
	$(call flat_case,missing_spef,--period-ps 2000,TOP_SPEF=$(flat_cases)/missing_spef/absent.spef,fail,FAIL flat timing func SS: .*absent.spef can.t be read); \
	if [ $$missed -eq 0 ]; then echo "flat timing self-test: PASS"; else echo "flat timing self-test: FAIL"; exit 1; fi

# idle power of the cluster: both levels' routed netlists and parasitics at the typical corner,
# with the activity of the idle and workload windows of the RTL testbench mapped onto them
ACTIVITY_DESIGN ?= designs/vpu_cluster.json
activity_sources = $(shell python3 -c "import json; d = json.load(open('$(ACTIVITY_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
activity_run := $(OWNCHECK_DIR)/activity
power_activity := $(activity_run)/idle.tcl $(activity_run)/workload.tcl
power_macros := fakeram_256x64 fakeregfile_64x64
power_macro_libs := $(foreach macro,$(power_macros),$(OWNCHECK_DIR)/power_libs/$(macro).lib)
power_libs = $(filter-out $(foreach macro,$(power_macros),%/$(macro).lib),$(call flat_libs,TT)) $(power_macro_libs)

# kept, so that a change of the mapping does not run the simulator again
.SECONDARY: $(activity_run)/idle.log $(activity_run)/workload.log

$(activity_run)/%.log: $(activity_sources)
	mkdir -p $(activity_run)
	$(call simulate_idle,$(activity_run),$(activity_sources),tb_vpu_cluster,+test=$* $(call activity_dump,$(activity_run)/$*.vcd)) \
		> $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# The views are no prerequisites, so that this check never starts a layout run. The power
# analysis stops where an activity file is older than a netlist it was mapped onto.
$(activity_run)/%.tcl: $(activity_run)/%.log scripts/window_activity.py $(CHECK_BUILD)/cluster/registers.txt $(CHECK_BUILD)/engine/registers.txt
	python3 scripts/window_activity.py --vcd $(activity_run)/$*.vcd --log $< --test $* \
		--top-registers $(CHECK_BUILD)/cluster/registers.txt --engine-registers $(CHECK_BUILD)/engine/registers.txt \
		--top-netlist $(CHECK_BUILD)/cluster/views/vpu_cluster.v --engine-netlist $(CHECK_BUILD)/engine/views/vpu_engine.v --out $@

# macro views without their clock-to-output arcs, for the power analysis alone
$(OWNCHECK_DIR)/power_libs/%.lib: $(OWNCHECK_LIB_DIR)/%.lib scripts/power_macro_lib.py
	mkdir -p $(@D)
	python3 scripts/power_macro_lib.py $< $@

idle_power = rm -f $(OWNCHECK_DIR)/idle_power.txt && \
	POWER_TOP=vpu_cluster POWER_BLOCK=vpu_engine POWER_INSTANCES="u_engine0 u_engine1 u_engine2 u_engine3" \
	TOP_NETLIST=$(CHECK_BUILD)/cluster/views/vpu_cluster.v TOP_SPEF=$(CHECK_BUILD)/cluster/views/vpu_cluster.spef TOP_DEF=$(CHECK_BUILD)/cluster/final.def \
	BLOCK_NETLIST=$(CHECK_BUILD)/engine/views/vpu_engine.v BLOCK_SPEF=$(CHECK_BUILD)/engine/views/vpu_engine.spef BLOCK_DEF=$(CHECK_BUILD)/engine/final.def \
	POWER_SDC=constraints/vpu_cluster.func.sdc POWER_LIBS="$(power_libs)" POWER_ACTIVITY="$(power_activity)" \
	POWER_OUT=$(OWNCHECK_DIR)/idle_power.txt \
	sta -no_splash -exit -threads $(OWNCHECK_THREADS) scripts/idle_power.tcl > $(OWNCHECK_DIR)/idle_power.log 2>&1; \
	grep -E '^(PASS|FAIL) idle power|^Error' $(OWNCHECK_DIR)/idle_power.log; test -s $(OWNCHECK_DIR)/idle_power.txt

.PHONY: idle-power
idle-power: $(power_activity) $(power_macro_libs)
	@$(idle_power)

# targets that the sign-off command does not measure; a failed idle analysis leaves its row
# without a figure, which fails
check-targets: $(power_activity) $(power_macro_libs)
	-@$(idle_power)
	python3 scripts/check_targets.py --build $(CHECK_BUILD) --signoff $(CHECK_BUILD)/signoff --owncheck $(OWNCHECK_DIR) --platform $(OWNCHECK_PLATFORM)

# A build tree that misses every target but the top's drop must fail each of those rows, the
# top's own idle figures and its repeater counts among them, and still record the engines'
# figure.
targets_cases := $(OWNCHECK_DIR)/targets_bad
check-targets-selftest:
	@rm -rf $(targets_cases) && python3 tests/cases/targets_bad/make_cases.py --out $(targets_cases) && \
	cd $(targets_cases) && if python3 $(CURDIR)/scripts/check_targets.py --build build --signoff signoff --owncheck owncheck \
		--platform $(OWNCHECK_PLATFORM) > check.log 2>&1; then \
		echo "targets self-test: FAIL: the check passed a bad build"; exit 1; fi; \
	grep -E 'FAIL$$' check.log | cut -c1-40 | sed 's/^/FAIL row: /'; \
	if grep -q '^targets: 1 passed, 21 failed$$' check.log && grep -Eq '^static IR drop, cluster .*PASS$$' check.log && \
		grep -Eq '^idle standard-cell power, cluster .*60\.0% .*FAIL$$' check.log && \
		grep -Eq '^idle standard-cell power, four engines .*recorded$$' check.log; then \
		echo "targets self-test: PASS"; else tail -3 check.log; echo "targets self-test: FAIL"; exit 1; fi

# The top's deck takes only the top's own black boxes as their LEF pins, so the engine's
# vias onto its register macros' M4 supply pins stand alone there and read as M4.W.3. Every
# such marker must lie on one of those pins.
nested_pins = python3 scripts/check_nested_pins.py --rule M4.W.3 --top-def $(CHECK_BUILD)/cluster/final.def \
	--block-def $(CHECK_BUILD)/engine/final.def --block vpu_engine --block-size 89.712,125.55 \
	--macro-lef $(OWNCHECK_PLATFORM)/lef/fakeregfile_64x64.lef --macro fakeregfile_64x64 --layer M4

.PHONY: check-nested-pins check-nested-pins-selftest
check-nested-pins:
	@$(nested_pins) --violations $(CHECK_BUILD)/signoff/vpu_cluster/drc/violations.txt

# the same markers with one moved 1 um off its pin must fail
check-nested-pins-selftest:
	@mkdir -p $(OWNCHECK_DIR) && awk 'BEGIN { moved = 0 } $$1 == "M4.W.3" && !moved { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
		$(CHECK_BUILD)/signoff/vpu_cluster/drc/violations.txt > $(OWNCHECK_DIR)/nested_pins_bad.txt && \
	if $(nested_pins) --violations $(OWNCHECK_DIR)/nested_pins_bad.txt; then \
		echo "nested pins self-test: FAIL: a marker off the pins passed"; exit 1; \
	else echo "nested pins self-test: PASS"; fi

# classes of the top's setup and hold repair buffers by the worst path through each, for the
# run records (a report, no check): rebuffer cells at the slow corner, hold cells at the fast
buffer_class_environment = CLASS_TOP=vpu_cluster TOP_NETLIST=$(CHECK_BUILD)/cluster/views/vpu_cluster.v \
	TOP_SPEF=$(CHECK_BUILD)/cluster/views/vpu_cluster.spef CLASS_SDC=constraints/vpu_cluster.func.sdc

# $(call buffer_classes,KIND,CORNER,ENGINE_VIEW_CORNER)
buffer_classes = $(buffer_class_environment) CLASS_KIND=$(1) CLASS_OUT=$(OWNCHECK_DIR)/buffer_classes_$(1).txt \
	CLASS_LIBS="$(call flat_libs,$(2)) $(CHECK_BUILD)/engine/views/vpu_engine_$(3).lib" \
	sta -no_splash -exit -threads $(OWNCHECK_THREADS) scripts/buffer_classes.tcl > $(OWNCHECK_DIR)/buffer_classes_$(1).log 2>&1; \
	grep -E '^(FAIL )?buffer classes' $(OWNCHECK_DIR)/buffer_classes_$(1).log && \
	grep -q '^buffer classes: ' $(OWNCHECK_DIR)/buffer_classes_$(1).log || failed=1

.PHONY: report-buffers
report-buffers:
	@mkdir -p $(OWNCHECK_DIR); failed=0; \
	$(call buffer_classes,rebuffer,SS,slow); \
	$(call buffer_classes,hold,FF,fast); \
	test $$failed -eq 0

# worst slack of each level, mode and corner and the three worst paths of each mode, from the
# sign-off runs of make signoff, for the run records (a report, no check)
.PHONY: report-run-figures
report-run-figures:
	@python3 scripts/run_figures.py --signoff $(CHECK_BUILD)/signoff
