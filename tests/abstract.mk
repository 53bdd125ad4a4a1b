# ============================================================================
# abstract.mk : slice Liberty model against flat timing
# ============================================================================
ABSTRACT_OUT   ?= build/slice_abstract
ABSTRACT_RUN    = tests/abstract/run_abstract.sh
ABSTRACT_FAULT  = $(ABSTRACT_OUT)/fault

.PHONY: slice-abstract slice-abstract-ss slice-abstract-tt slice-abstract-ff slice-abstract-fault

# ---------------------------------------------------------------- three views
# Each corner loads both levels flat and then the top with the slice's view
# of that corner. A port group fails when its model figure and its flat
# figure part by more than ABSTRACT_TOLERANCE (30 ps).
slice-abstract: slice-abstract-ss slice-abstract-tt slice-abstract-ff

slice-abstract-ss:
	$(ABSTRACT_RUN) SS $(ABSTRACT_OUT)

slice-abstract-tt:
	$(ABSTRACT_RUN) TT $(ABSTRACT_OUT)

slice-abstract-ff:
	$(ABSTRACT_RUN) FF $(ABSTRACT_OUT)

# ---------------------------------------------------------------- fault case
# The slow view with every clock-to-output arc 28 ps later, as the views
# writer left them when the SDC's output load stayed in (run x22), must
# fail on those arcs with exit 1. A flat pin list cut short must stop with
# exit 2. Both reuse the flat pins of slice-abstract-ss.
ABSTRACT_SLOW = build/mdc_slice/results/asap7/mdc_slice/base/mdc_slice_slow.lib

slice-abstract-fault:
	@test -f $(ABSTRACT_OUT)/SS/flat/ports.tsv || { echo "slice-abstract-fault: run slice-abstract-ss first" >&2; exit 2; }
	mkdir -p $(ABSTRACT_FAULT)
	awk '/timing_type :/ { arc = ($$0 ~ /rising_edge/) } \
	  arc && /cell_(rise|fall)/ { shift = 1 } \
	  shift && /values\(/ { n = split($$0, part, "\""); split(part[2], number, ","); line = ""; \
	    for (i = 1; i in number; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", number[i] + 28); \
	    $$0 = part[1] "\"" line "\"" part[3]; shift = 0 } { print }' \
	  $(ABSTRACT_SLOW) > $(ABSTRACT_FAULT)/mdc_slice_late.lib
	ABSTRACT_MODEL=$(ABSTRACT_FAULT)/mdc_slice_late.lib ABSTRACT_FLAT_PORTS=$(ABSTRACT_OUT)/SS/flat/ports.tsv \
	  $(ABSTRACT_RUN) SS $(ABSTRACT_FAULT)/late || status=$$?; test "$${status:-0}" -eq 1
	grep -q "clock to output.*OVER" $(ABSTRACT_FAULT)/late/SS/summary.txt
	head -n 1000 $(ABSTRACT_OUT)/SS/flat/ports.tsv > $(ABSTRACT_FAULT)/cut_ports.tsv
	ABSTRACT_FLAT_PORTS=$(ABSTRACT_FAULT)/cut_ports.tsv \
	  $(ABSTRACT_RUN) SS $(ABSTRACT_FAULT)/cut || status=$$?; test "$${status:-0}" -eq 2
	grep -q "ERROR the two sessions list different slice pins" $(ABSTRACT_FAULT)/cut/SS/summary.txt
