# hand-off views of both levels for chip integration, from the routed databases

HANDOFF_DIR ?= build/handoff
handoff_work := $(HANDOFF_DIR)/work
handoff_corners := slow typical fast
handoff_modes := func shift
handoff_tech_lef := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The kit's extraction rules hold one model (DensityModel 0), so every corner's parasitics
# come from it. A kit with more models gives each corner an index here.
handoff_rc_model_slow := 0
handoff_rc_model_typical := 0
handoff_rc_model_fast := 0

handoff_corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# run record, taken once for each make call
handoff_started := $(shell date -u +%Y-%m-%dT%H:%M:%SZ)
handoff_commit = $(shell git rev-parse HEAD)
handoff_tree = $(if $(shell git status --porcelain),tree not clean with $(words $(shell git status --porcelain | cut -c4-)) changed or untracked paths,tree clean)

engine_handoff_env = $(engine_env) BUILD_DIR=$(CHECK_BUILD)/engine
cluster_handoff_env = $(cluster_backend_env) BUILD_DIR=$(CHECK_BUILD)/cluster
engine_handoff_macro_libs = $(LIB_DIR)/fakeregfile_64x64.lib
cluster_handoff_macro_libs = $(LIB_DIR)/fakeram_256x64.lib $(HANDOFF_DIR)/engine/vpu_engine_$(1).lib
engine_block_cells := fakeregfile_64x64
cluster_block_cells := fakeram_256x64
engine_view_sdc := $(engine_view_dir)/vpu_engine.sdc
cluster_view_sdc := $(cluster_view_dir)/vpu_cluster.sdc

# $(call handoff_level,LEVEL,TOP)
define handoff_level
$(1)_handoff := $(HANDOFF_DIR)/$(1)
$(1)_handoff_work := $(handoff_work)/$(1)
$(1)_handoff_files := $$($(1)_handoff)/$(2).gds $$($(1)_handoff)/$(2).lef $$($(1)_handoff)/$(2).tracks \
	$$($(1)_handoff)/$(2).v \
	$$(foreach corner,$(handoff_corners),$$($(1)_handoff)/$(2)_$$(corner).lib $$($(1)_handoff)/$(2)_$$(corner).spef) \
	$$(foreach mode,$(handoff_modes),$$($(1)_handoff)/$(2).$$(mode).sdc) $$($(1)_handoff)/$(2).spares.txt

