# ============================================================================
# budgets.mk : routed slice against the top side it meets
# ============================================================================
BUDGET_OUT   ?= build/slice_budgets
BUDGET_FILE  ?= build/handoff/mdc_slice/mdc_slice_budgets.txt
BUDGET_RUN    = tests/budgets/run_budgets.sh
BUDGET_FAULT  = $(BUDGET_OUT)/fault

.PHONY: slice-budgets slice-budgets-ss slice-budgets-ff slice-budgets-fault

# ---------------------------------------------------------------- routed slice
# Setup at SS with the top side of the hand-off, hold at FF with the SDC's
# minimum of 0.
slice-budgets: slice-budgets-ss slice-budgets-ff

slice-budgets-ss:
	BUDGET_FILE=$(BUDGET_FILE) $(BUDGET_RUN) SS $(BUDGET_OUT)

slice-budgets-ff:
	BUDGET_FILE=$(BUDGET_FILE) $(BUDGET_RUN) FF $(BUDGET_OUT)

# ---------------------------------------------------------------- fault case
# The first run raises the top side of the lkp inputs by 2,000 ps and must
# miss with exit 1. The second drops the wb outputs and the third adds a
# line that is not a table row. Each of those must stop with exit 2.
slice-budgets-fault:
	mkdir -p $(BUDGET_FAULT)
	awk '$$1 == "lkp" && $$2 == "input" { $$3 = sprintf("%.1f", $$3 + 2000) } { print }' \
	  $(BUDGET_FILE) > $(BUDGET_FAULT)/raised.txt
	BUDGET_FILE=$(BUDGET_FAULT)/raised.txt \
	  $(BUDGET_RUN) SS $(BUDGET_FAULT)/raised || status=$$?; test "$${status:-0}" -eq 1
	grep -q "^lkp .* input .* MISS" $(BUDGET_FAULT)/raised/SS/summary.txt
	awk '!($$1 == "wb" && $$2 == "output")' $(BUDGET_FILE) > $(BUDGET_FAULT)/no_group.txt
	BUDGET_FILE=$(BUDGET_FAULT)/no_group.txt \
	  $(BUDGET_RUN) SS $(BUDGET_FAULT)/no_group || status=$$?; test "$${status:-0}" -eq 2
	grep -q "ERROR no top side for wb output" $(BUDGET_FAULT)/no_group/SS/summary.txt
	sed '/^lkp  *input/a lkp      input     n/a' $(BUDGET_FILE) > $(BUDGET_FAULT)/unparsed.txt
	BUDGET_FILE=$(BUDGET_FAULT)/unparsed.txt \
	  $(BUDGET_RUN) SS $(BUDGET_FAULT)/unparsed || status=$$?; test "$${status:-0}" -eq 2
	grep -q "ERROR unparsed line" $(BUDGET_FAULT)/unparsed/SS/summary.txt
