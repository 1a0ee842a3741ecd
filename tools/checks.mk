CHECKS_DIR ?= build/checks
SIM_THREADS ?= 4
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell

# simulator: four states, the run folder holds its cache
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(1)/cache

# options of the idle power runs: the bench's own time unit, and every signal, memories
# included, dumped to a VCD: $(call activity_dump,VCD)
activity_dump = --timescale 1ns/1ps -vcd $(1) +vcd_arrays

.PHONY: check-fourstate check-fourstate-selftest check-scan-engine check-scan-cluster check-scan-selftest \
	check-probes check-probes-selftest check-lanes check-lanes-selftest check-engine-benches \
	check-engine-benches-selftest equiv-arith-lanes equiv-arith-lanes-selftest

# four-state reset check: the cluster RTL from unknown state and from random state, and the
# stitched engine netlist
FOURSTATE_SEED ?= 1
FOURSTATE_ENGINE_NETLIST ?= build/engine/4_place.v
FOURSTATE_RANDOM_SEEDS ?= 1 2 3
fourstate_rtl_sources = $(wildcard rtl/*.v) $(wildcard models/*.v)

# $(call fourstate_rtl,RUN_DIR,SOURCES,SCENARIO,LOG,OPTIONS)
fourstate_rtl = mkdir -p $(1) && { $(call simulate,$(1)) $(2) tests/fourstate/tb_fourstate.sv --top tb_fourstate \
	--seed $(FOURSTATE_SEED) +scenario=$(3) $(5) > $(1)/$(4).log 2>&1; status=$$?; \
	grep -E '^unknown|unknown \(|active in|not up|did not|ring read|result [0-9]|four-state|rror' $(1)/$(4).log | head -40; \
	test $$status -eq 0 && grep -q "^four-state $(3): PASS" $(1)/$(4).log; }

# A random start stands for the state that a scan shift leaves in every flop.
random_start = --two-state=random:$(1) --two-state-module vpu_cluster

# $(call fourstate_netlist,RUN_DIR,NETLIST,SCENARIO)
fourstate_netlist = mkdir -p $(1) && { test -s $(2) || { echo "four-state engine netlist: FAIL: no netlist $(2)"; exit 1; }; } && \
	tests/scan/cell_models.sh $(CELL_MODEL_DIR) $(1)/cells && \
	{ $(call simulate,$(1)) -nospecify -f $(1)/cells/cells.f models/fakeregfile_64x64.v $(2) tests/fourstate/tb_engine_fourstate.sv \
	--top tb_engine_fourstate --seed $(FOURSTATE_SEED) +scenario=$(3) > $(1)/$(3).log 2>&1; status=$$?; \
	grep -E '^unknown|unknown \(|active in|not up|did not|four-state|scan_out|rror' $(1)/$(3).log | head -40; \
	test $$status -eq 0 && grep -q "^four-state engine netlist $(3): PASS" $(1)/$(3).log; }

check-fourstate:
	@failed=0; \
	for scenario in power_on after_shift; do \
		echo "== cluster RTL from unknown state, $$scenario"; \
		( $(call fourstate_rtl,$(CHECKS_DIR)/fourstate,$(fourstate_rtl_sources),$$scenario,$$scenario) ) || failed=1; \
		for seed in $(FOURSTATE_RANDOM_SEEDS); do \
			echo "== cluster RTL from random state $$seed, $$scenario"; \
			( $(call fourstate_rtl,$(CHECKS_DIR)/fourstate,$(fourstate_rtl_sources),$$scenario,$${scenario}_random$$seed,$(call random_start,$$seed)) ) || failed=1; \
		done; \
	done; \
	for scenario in after_shift power_on; do \
		echo "== engine netlist $(FOURSTATE_ENGINE_NETLIST), $$scenario"; \
		( $(call fourstate_netlist,$(CHECKS_DIR)/fourstate_engine,$(FOURSTATE_ENGINE_NETLIST),$$scenario) ) || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "four-state check: PASS"; else echo "four-state check: FAIL"; exit 1; fi

# Each patched copy must fail with its own message, which the unpatched RTL never gives: a
# slice without its valid reset leaves a valid output unknown, and a root clock gate that
# reset does not open leaves a stale vtype in an idle engine.
fourstate_bugs := slice_reset_removed:^unknown:.result_valid root_gate_reset_removed:result.0.is
fourstate_copy := $(CHECKS_DIR)/fourstate_selftest

check-fourstate-selftest:
	@failed=0; \
	for entry in $(fourstate_bugs); do \
		bug=$${entry%%:*}; expected=$${entry#*:}; copy=$(fourstate_copy)/$$bug; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl models $$copy/ && \
		patch -s -p1 -d $$copy < tests/fourstate/$$bug.patch || { echo "$$bug: the patch does not apply"; failed=1; continue; }; \
		if ( $(call fourstate_rtl,$$copy,$$copy/rtl/*.v $$copy/models/*.v,power_on,power_on) ) > $$copy/check.log 2>&1; then \
			echo "$$bug: the check passed the RTL with tests/fourstate/$$bug.patch applied"; failed=1; \
		elif grep -Eq "$$expected" $$copy/check.log; then \
			echo "$$bug: caught: $$(grep -Eh "$$expected" $$copy/check.log | head -1)"; \
		else \
			tail -10 $$copy/check.log; echo "$$bug: the check failed, but without '$$expected'"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "four-state self-test: PASS"; else echo "four-state self-test: FAIL"; exit 1; fi

# scan shift through every chain of a level's stitched netlist
# $(call scan_shift,TOP,NETLIST,CHAIN_LIST,CHAINS,RUN_DIR,MORE_SOURCES)
scan_shift = mkdir -p $(5) && \
	{ test -s $(2) || { echo "scan shift: FAIL: no netlist $(2)"; exit 1; }; } && \
	{ test -f $(3) || { echo "scan shift: FAIL: no chain list $(3)"; exit 1; }; } && \
	tests/scan/cell_models.sh $(CELL_MODEL_DIR) $(5)/cells && \
	python3 tests/scan/scan_chains.py --top $(1) --netlist $(2) --chains $(3) --expect $(4) \
		--out $(5)/chains.svh --instance $(5)/dut_instance.svh && \
	{ $(call simulate,$(5)) -nospecify +incdir+$(5) -f $(5)/cells/cells.f $(6) $(2) tests/scan/tb_scan.sv \
		--top tb_scan +seed=$(SCAN_SEED) > $(5)/sim.log 2>&1; status=$$?; \
		grep -E '^chain |scan shift|rror' $(5)/sim.log | head -60; \
		test $$status -eq 0 && grep -q '^scan shift: PASS' $(5)/sim.log; }

SCAN_SEED ?= 1
SCAN_ENGINE_NETLIST ?= $(CHECK_BUILD)/engine/views/vpu_engine.v
SCAN_ENGINE_CHAINS ?= $(CHECK_BUILD)/engine/scan_chains.txt
SCAN_CLUSTER_NETLIST ?= $(CHECK_BUILD)/cluster/views/vpu_cluster.v
SCAN_CLUSTER_CHAINS ?= $(CHECK_BUILD)/cluster/scan_chains.txt

check-scan-engine:
	$(call scan_shift,vpu_engine,$(SCAN_ENGINE_NETLIST),$(SCAN_ENGINE_CHAINS),0-19,$(CHECKS_DIR)/scan_engine,models/fakeregfile_64x64.v)

# The engines are hard blocks in the top's netlist, so only the top's own chains are shifted here.
check-scan-cluster: $(CHECKS_DIR)/scan_cluster/vpu_engine_stub.v
	$(call scan_shift,vpu_cluster,$(SCAN_CLUSTER_NETLIST),$(SCAN_CLUSTER_CHAINS),80-93,$(CHECKS_DIR)/scan_cluster,models/fakeram_256x64.v $(CHECKS_DIR)/scan_cluster/vpu_engine_stub.v)

$(CHECKS_DIR)/scan_cluster/vpu_engine_stub.v: rtl/vpu_engine.v tests/scan/block_stub.py
	mkdir -p $(@D)
	python3 tests/scan/block_stub.py rtl/vpu_engine.v vpu_engine $@

# Each bad case must fail with its own message: a chain one flop short and its neighbour one
# long, two chains merged past the limit, a chain missing, two links swapped between chains.
# The odd case is a good one that must pass: a flop moved between two chains in the netlist
# and the list alike, so that both chains have odd length and invert.
scan_cases := $(CHECKS_DIR)/scan_selftest
scan_bad_cases := wrong_length:wrong.length over_limit:over.the.limit missing_chain:missing.from swapped_links:mismatch

check-scan-selftest:
	@test -s build/engine/4_place.v || { echo "scan self-test: FAIL: no netlist build/engine/4_place.v"; exit 1; }
	mkdir -p $(scan_cases)
	python3 tests/scan/bad_cases.py --chains build/engine/scan_chains.txt --netlist build/engine/4_place.v --out $(scan_cases)
	@failed=0; \
	for entry in $(scan_bad_cases); do \
		case_name=$${entry%%:*}; expected=$${entry#*:}; run=$(scan_cases)/$$case_name; \
		netlist=build/engine/4_place.v; test -f $$run/4_place.v && netlist=$$run/4_place.v; \
		if ( $(call scan_shift,vpu_engine,$$netlist,$$run/scan_chains.txt,0-19,$$run/run,models/fakeregfile_64x64.v) ) > $$run/check.log 2>&1; then \
			echo "$$case_name: the check passed a bad input"; failed=1; \
		elif grep -Eq "$$expected" $$run/check.log; then \
			echo "$$case_name: rejected as expected: $$(grep -Eh "$$expected" $$run/check.log | head -1)"; \
		else \
			echo "$$case_name: failed without the expected message '$$expected'"; tail -5 $$run/check.log; failed=1; \
		fi; \
	done; \
	run=$(scan_cases)/odd_chains; \
	if ( $(call scan_shift,vpu_engine,$$run/4_place.v,$$run/scan_chains.txt,0-19,$$run/run,models/fakeregfile_64x64.v) ) > $$run/check.log 2>&1; then \
		echo "odd_chains: passed as expected: $$(grep -h 'inverts 1' $$run/check.log | head -2 | tr '\n' ' ')"; \
	else \
		echo "odd_chains: the check rejected a good input"; grep -E 'error|FAIL|: [a-z ]+$$' $$run/check.log | grep -v ': ok$$' | head -5; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "scan self-test: PASS"; else echo "scan self-test: FAIL"; exit 1; fi

# probe bench: the cluster bench with the internal probes bound in (bank writes behind every
# fence and write response, no transfer into a reset, a random first synchronizer stage,
# the accumulator write latency, head scale fetches), every test at three seeds
PROBE_TESTS ?= directed random axi partial core_reset ring_reset ring latency idle workload store_fence scale_fetch
PROBE_SEEDS ?= 1 2 3
probe_bench = models/fakeregfile_64x64.v models/fakeram_256x64.v tb/vpu_ref_pkg.sv tb/vpu_tb_pkg.sv \
	tb/vpu_core_agent.sv tb/axi_manager.sv tb/ring_master.sv tb/tb_vpu_cluster.sv tests/probes/vpu_probes.sv

# engines at the design's LANES, or at PROBE_LANES through the lane wrapper
PROBE_LANES ?=
probe_top = $(if $(PROBE_LANES),tb/tb_lanes.sv --top tb_lanes -GLANES=$(PROBE_LANES),--top tb_vpu_cluster)

# The bench sets no timescale of its own, as the sign-off gives it 1ns/1ps. Without this one
# the 1.111 ns clock ran at 2 ns and every 1 ps delay of the probes was zero.
bench_timescale = --timescale 1ns/1ps

# $(call probe_run,RUN_DIR,RTL_DIR,TEST,SEED)
probe_run = mkdir -p $(1) && $(call simulate,$(1)) $(bench_timescale) $(2)/*.v \
	$(probe_bench) $(probe_top) --seed $(4) +test=$(3) +seed=$(4) +period_ns=1.111 > $(1)/$(3).$(4).log 2>&1; \
	status=$$?; if [ $$status -eq 0 ] && tail -n 20 $(1)/$(3).$(4).log | grep -q '^BENCH PASS' && \
		! grep -Eq '%Error|Assertion failed' $(1)/$(3).$(4).log; then echo "pass $(3) seed $(4)"; \
	else echo "FAIL $(3) seed $(4): $$(grep -m1 -E '%Error|Assertion failed|BENCH FAIL' $(1)/$(3).$(4).log)"; false; fi

# Every run prints the head scale fetch verdict of the engines' probes, which the bench's
# own verdict leaves out, so that the other probes still pass or fail their runs alone.
# The figures of each engine are shown for the scale_fetch test.
probe_fetch_verdicts = fetch_failed=0; \
	for test in $(PROBE_TESTS); do for seed in $(PROBE_SEEDS); do \
		log=$(1)/$$test.$$seed.log; verdict=$$(grep -m1 '^head scale fetch: \(PASS\|FAIL\)' $$log 2>/dev/null); \
		case "$$verdict" in \
			*PASS*) ;; \
			*FAIL*) echo "FAIL $$test seed $$seed: $$verdict"; fetch_failed=1 ;; \
			*) echo "FAIL $$test seed $$seed: no head scale fetch verdict in $$log"; fetch_failed=1 ;; \
		esac; \
		if [ "$$test" = scale_fetch ]; then grep -h "^head scale fetch: engine" $$log | sed "s/^/scale_fetch seed $$seed: /"; fi; \
	done; done; \
	if [ $$fetch_failed -eq 0 ]; then echo "head scale fetch: PASS"; else echo "head scale fetch: FAIL"; fi

check-probes:
	@failed=0; \
	for test in $(PROBE_TESTS); do for seed in $(PROBE_SEEDS); do \
		( $(call probe_run,$(CHECKS_DIR)/probes,rtl,$$test,$$seed) ) || failed=1; \
	done; done; \
	grep -h '^probes:\|^bank writes' $(CHECKS_DIR)/probes/*.1.log | sort -u | head -8; \
	$(call probe_fetch_verdicts,$(CHECKS_DIR)/probes); [ $$fetch_failed -eq 0 ] || failed=1; \
	if [ $$failed -eq 0 ]; then echo "probes: PASS"; else echo "probes: FAIL"; exit 1; fi

# Each patched copy must fail its test and seed with its own message: a scalar result that no
# longer waits for the stores, issue slices whose ready stays high into their logic's reset,
# every clock gate held open, bank gates open without an access, engine root gates open
# whenever the engine is out of reset, a beat that holds the scale entry it does not read,
# and a head scale fetch that waits for the instruction's other sources, which fails the
# head fetch verdict alone. The slice case runs at seed 3, because at seed 1 no engine is
# ready at the edge where the top's logic enters reset, so only the bench's own ready check
# fails there.
probe_bugs := store_fence_removed:store_fence:1:stores.are.not.in.the.banks \
	slice_block_removed:core_reset:3:accepted.at.the.pins.while \
	clock_gate_open:idle:1:open.at.an.edge.where.its.enable.was.0 \
	bank_gate_open:idle:1:L1.bank.[0-9]+.clock.open \
	root_gate_inverted_reset:idle:1:root.clock.open.at.an.edge.after.which.the.engine.is.idle \
	scale_mark_reversed:latency:1:cycles.in.which.an.entry.and.port.2.were.free \
	head_fetch_waits_for_sources:scale_fetch:1:head.scale.fetch:.FAIL
probe_copy := $(CHECKS_DIR)/probes_selftest

check-probes-selftest:
	@failed=0; \
	for entry in $(probe_bugs); do \
		bug=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; rest=$${rest#*:}; seed=$${rest%%:*}; \
		expected=$${rest#*:}; copy=$(probe_copy)/$$bug; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
		patch -s -p1 -d $$copy < tests/probes/$$bug.patch || { echo "$$bug: the patch does not apply"; failed=1; continue; }; \
		( $(call probe_run,$$copy,$$copy/rtl,$$test,$$seed) ) > $$copy/check.log 2>&1; run_status=$$?; \
		if [ $$run_status -eq 0 ] && ! grep -q '^head scale fetch: FAIL' $$copy/$$test.$$seed.log; then \
			echo "$$bug: the probes passed the RTL with tests/probes/$$bug.patch applied"; failed=1; \
		elif grep -Eq "$$expected" $$copy/$$test.$$seed.log; then \
			echo "$$bug: caught: $$(grep -Eh "$$expected" $$copy/$$test.$$seed.log | head -1)"; \
		else \
			tail -5 $$copy/check.log; echo "$$bug: the probes failed, but without '$$expected'"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "probes self-test: PASS"; else echo "probes self-test: FAIL"; exit 1; fi

# every run of the bench at each lane count, the engines' LANES set from a bench wrapper; the
# runs are the bench's plusargs of the engine's design file, named as the sign-off names them
LANES_COUNTS ?= 2 3 4
LANES_MIN_PCT ?= 85
LANES_DESIGN ?= designs/vpu_engine.json
LANES_RUNS ?= $(shell python3 -c 'import json, sys; \
	print(" ".join(",".join(word.lstrip("+") for word in entry.split()) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LANES_DESIGN))
lanes_bench = $(filter-out tests/probes/vpu_probes.sv,$(probe_bench)) tb/tb_lanes.sv

# The workload must also reach LANES_MIN_PCT of the peak that its vector length allows: with
# vl = 8 three lanes take three beats, so at most 8 of their 9 lane slots carry a product, and
# the bar at three lanes is 85% of 8/9 of the nominal peak. Every run prints its time, since CI
# runs the whole set at several lane counts.
LANES_WORKLOAD_VL := 8
# $(call lanes_run,RUN_DIR,RTL_DIR,LANES,RUN,MIN_PCT)
lanes_run = mkdir -p $(1) && start=$$SECONDS && log=$(1)/lanes$(3).$(4).log && \
	$(call simulate,$(1)) $(bench_timescale) $(2)/*.v $(lanes_bench) --top tb_lanes -GLANES=$(3) \
	$$(echo "+$(4)" | sed 's/,/ +/g') +period_ns=1.111 > $$log 2>&1; status=$$?; seconds=$$((SECONDS - start)); \
	figure() { sed -n "s/^FIGURE $$1 //p" $$log | tail -1; }; \
	result="$$(figure workload_cycles) cycles, $$(figure mxfp8_sustained_pct)% of peak, $$(figure workload_products_per_engine_cycle) products per engine and cycle"; \
	[ -n "$$(figure workload_cycles)" ] || result="no workload figures"; \
	case "$(4)" in *test=workload*) workload=1 ;; *) workload=0; result="$$(grep -m1 -E '^[a-z_]+: [0-9]+ cycles' $$log)" ;; esac; \
	[ -n "$$result" ] || result="no summary line"; \
	if [ $$status -ne 0 ] || ! tail -n 20 $$log | grep -q '^BENCH PASS' || grep -Eq '%Error|Assertion failed' $$log; then \
		echo "FAIL lanes $(3) $(4): the run did not pass ($$result, $$seconds s): $$(grep -m1 -E '^ERROR|%Error|Assertion failed|BENCH FAIL|watchdog' $$log)"; false; \
	elif [ $$workload -eq 0 ]; then echo "pass lanes $(3) $(4): $$result, $$seconds s"; \
	elif [ -z "$$(figure mxfp8_sustained_pct)" ]; then echo "FAIL lanes $(3) $(4): no figure in $$log"; false; \
	else bar=$$(awk -v min=$(5) -v lanes=$(3) -v vl=$(LANES_WORKLOAD_VL) \
			'BEGIN { printf "%.2f", min * vl / (lanes * int((vl + lanes - 1) / lanes)) }'); \
		if awk -v pct="$$(figure mxfp8_sustained_pct)" -v bar=$$bar 'BEGIN { exit !(pct >= bar) }'; then \
			echo "pass lanes $(3) $(4): $$result, bar $$bar%, $$seconds s"; \
		else echo "FAIL lanes $(3) $(4): below $$bar%: $$result, $$seconds s"; false; fi; fi

check-lanes:
	@test -n "$(strip $(LANES_RUNS))" || { echo "lanes: FAIL: no bench runs read from $(LANES_DESIGN)"; exit 1; }; \
	case " $(LANES_RUNS) " in *" test=workload "*) ;; *) echo "lanes: FAIL: no workload run in $(LANES_DESIGN)"; exit 1 ;; esac; \
	failed=0; start=$$SECONDS; \
	for lanes in $(LANES_COUNTS); do for run in $(LANES_RUNS); do \
		( $(call lanes_run,$(CHECKS_DIR)/lanes,rtl,$$lanes,$$run,$(LANES_MIN_PCT)) ) || failed=1; \
	done; done; \
	echo "lanes: $(words $(LANES_COUNTS)) lane counts, $(words $(LANES_RUNS)) runs each, $$((SECONDS - start)) s"; \
	previous=0; rates=""; \
	for lanes in $(LANES_COUNTS); do \
		rate=$$(sed -n 's/^FIGURE workload_products_per_engine_cycle //p' $(CHECKS_DIR)/lanes/lanes$$lanes.test=workload.log 2>/dev/null | tail -1); \
		if [ -z "$$rate" ]; then echo "FAIL lanes: no workload rate at $$lanes lanes"; failed=1; \
		elif awk -v rate=$$rate -v previous=$$previous 'BEGIN { exit !(rate > previous) }'; then previous=$$rate; rates="$$rates $$lanes:$$rate"; \
		else echo "FAIL lanes: $$rate products per engine and cycle at $$lanes lanes, not above $$previous"; failed=1; fi; \
	done; \
	echo "lanes: products per engine and cycle by lane count:$$rates"; \
	if [ $$failed -eq 0 ]; then echo "lanes: PASS"; else echo "lanes: FAIL"; exit 1; fi

# Each patched copy must fail its run at two lanes with its own message: issue held to every
# other cycle halves the workload's rate, and a result that never leaves stops the workload
# and the directed run.
lanes_bugs := issue_every_other_cycle:test=workload:below.85 result_withheld:test=workload:did.not.pass \
	result_withheld:test=directed:did.not.pass
lanes_copy := $(CHECKS_DIR)/lanes_selftest

check-lanes-selftest:
	@failed=0; \
	for entry in $(lanes_bugs); do \
		bug=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; expected=$${rest#*:}; copy=$(lanes_copy)/$$bug.$$run; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
		patch -s -p1 -d $$copy < tests/cases/lanes_bad/$$bug.patch || { echo "$$bug: the patch does not apply"; failed=1; continue; }; \
		if ( $(call lanes_run,$$copy,$$copy/rtl,2,$$run,$(LANES_MIN_PCT)) ) > $$copy/check.log 2>&1; then \
			echo "$$bug $$run: the check passed the RTL with tests/cases/lanes_bad/$$bug.patch applied"; failed=1; \
		elif grep -Eq "$$expected" $$copy/check.log; then \
			echo "$$bug $$run: caught: $$(grep -Eh "$$expected" $$copy/check.log | head -1)"; \
		else \
			cat $$copy/check.log; echo "$$bug $$run: the check failed, but without '$$expected'"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "lanes self-test: PASS"; else echo "lanes self-test: FAIL"; exit 1; fi

# engine benches: the store fence at each lane count and write-done delay, where a delay of 1
# is the control that keeps at most one write owed, and the accumulate beats at three lanes
ENGINE_BENCH_SEED ?= 1
FENCE_LANES ?= 2 4
FENCE_DELAYS ?= 1 8 20
BEATS_LANES ?= 3
BEATS_DELAY ?= 1
engine_bench_dir := $(CHECKS_DIR)/engine

# $(call engine_bench_run,RUN_DIR,RTL_DIR,BENCH,LANES,DELAY)
engine_bench_run = mkdir -p $(1) && start=$$SECONDS && log=$(1)/$(3).lanes$(4).delay$(5).log && rm -f $$log && \
	{ $(call simulate,$(1)) $(2)/*.v models/fakeregfile_64x64.v tests/engine/tb_engine_$(3).sv --top tb_engine_$(3) \
	-GLANES=$(4) --seed $(ENGINE_BENCH_SEED) +write_delay=$(5) > $$log 2>&1; status=$$?; seconds=$$((SECONDS - start)); \
	grep -h '^FIGURE' $$log | sed "s/^/$(3) lanes $(4): /"; \
	if [ $$status -eq 0 ] && grep -q "^$(3): PASS" $$log && ! grep -q "^FAIL $(3):" $$log; then \
		echo "pass $(3) lanes $(4) delay $(5): $$(grep -m1 "^$(3): PASS" $$log), $$seconds s"; \
	else \
		grep -h "^FAIL $(3):" $$log | head -8; \
		echo "FAIL $(3) lanes $(4) delay $(5): the run did not pass (exit $$status, $$seconds s, log $$log)"; false; \
	fi; }

check-engine-benches:
	@failed=0; runs=0; start=$$SECONDS; \
	for lanes in $(FENCE_LANES); do for delay in $(FENCE_DELAYS); do \
		runs=$$((runs + 1)); ( $(call engine_bench_run,$(engine_bench_dir),rtl,fence,$$lanes,$$delay) ) || failed=1; \
	done; done; \
	for lanes in $(BEATS_LANES); do \
		runs=$$((runs + 1)); ( $(call engine_bench_run,$(engine_bench_dir),rtl,beats,$$lanes,$(BEATS_DELAY)) ) || failed=1; \
	done; \
	[ $$runs -gt 0 ] || { echo "engine benches: FAIL: no runs"; exit 1; }; \
	echo "engine benches: $$runs runs, $$((SECONDS - start)) s"; \
	if [ $$failed -eq 0 ]; then echo "engine benches: PASS"; else echo "engine benches: FAIL"; exit 1; fi

# Each patched copy must fail its bench with the bench's own message: a write counter that
# wraps at eight lets a result pass its stores at a write-done delay of 8, one that takes
# requests while 15 writes are owed wraps at a delay of 20, and accumulator marks on 32-bit
# quarters make BF16 beats at three lanes wait for write-back.
engine_bench_bugs := write_count_3bit:fence:2:8:^FAIL.fence:.*write-done.pulses.owed \
	writes_full_stuck:fence:2:20:^FAIL.fence: \
	beat_quarters:beats:3:1:^FAIL.beats:.z0:.36.beats.took
engine_bench_copy := $(CHECKS_DIR)/engine_selftest

check-engine-benches-selftest:
	@failed=0; \
	for entry in $(engine_bench_bugs); do \
		bug=$${entry%%:*}; rest=$${entry#*:}; bench=$${rest%%:*}; rest=$${rest#*:}; lanes=$${rest%%:*}; \
		rest=$${rest#*:}; delay=$${rest%%:*}; expected=$${rest#*:}; copy=$(engine_bench_copy)/$$bug; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
		patch -s -p1 -d $$copy < tests/engine/$$bug.patch || { echo "$$bug: the patch does not apply"; failed=1; continue; }; \
		if ( $(call engine_bench_run,$$copy,$$copy/rtl,$$bench,$$lanes,$$delay) ) > $$copy/check.log 2>&1; then \
			echo "$$bug: the $$bench bench passed the RTL with tests/engine/$$bug.patch applied"; failed=1; \
		elif grep -Eq "$$expected" $$copy/check.log; then \
			echo "$$bug: caught: $$(grep -Eh "$$expected" $$copy/check.log | head -1)"; \
			grep -h 'FIGURE' $$copy/check.log | sed "s/^/$$bug: /"; \
		else \
			cat $$copy/check.log; echo "$$bug: the $$bench bench failed, but without '$$expected'"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "engine benches self-test: PASS"; else echo "engine benches self-test: FAIL"; exit 1; fi

# The arithmetic unit before and after the spacing mend for odd lane counts, proved equal at
# even lane counts, where the mend must change nothing. The self-test proves a reference whose
# quarter index is read one bit too low and must find a difference at two lanes.
EQUIV_ARITH_LANES ?= 2 4
equiv_arith_dir := $(CHECKS_DIR)/equiv_arith

# $(call equiv_arith,RUN,EXPECT,LANES,GOLDEN_PATCH)
equiv_arith = THREADS=$(THREADS) tools/equiv_arith.sh $(equiv_arith_dir)/$(1) $(2) "$(3)" "$(SLOW_LIBS)" \
	"$(DONT_USE_CELLS)" tests/engine/beat_quarters.patch $(4)

equiv-arith-lanes:
	@$(call equiv_arith,proof,equal,$(EQUIV_ARITH_LANES))

equiv-arith-lanes-selftest:
	@$(call equiv_arith,selftest,different,2,tests/engine/arith_spacing_off_by_one.patch)