$$($(1)_handoff)/$(2).gds: $(CHECK_BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# spare cells for metal-only ECOs: instance, cell, position and orientation
$$($(1)_handoff)/$(2).spares.txt: $(CHECK_BUILD)/$(1)/final.def scripts/check_spares.py
	mkdir -p $$(@D) $$($(1)_handoff_work)
	$$(call check_spares,$(1),$$<,--list $$@.new) > $$($(1)_handoff_work)/spares.log \
		|| { cat $$($(1)_handoff_work)/spares.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$$($(1)_handoff)/$(2).tracks $$($(1)_handoff_work)/$(2).bloated.lef $$($(1)_handoff)/$(2).v &: $(CHECK_BUILD)/$(1)/7_final.odb \
		flow/handoff/views.tcl $(if $(filter cluster,$(1)),$(HANDOFF_DIR)/engine/vpu_engine.tracks)
	mkdir -p $$($(1)_handoff) $$($(1)_handoff_work)
	$$($(1)_handoff_env) HANDOFF_DIR=$$($(1)_handoff) WORK_DIR=$$($(1)_handoff_work) \
		ENGINE_TRACKS=$(HANDOFF_DIR)/engine/vpu_engine.tracks \
		$$(call layout,flow/handoff/views.tcl,$$($(1)_handoff_work)/views.log)

$$($(1)_handoff)/$(2).lef: $$($(1)_handoff_work)/$(2).bloated.lef $$($(1)_handoff)/$(2).tracks flow/handoff/open_tracks.py
	python3 flow/handoff/open_tracks.py $$($(1)_handoff_work)/$(2).bloated.lef $$($(1)_handoff)/$(2).tracks $$@.new
	mv $$@.new $$@

# parasitics and Liberty of one corner, in a session with that corner's libraries alone
$$($(1)_handoff)/$(2)_%.spef $$($(1)_handoff)/$(2)_%.lib: $(CHECK_BUILD)/$(1)/7_final.odb $$($(1)_view_sdc) flow/handoff/corner.tcl \
		$(if $(filter cluster,$(1)),$(HANDOFF_DIR)/engine/vpu_engine_%.lib)
	mkdir -p $$($(1)_handoff) $$($(1)_handoff_work)
	$$($(1)_handoff_env) HANDOFF_DIR=$$($(1)_handoff) SDC=$$($(1)_view_sdc) CORNER=$$* \
		RC_MODEL=$$(handoff_rc_model_$$*) CORNER_LIBS="$$(call corner_libs,$$(call handoff_corner_code,$$*))" \
		MACRO_LIBS="$$(call $(1)_handoff_macro_libs,$$*)" \
		$$(call layout,flow/handoff/corner.tcl,$$($(1)_handoff_work)/corner_$$*.log)

# mean clock arrivals of one mode at one corner, read with the constraints as they stand
$$($(1)_handoff_work)/arrival_%.txt: $(CHECK_BUILD)/$(1)/7_final.odb flow/handoff/arrival.tcl \
		$(SDC_DIR)/$(2).func.sdc $(SDC_DIR)/$(2).shift.sdc \
		$$(foreach corner,$(handoff_corners),$$($(1)_handoff)/$(2)_$$(corner).spef)
	mode=$$(word 1,$$(subst _, ,$$*)); corner=$$(word 2,$$(subst _, ,$$*)); \
	$$($(1)_handoff_env) SDC=$(SDC_DIR)/$(2).$$$$mode.sdc SPEF=$$($(1)_handoff)/$(2)_$$$$corner.spef OUT=$$@ \
		CORNER_LIBS="$$(call corner_libs,$$(call handoff_corner_code,$$(word 2,$$(subst _, ,$$*))))" \
		MACRO_LIBS="$$(call $(1)_handoff_macro_libs,$$(word 2,$$(subst _, ,$$*)))" \
		$$(call layout,flow/handoff/arrival.tcl,$$($(1)_handoff_work)/arrival_$$*.log)

$$($(1)_handoff)/$(2).%.sdc: $(SDC_DIR)/$(2).%.sdc flow/handoff/write_sdc.py \
		$$(foreach corner,$(handoff_corners),$$($(1)_handoff_work)/arrival_%_$$(corner).txt)
	python3 flow/handoff/write_sdc.py $$< $$@.new \
		--arrivals $$(foreach corner,$(handoff_corners),$$($(1)_handoff_work)/arrival_$$*_$$(corner).txt) \
		--block-cells $$($(1)_block_cells) \
		--origin "$(CHECK_BUILD)/$(1)/7_final.odb (sha256 $$$$(sha256sum $(CHECK_BUILD)/$(1)/7_final.odb | cut -c1-16)) and its extraction, written by make handoff started $(handoff_started) on commit $$(handoff_commit), $$(handoff_tree)"
	mv $$@.new $$@
endef

$(eval $(call handoff_level,engine,vpu_engine))
$(eval $(call handoff_level,cluster,vpu_cluster))

# the arrival records stay beside the constraints that they resolved
.SECONDARY: $(foreach level,engine cluster,$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(handoff_work)/$(level)/arrival_$(mode)_$(corner).txt)))

