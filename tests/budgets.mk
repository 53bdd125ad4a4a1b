# ============================================================================
# budgets.mk : slice port budgets against both sides
# ============================================================================
BUDGET_OUT    ?= build/budgets
BUDGET_RUN     = tests/budgets/run_budgets.sh
BUDGET_FAULTS  = build/faults/budgets

.PHONY: slice-budgets budget-check budget-check-fault

# ---------------------------------------------------------------- slice side
# The routed slice alone at its budgets: its margin and room in each group.
slice-budgets:
	$(BUDGET_RUN) slice $(BUDGET_OUT)/slice

# ---------------------------------------------------------------- both sides
# Every group of the four placements on the routed top, and the slice, on
# sign-off's layouts and extraction, beside flat timing's paths through
# the same groups. It runs after both sign-offs and flat timing.
budget-check:
	BUDGET_FLAT=$(FLAT_OUT) $(BUDGET_RUN) both $(BUDGET_OUT)/both

# ---------------------------------------------------------------- fault cases
# The top's net into u_slice1/lkp_tag[20], slowed in a copy of its SPEF,
# must miss with exit 1. A group that names no port, read by the slice's
# SDC from a copy of the project's root, and a report cut short must each
# stop with exit 2.
BUDGET_SIGNOFF_TOP = build/signoff/mdc_top

budget-check-fault:
	rm -rf $(BUDGET_FAULTS)
	mkdir -p $(BUDGET_FAULTS)/root/signoff
	python3 tests/faults/scale_spef_net.py $(BUDGET_SIGNOFF_TOP)/parasitics/SS.spef \
	  $(BUDGET_FAULTS)/slowed.spef u_slice1/lkp_tag[20] 10000
	BUDGET_TOP_SPEF=$(BUDGET_FAULTS)/slowed.spef $(BUDGET_RUN) both $(BUDGET_FAULTS)/slowed || status=$$?; \
	  test "$${status:-0}" -eq 1
	grep -q "^func  max  SS .* MISS  lkp_valid .*u_slice1/lkp_tag\[20\]" $(BUDGET_FAULTS)/slowed/budgets.txt
	sed 's/"flush_start"\]/"flush_begin"]/' signoff/mdc_slice.budgets.toml > $(BUDGET_FAULTS)/root/signoff/mdc_slice.budgets.toml
	! cmp -s signoff/mdc_slice.budgets.toml $(BUDGET_FAULTS)/root/signoff/mdc_slice.budgets.toml
	ln -s $(CURDIR)/flow $(BUDGET_FAULTS)/root/flow
	MDC_ROOT=$(CURDIR)/$(BUDGET_FAULTS)/root BUDGET_SET=$(BUDGET_FAULTS)/root/signoff/mdc_slice.budgets.toml \
	  $(BUDGET_RUN) slice $(BUDGET_FAULTS)/no_port || status=$$?; \
	  test "$${status:-0}" -eq 2
	grep -q "ERROR SDC: .*port 'flush_begin' not found" $(BUDGET_FAULTS)/no_port/slice_func_SS/summary.txt
	cp -r $(BUDGET_OUT)/both $(BUDGET_FAULTS)/cut
	head -c 2000 $(BUDGET_OUT)/both/top_func_SS/group1_u_slice0_max.json > $(BUDGET_FAULTS)/cut/top_func_SS/group1_u_slice0_max.json
	python3 tests/budgets/judge.py $(BUDGET_FAULTS)/cut signoff/mdc_slice.budgets.toml || status=$$?; \
	  test "$${status:-0}" -eq 2
	grep -q "^ERROR unparsed report" $(BUDGET_FAULTS)/cut/budgets.txt
