# ============================================================================
# eco.mk : make targets of the routed top's ECO stage
# ============================================================================
# The ECO is the flow variant eco of mdc_top. It reads the routed database
# of the variant base and writes the variant's 6_1_fill.odb, from which the
# flow's own final report and GDS stages go on.
MDC_TOP_BASE = $(MDC_TOP_BUILD)/results/asap7/mdc_top/base
MDC_TOP_ECO  = $(MDC_TOP_BUILD)/results/asap7/mdc_top/eco

# A fixed thread count keeps the router's result the same from run to run;
# the slice's sign-off has ended by the time the ECO starts, so it takes
# the top's twelve.
MDC_TOP_ECO_THREADS = 12

# The ECO's sessions time the flow's two corners. Port skew is measured
# and mended at both; with the typical corner loaded too, the SDC's port
# delays took another reference register, the setup repair ended 1.6 ps
# short and round 1 then inserted 7,632 hold buffers on a15's base against
# 170 with two corners (trials e24 and e27), so the typical corner is left
# to sign-off. Set MDC_TOP_ECO_CORNERS to "slow typ fast" to measure it.
MDC_TOP_ECO_CORNERS ?= slow fast
MDC_TOP_ECO_RUN     = $(MDC_TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(MDC_TOP_ECO_THREADS) \
                      RUN_SCRIPT=$(MDC_ROOT)/flow/mdc_top/eco.tcl CORNERS="$(MDC_TOP_ECO_CORNERS)" \
                      MDC_TOP_SHIFT_SDC=$(MDC_ROOT)/flow/mdc_top/constraints/mdc_top_shift.sdc
MDC_TOP_ECO_RUN_TYPICAL = $(MDC_TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(MDC_TOP_ECO_THREADS) \
                          RUN_SCRIPT=$(MDC_ROOT)/flow/mdc_top/eco.tcl CORNERS=typ
MDC_TOP_ECO_EXTRACT = $(MDC_TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(MDC_TOP_ECO_THREADS) \
                      RUN_SCRIPT=$(MDC_ROOT)/flow/mdc_top/eco_extract.tcl

MDC_TOP_ECO_INPUTS = $(MDC_TOP_ECO)/6_0_eco_routed.spef \
                     $(MDC_ROOT)/flow/mdc_top/eco.tcl \
                     $(MDC_ROOT)/flow/mdc_top/global_route.tcl \
                     $(MDC_ROOT)/flow/mdc_top/parasitics.tcl \
                     $(MDC_ROOT)/flow/mdc_top/constraints/mdc_top.sdc \
                     $(MDC_ROOT)/flow/common/mend_hold.tcl \
                     $(MDC_ROOT)/flow/mdc_top/budget_hold.tcl \
                     $(MDC_ROOT)/signoff/mdc_slice.budgets.toml \
                     $(MDC_ROOT)/flow/mdc_slice/constraints/budgets.tcl \
                     $(MDC_ROOT)/flow/common/spef_merge.py

.PHONY: mdc_top-eco

# The routed base comes first. The ECO's own files are then made in a
# second make, which judges their dates after the route stage has run.
mdc_top-eco: mdc_top-route
	$(MAKE) --no-print-directory $(MDC_TOP_ECO)/6_final.gds

# ---------------------------------------------------------------- parasitics
$(MDC_TOP_ECO)/6_0_eco_routed.spef: $(MDC_TOP_BASE)/5_route.odb \
                                    $(MDC_ROOT)/flow/mdc_top/eco_extract.tcl \
                                    $(MDC_ROOT)/flow/mdc_top/parasitics.tcl
	$(MDC_TOP_ECO_EXTRACT) MDC_TOP_ECO_DB=$< MDC_TOP_ECO_SPEF=$@ \
	  RUN_LOG_NAME_STEM=6_0_eco_extract run

# ---------------------------------------------------------------- rounds
# A round reads a routed database and its extraction, repairs it, routes
# it and extracts it again. The first reads the base; each later round
# reads the round before, whose repairs were judged on placement estimates
# of the nets they changed and are judged again on the routed wires. On
# a05's base, trial a09's first round routed at setup -43.5 ps and hold
# -3.5 ps at FF, its second at setup -26.4 ps on one input port's
# registers, trial a11's third on that database setup -4.2 ps, and trial
# a12's fourth passed every figure that the ECO measures
# (runs/t08-top-eco-parasitics.rst). A round whose routed database misses
# nothing passes it on without repair or routing. Routing a round costs
# setup at SS of its own (run a26: +17.9 to -44.2 ps in round 1, +19.1 to
# -13.1 ps in round 2, +16.7 to -2.1 ps in round 3), so after three rounds
# the last few ps go by threshold voltage on the routed database, which
# moves no cell and no wire (eco_vt.tcl). Set MDC_TOP_ECO_ROUNDS to 4 for a
# fourth routed round ahead of it.
MDC_TOP_ECO_ROUNDS ?= 3
MDC_TOP_ECO_TAGS    = $(wordlist 1,$(MDC_TOP_ECO_ROUNDS),eco eco2 eco3 eco4)
MDC_TOP_ECO_LAST    = $(lastword $(MDC_TOP_ECO_TAGS))

# Each routing attempt is a session of its own from the repaired database.
# The mode incremental keeps the wires of unchanged nets, and an attempt
# that the router stops on a pin without access point (DRT-1231) adds the
# pin's cell to the round's stops list for the next. On this top every
# such attempt stopped on new pins, so every signal net is routed again
# from its guide. The list holds while the repaired database stays the same.
MDC_TOP_ECO_ROUTE    ?= full
MDC_TOP_ECO_ATTEMPTS ?= $(if $(filter full,$(MDC_TOP_ECO_ROUTE)),1,3)

# $(1): the round's tag, $(2): the routed database it reads, $(3): that
# database's extraction.
define MDC_TOP_ECO_ROUND
# The routed top under the shift constraints alone: the endpoints within the
# hold margin there, for the repair step.
$(MDC_TOP_ECO)/6_0_$(1)_shift.txt: $(2) $(3) $(MDC_TOP_ECO_INPUTS) \
                                   $(MDC_ROOT)/flow/mdc_top/constraints/mdc_top_shift.sdc
	$(MDC_TOP_ECO_RUN) MDC_TOP_ECO_TAG=$(1) MDC_TOP_ECO_STEP=shift MDC_TOP_ECO_DB=$(2) \
	  MDC_TOP_ECO_SPEF=$(3) MDC_TOP_ECO_SHIFT=$$@ RUN_LOG_NAME_STEM=6_0_$(1)_shift run

# The routed top at the typical corner alone, where sign-off judges the
# slew at registers' clock pins: the repair step's test of a clean round
# counts the clock pins from these figures.
$(MDC_TOP_ECO)/6_0_$(1)_typical.figures: $(2) $(3) $(MDC_TOP_ECO_INPUTS)
	$(MDC_TOP_ECO_RUN_TYPICAL) MDC_TOP_ECO_TAG=$(1) MDC_TOP_ECO_STEP=measure MDC_TOP_ECO_DB=$(2) \
	  MDC_TOP_ECO_SPEF=$(3) MDC_TOP_ECO_FIGURES=$$@ RUN_LOG_NAME_STEM=6_0_$(1)_typical run

$(MDC_TOP_ECO)/6_0_$(1)_grt.odb: $(2) $(3) $(MDC_TOP_ECO_INPUTS) $(MDC_TOP_ECO)/6_0_$(1)_shift.txt \
                                 $(MDC_TOP_ECO)/6_0_$(1)_typical.figures
	$(MDC_TOP_ECO_RUN) MDC_TOP_ECO_TAG=$(1) MDC_TOP_ECO_STEP=repair MDC_TOP_ECO_DB=$(2) \
	  MDC_TOP_ECO_SPEF=$(3) MDC_TOP_ECO_SHIFT=$(MDC_TOP_ECO)/6_0_$(1)_shift.txt \
	  MDC_TOP_ECO_TYPICAL=$(MDC_TOP_ECO)/6_0_$(1)_typical.figures \
	  RUN_LOG_NAME_STEM=6_0_$(1)_repair run

$(MDC_TOP_ECO)/6_0_$(1)_filled.odb: $(MDC_TOP_ECO)/6_0_$(1)_grt.odb $(MDC_ROOT)/flow/mdc_top/eco.tcl
	rm -f $$@
	test $(MDC_TOP_ECO)/6_0_$(1)_stops.txt -nt $$< || : > $(MDC_TOP_ECO)/6_0_$(1)_stops.txt
	for attempt in $$$$(seq $(MDC_TOP_ECO_ATTEMPTS)); do \
	  cp $(MDC_TOP_ECO)/6_0_$(1)_stops.txt $(MDC_TOP_ECO)/6_0_$(1)_stops.before; \
	  $(MDC_TOP_ECO_RUN) MDC_TOP_ECO_TAG=$(1) MDC_TOP_ECO_STEP=route MDC_TOP_ECO_DB=$$< \
	    MDC_TOP_ECO_ROUTE=$(MDC_TOP_ECO_ROUTE) RUN_LOG_NAME_STEM=6_0_$(1)_route_$$$$attempt run && exit 0; \
	  cmp -s $(MDC_TOP_ECO)/6_0_$(1)_stops.txt $(MDC_TOP_ECO)/6_0_$(1)_stops.before && exit 1; \
	  echo "eco.mk: $(1) attempt $$$$attempt stopped on DRT-1231, routing again"; \
	done; \
	echo "eco.mk: $(1): detailed routing stopped in $(MDC_TOP_ECO_ATTEMPTS) attempts" >&2; exit 1

$(MDC_TOP_ECO)/6_0_$(1)_filled.spef: $(MDC_TOP_ECO)/6_0_$(1)_filled.odb \
                                     $(MDC_ROOT)/flow/mdc_top/eco_extract.tcl \
                                     $(MDC_ROOT)/flow/mdc_top/parasitics.tcl
	$(MDC_TOP_ECO_EXTRACT) MDC_TOP_ECO_DB=$$< MDC_TOP_ECO_SPEF=$$@ \
	  RUN_LOG_NAME_STEM=6_0_$(1)_filled_extract run
endef

$(eval $(call MDC_TOP_ECO_ROUND,eco,$(MDC_TOP_BASE)/5_route.odb,$(MDC_TOP_ECO)/6_0_eco_routed.spef))
$(eval $(call MDC_TOP_ECO_ROUND,eco2,$(MDC_TOP_ECO)/6_0_eco_filled.odb,$(MDC_TOP_ECO)/6_0_eco_filled.spef))
$(eval $(call MDC_TOP_ECO_ROUND,eco3,$(MDC_TOP_ECO)/6_0_eco2_filled.odb,$(MDC_TOP_ECO)/6_0_eco2_filled.spef))
$(eval $(call MDC_TOP_ECO_ROUND,eco4,$(MDC_TOP_ECO)/6_0_eco3_filled.odb,$(MDC_TOP_ECO)/6_0_eco3_filled.spef))

# ---------------------------------------------------------------- threshold voltage
# The last round's setup misses at SS, by RVT to LVT swaps on their paths
# (eco_vt.tcl); the list of swapped cells goes beside the database. The
# extraction of the last round stays the database's own.
MDC_TOP_ECO_VT_RUN = $(MDC_TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(MDC_TOP_ECO_THREADS) \
                     RUN_SCRIPT=$(MDC_ROOT)/flow/mdc_top/eco_vt.tcl CORNERS="slow fast"

$(MDC_TOP_ECO)/6_0_vt.odb: $(MDC_TOP_ECO)/6_0_$(MDC_TOP_ECO_LAST)_filled.odb \
                           $(MDC_TOP_ECO)/6_0_$(MDC_TOP_ECO_LAST)_filled.spef \
                           $(MDC_ROOT)/flow/mdc_top/eco_vt.tcl $(MDC_TOP_ECO_INPUTS)
	$(MDC_TOP_ECO_VT_RUN) MDC_TOP_ECO_TAG=$(MDC_TOP_ECO_LAST) MDC_TOP_ECO_DB=$< \
	  MDC_TOP_ECO_SPEF=$(MDC_TOP_ECO)/6_0_$(MDC_TOP_ECO_LAST)_filled.spef \
	  MDC_TOP_VT_DB=$@ MDC_TOP_VT_LIST=$(MDC_TOP_ECO)/6_0_vt.txt RUN_LOG_NAME_STEM=6_0_vt run

# ---------------------------------------------------------------- measures
# The last database on its own extraction, against the figures of the
# routed base that the first round measured: setup at SS, hold at SS and
# FF, slew and clock-pin misses, and port skew at SS, TT and FF.
$(MDC_TOP_ECO)/6_1_fill.odb: $(MDC_TOP_ECO)/6_0_vt.odb \
                             $(MDC_TOP_ECO)/6_0_$(MDC_TOP_ECO_LAST)_filled.spef
	$(MDC_TOP_ECO_RUN) MDC_TOP_ECO_TAG=$(MDC_TOP_ECO_LAST) MDC_TOP_ECO_STEP=measure MDC_TOP_ECO_DB=$< \
	  MDC_TOP_ECO_SPEF=$(MDC_TOP_ECO)/6_0_$(MDC_TOP_ECO_LAST)_filled.spef \
	  MDC_TOP_ECO_FIGURES=$(MDC_TOP_ECO)/6_0_$(MDC_TOP_ECO_LAST)_filled.figures \
	  MDC_TOP_ECO_BEFORE=$(MDC_TOP_ECO)/6_0_eco_routed.figures \
	  RUN_LOG_NAME_STEM=6_0_eco_measure run

# ---------------------------------------------------------------- final report and GDS
# Sign-off reads the synthesized netlist beside the layout, so the
# variant keeps a copy of the base's.
$(MDC_TOP_ECO)/6_final.gds: $(MDC_TOP_ECO)/6_1_fill.odb \
                            $(MDC_ROOT)/flow/mdc_top/final_report.tcl \
                            $(MDC_ROOT)/flow/common/def_extensions.tcl \
                            $(MDC_ROOT)/flow/common/def_extensions.py
	$(MDC_TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(MDC_TOP_ECO_THREADS) do-6_report do-gds
	cp $(MDC_TOP_BASE)/1_2_yosys.v $(MDC_TOP_ECO)/1_2_yosys.v
	cp $(MDC_TOP_ECO)/6_1_fill.sdc $(MDC_TOP_ECO)/6_final.sdc