# file list and checksums of both levels
$(HANDOFF_DIR)/files.txt: $(engine_handoff_files) $(cluster_handoff_files) scripts/handoff.mk
	{ echo "hand-off views of vpu_engine and vpu_cluster"; \
	  echo "commit $(handoff_commit), $(handoff_tree)"; \
	  echo "run: make handoff started $(handoff_started)"; \
	  echo "parasitics: the kit's extraction rules ($(PLATFORM_DIR)/rcx_patterns.rules) hold one RC model (DensityModel 0), so the slow, typical and fast SPEF files of each level are each extracted from that one model in the corner's session; they agree but for the last digit of some coupling values and the order of some coupling entries, which vary from one extraction to the next"; \
	  echo "constraints: the port budgets count from each clock's mean arrival at the registers, resolved per corner and counted from the block's clock port; set ::handoff_corner before reading a file to pick the corner, and time with propagated clocks"; \
	  echo "abstracts: every fourth M7 track of vpu_cluster and every fourth M6 track of vpu_engine are open; the track lists name each reserved track and whether it is open"; \
	  echo; \
	  for file in $(engine_handoff_files) $(cluster_handoff_files); do echo "$${file#$(HANDOFF_DIR)/}"; done; \
	} > $@

$(HANDOFF_DIR)/checksums.sha256: $(HANDOFF_DIR)/files.txt
	cd $(HANDOFF_DIR) && { \
	  echo "# commit $(handoff_commit), $(handoff_tree)"; \
	  echo "# run: make handoff started $(handoff_started)"; \
	  sha256sum files.txt $(patsubst $(HANDOFF_DIR)/%,%,$(engine_handoff_files) $(cluster_handoff_files)); \
	} > checksums.sha256.new && mv checksums.sha256.new checksums.sha256

.PHONY: handoff check-abstract-tracks check-abstract-tracks-selftest check-handoff-integration \
	check-handoff-integration-selftest
handoff: $(HANDOFF_DIR)/checksums.sha256

# reserved tracks in the hand-off abstracts
check-abstract-tracks: $(engine_handoff)/vpu_engine.lef $(cluster_handoff)/vpu_cluster.lef
	python3 scripts/check_abstract_tracks.py --lef $(engine_handoff)/vpu_engine.lef --macro vpu_engine \
		--def $(CHECK_BUILD)/engine/final.def --rules $(CHECK_BUILD)/engine/6_route.yield_rules.rpt --tech $(handoff_tech_lef)
	python3 scripts/check_abstract_tracks.py --lef $(cluster_handoff)/vpu_cluster.lef --macro vpu_cluster \
		--def $(CHECK_BUILD)/cluster/final.def --rules $(CHECK_BUILD)/cluster/6_route.yield_rules.rpt --tech $(handoff_tech_lef) \
		--block-master vpu_engine --block-def $(CHECK_BUILD)/engine/final.def --block-rules $(CHECK_BUILD)/engine/6_route.yield_rules.rpt \
		--tracks $(cluster_handoff)/vpu_cluster.tracks

