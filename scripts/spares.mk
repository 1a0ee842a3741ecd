# spare groups of both levels, read from the routed DEF where there is one, else the placed one
SPARES_LEFS = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
spares_def = $(firstword $(wildcard $(CHECK_BUILD)/$(1)/final.def) $(CHECK_BUILD)/$(1)/4_place.def)
SPARES_DEF_engine ?= $(call spares_def,engine)
SPARES_DEF_cluster ?= $(call spares_def,cluster)

# $(call check_spares,LEVEL,DEF,MORE_OPTIONS)
check_spares = python3 scripts/check_spares.py --level $(1) --def $(2) \
	$(foreach lef,$(SPARES_LEFS) $($(1)_macro_lefs),--lef $(lef)) $(3)

.PHONY: check-spares-engine check-spares-cluster check-spares-selftest spare-lists

check-spares-engine:
	@echo "spares of $(SPARES_DEF_engine)"
	@$(call check_spares,engine,$(SPARES_DEF_engine))

check-spares-cluster:
	@echo "spares of $(SPARES_DEF_cluster)"
	@$(call check_spares,cluster,$(SPARES_DEF_cluster))

# hand-off list of each level: instance, cell, x and y in um, orientation
spare-lists: $(CHECK_BUILD)/engine/spare_list.txt $(CHECK_BUILD)/cluster/spare_list.txt

$(CHECK_BUILD)/%/spare_list.txt: FORCE
	$(call check_spares,$*,$(SPARES_DEF_$*),--list $@.new) > $(@D)/spare_list.log || { cat $(@D)/spare_list.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# Each bad copy of the placed engine must fail on its own item: a group without its XOR2, the
# corner group moved beside the far one, a gate output on a net, a gate input left open, an
# inverter moved onto its neighbour, a buffer left PLACED, the NETS section missing and a line
# that reads as nothing. The unchanged copy must pass.
spares_cases := build/owncheck/spares_bad
spares_bad := missing_cell:^FAIL.groups:.*1.incomplete \
	moved_group:^FAIL.reach: \
	output_connected:^FAIL.outputs_open:.1.gate.outputs \
	input_open:^FAIL.inputs_tied:.1.gate.inputs \
	overlap:^FAIL.legal:.*overlaps \
	unfixed:^FAIL.fixed:.*not.fixed:...spare_g.._buf_0 \
	missing_section:^FAIL.parse:.*no.NETS \
	unparsed_line:^FAIL.parse:.*line

check-spares-selftest:
	@test -s $(CHECK_BUILD)/engine/4_place.def || { echo "spares self-test: FAIL: no placed engine $(CHECK_BUILD)/engine/4_place.def"; exit 1; }
	@rm -rf $(spares_cases); mkdir -p $(spares_cases)
	@python3 tests/cases/spares_bad/make_cases.py --def $(CHECK_BUILD)/engine/4_place.def --out $(spares_cases) > $(spares_cases)/cases.log \
		|| { cat $(spares_cases)/cases.log; echo "spares self-test: FAIL: the cases could not be made"; exit 1; }
	@failed=0; \
	if $(call check_spares,engine,$(spares_cases)/good/design.def) > $(spares_cases)/good.log 2>&1; then \
		echo "good: passed as expected: $$(tail -1 $(spares_cases)/good.log)"; \
	else \
		echo "good: the check rejected the unchanged DEF"; grep '^FAIL' $(spares_cases)/good.log; failed=1; \
	fi; \
	for entry in $(spares_bad); do \
		case_name=$${entry%%:*}; expected=$${entry#*:}; log=$(spares_cases)/$$case_name.log; \
		if $(call check_spares,engine,$(spares_cases)/$$case_name/design.def) > $$log 2>&1; then \
			echo "$$case_name: the check passed a bad input"; failed=1; \
		elif grep -Eq "$$expected" $$log; then \
			echo "$$case_name: rejected as expected: $$(grep -Eh "$$expected" $$log | head -1 | cut -c1-160)"; \
		else \
			echo "$$case_name: failed without '$$expected'"; grep '^FAIL' $$log | head -3; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "spares self-test: PASS"; else echo "spares self-test: FAIL"; exit 1; fi
