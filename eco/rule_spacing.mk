# spacing of other nets from the wires of the clock tree's non-default rule
# the check reads the whole routed DEF, by default the extended-life revision's; a start DEF in
# RULE_SPACING_START leaves out every pair of shapes that it already holds
RULE_SPACING_DEF ?= $(ECO_DIR)/6_final.def
RULE_SPACING_START ?=

.PHONY: rule-spacing rule-spacing-test
rule-spacing: $(RULE_SPACING_DEF)
	$(PYTHON) eco/check_rule_spacing.py --def $(RULE_SPACING_DEF) --lef $(ECO_TECH_LEF) \
	  $(if $(RULE_SPACING_START),--start $(RULE_SPACING_START))

rule-spacing-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider eco/test_check_rule_spacing.py