# The check must pass the good abstracts and fail each bad one with a finding, not with a
# crash.
abstract_bad := tests/cases/abstract_bad
check-abstract-tracks-selftest:
	@failed=0; \
	check="python3 scripts/check_abstract_tracks.py --tech $(handoff_tech_lef)"; \
	block="--macro block --def $(abstract_bad)/block.def --rules $(abstract_bad)/block.rules"; \
	top="--macro top --def $(abstract_bad)/top.def --rules $(abstract_bad)/top.rules --block-master block \
		--block-def $(abstract_bad)/block.def --block-rules $(abstract_bad)/block.rules --tracks $(abstract_bad)/top.tracks"; \
	for case in $(abstract_bad)/*.lef; do \
		name=$$(basename $$case .lef); \
		case $$name in block_*) options=$$block;; *) options=$$top;; esac; \
		output=$$($$check --lef $$case $$options 2>&1); status=$$?; \
		if [ $${name%_good} != $$name ]; then \
			if [ $$status -eq 0 ]; then echo "selftest: $$name passes, as it must"; else echo "$$output"; echo "selftest: $$name fails"; failed=1; fi; \
		elif echo "$$output" | grep -q Traceback; then \
			echo "$$output"; echo "selftest: $$name crashes the check"; failed=1; \
		elif [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL '; then \
			echo "$$output" | grep '^FAIL ' | head -2; echo "selftest: $$name fails as it must"; \
		else \
			echo "selftest: $$name passes"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-abstract-tracks-selftest: PASS"; else echo "check-abstract-tracks-selftest: FAIL"; exit 1; fi

# the top's hand-off views in a fresh session: $(call handoff_integration,MODE,LOG,SETTINGS)
# Any warning or error line fails, as does a session that stops.
handoff_integration = mkdir -p $(dir $(2)) && { \
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(cluster_handoff) WORK_DIR=$(handoff_work)/integration MODE=$(1) \
		CELL_LIBS="$(call corner_libs,SS)" VT_FLAVOURS="$(VT_FLAVOURS)" THREADS=$(THREADS) $(3) \
		$(layout_command) flow/handoff/integration.tcl > $(2) 2>&1; status=$$?; \
	echo "== $(1): $(2)"; \
	grep -E '^(ports|placed|clocks|timing arcs|obstruction)' $(2); grep -E 'slack \((MET|VIOLATED)\)' $(2); \
	if grep -n -i -E '\b(warning|error)\b' $(2); then echo "FAIL $(1): warnings or errors"; false; \
	elif [ $$status -ne 0 ]; then echo "FAIL $(1): the session stopped"; false; fi; }

check-handoff-integration: $(cluster_handoff_files)
	@failed=0; \
	for mode in $(handoff_modes); do \
		$(call handoff_integration,$$mode,$(handoff_work)/integration/$$mode.log) || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-handoff-integration: PASS"; else echo "check-handoff-integration: FAIL"; exit 1; fi

# constraints that name a port the block lacks must fail the session
check-handoff-integration-selftest: $(cluster_handoff_files)
	@if $(call handoff_integration,func,$(handoff_work)/integration/selftest.log,SDC=$(abstract_bad)/integration_unknown_port.sdc); then \
		echo "check-handoff-integration-selftest: FAIL, the bad constraints pass"; exit 1; \
	else echo "check-handoff-integration-selftest: PASS, the bad constraints fail as they must"; fi

# The engine keeps release 1.1's pins and abstract, so that the top's floorplan holds: its
# hand-off LEF must equal the one in release 1.1's checksum list.
ABSTRACT_RELEASE_LIST ?= runs/release-1.1.sha256
# $(call same_abstract,LEF)
same_abstract = released=$$(awk '$$2 == "engine/vpu_engine.lef" { print $$1 }' $(ABSTRACT_RELEASE_LIST)); \
	built=$$(sha256sum < $(1) | cut -d' ' -f1); \
	if [ -z "$$released" ]; then echo "FAIL engine abstract: $(ABSTRACT_RELEASE_LIST) lists no engine/vpu_engine.lef"; false; \
	elif [ "$$released" = "$$built" ]; then echo "PASS engine abstract: $(1) equals release 1.1's ($$built)"; \
	else echo "FAIL engine abstract: $(1) is $$built, release 1.1's is $$released"; false; fi

.PHONY: check-abstract-release check-abstract-release-selftest
check-abstract-release: $(HANDOFF_DIR)/engine/vpu_engine.lef
	@$(call same_abstract,$<)

# one pin moved by a nanometre must fail
check-abstract-release-selftest: $(HANDOFF_DIR)/engine/vpu_engine.lef
	@mkdir -p $(handoff_work)/selftest
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r'RECT\s+(\d+)\.(\d+)', lambda found: 'RECT  %s.%s' % (found.group(1), str(int(found.group(2)) + 1).zfill(len(found.group(2)))), text, count=1); \
		open(sys.argv[2], 'w').write(moved)" $< $(handoff_work)/selftest/moved_pin.lef
	@if ( $(call same_abstract,$(handoff_work)/selftest/moved_pin.lef) ); then \
		echo "engine abstract self-test: FAIL, a moved pin passed"; exit 1; \
	else echo "engine abstract self-test: PASS, a moved pin fails"; fi
