RESTRICTIONS_DIR ?= build/rule_restrictions
RESTRICTIONS_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
restrictions_bad := tests/cases/rule_restrictions_bad/loose_rules.tcl

.PHONY: check-rule-restrictions check-rule-restrictions-selftest

# $(call rule_restrictions,TECH_LEF,RULES_FILES)
rule_restrictions = python3 scripts/check_rule_restrictions.py --tech-lef $(1) \
	--level-layers engine=M1-M6 --level-layers cluster=M1-M7 $(2)

# the written yield rules of both levels against the kit
check-rule-restrictions: build/engine/yield_rules.tcl build/cluster/yield_rules.tcl
	@$(call rule_restrictions,$(RESTRICTIONS_TECH_LEF),$^)

# Each case must fail with its own message: the committed rules with six loosenings, and
# copies of them with clock layers above the engine's, an entry without its width and the
# file cut short, then the kit missing.
# $(call restrictions_case,NAME,TECH_LEF,RULES_FILE,EXPECTED)
restrictions_case = if $(call rule_restrictions,$(2),$(3)) > $(RESTRICTIONS_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed a bad input"; missed=1; \
	elif grep -Eq -- "$(4)" $(RESTRICTIONS_DIR)/$(1).log; then \
		echo "$(1): rejected: $$(grep -Eo -- "$(4)" $(RESTRICTIONS_DIR)/$(1).log | head -1)"; \
	else \
		echo "$(1): failed without '$(4)'"; tail -3 $(RESTRICTIONS_DIR)/$(1).log; missed=1; \
	fi

check-rule-restrictions-selftest:
	@rm -rf $(RESTRICTIONS_DIR) && mkdir -p $(RESTRICTIONS_DIR) && missed=0; \
	sed 's/{M5 M10}/{M6 M7}/' $(restrictions_bad) > $(RESTRICTIONS_DIR)/above_level.tcl; \
	sed '/setWidth/d' $(restrictions_bad) > $(RESTRICTIONS_DIR)/no_width.tcl; \
	head -n 40 $(restrictions_bad) > $(RESTRICTIONS_DIR)/cut_short.tcl; \
	$(call restrictions_case,half_spacing,$(RESTRICTIONS_TECH_LEF),$(restrictions_bad),M1 a spacing of 0.0090 um. below the kit.s 0.0180 um); \
	$(call restrictions_case,layers_past_kit,$(RESTRICTIONS_TECH_LEF),$(restrictions_bad),M5-M10 are not a range of the kit.s routing layers); \
	$(call restrictions_case,negative_padding,$(RESTRICTIONS_TECH_LEF),$(restrictions_bad),padding -right -1 is not a whole number); \
	$(call restrictions_case,kit_layer_changed,$(RESTRICTIONS_TECH_LEF),$(restrictions_bad),setSpacing on an object that is not a layer entry); \
	$(call restrictions_case,via_added,$(RESTRICTIONS_TECH_LEF),$(restrictions_bad),.odb::dbTechVia_create. is not a command the check can judge); \
	$(call restrictions_case,blockages_removed,$(RESTRICTIONS_TECH_LEF),$(restrictions_bad),.odb::dbObstruction_destroy. is not a command the check can judge); \
	$(call restrictions_case,above_level,$(RESTRICTIONS_TECH_LEF),$(RESTRICTIONS_DIR)/above_level.tcl,layers M6-M7 reach outside the level.s M1-M6); \
	$(call restrictions_case,no_width,$(RESTRICTIONS_TECH_LEF),$(RESTRICTIONS_DIR)/no_width.tcl,is not given setWidth on every path); \
	$(call restrictions_case,cut_short,$(RESTRICTIONS_TECH_LEF),$(RESTRICTIONS_DIR)/cut_short.tcl,cannot parse the rules: missing closing brace); \
	$(call restrictions_case,no_kit,$(RESTRICTIONS_DIR)/absent.lef,$(restrictions_bad),FAIL kit: cannot read the technology LEF); \
	if [ $$missed -eq 0 ]; then echo "rule restrictions self-test: PASS"; else echo "rule restrictions self-test: FAIL"; exit 1; fi
