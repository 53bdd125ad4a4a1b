# ============================================================================
# eco.mk : make targets of the routed top's ECO stage
# ============================================================================
# The ECO is the flow variant eco of mdc_top. It reads the routed database
# of the variant base and writes the variant's 6_1_fill.odb, from which the
# flow's own final report and GDS stages go on.
MDC_TOP_BASE = $(MDC_TOP_BUILD)/results/asap7/mdc_top/base
MDC_TOP_ECO  = $(MDC_TOP_BUILD)/results/asap7/mdc_top/eco

# A fixed thread count keeps the router's result the same from run to run;
# the slice's sign-off has ended by the time the ECO starts, so it takes 8.
MDC_TOP_ECO_THREADS = 8
MDC_TOP_ECO_RUN     = $(MDC_TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(MDC_TOP_ECO_THREADS) \
                      RUN_SCRIPT=$(MDC_ROOT)/flow/mdc_top/eco.tcl \
                      MDC_TOP_SHIFT_SDC=$(MDC_ROOT)/flow/mdc_top/constraints/mdc_top_shift.sdc \
                      MDC_TOP_ECO_SHIFT=$(MDC_TOP_ECO)/6_0_eco_shift.txt
MDC_TOP_ECO_EXTRACT = $(MDC_TOP_MAKE) FLOW_VARIANT=eco NUM_CORES=$(MDC_TOP_ECO_THREADS) \
                      RUN_SCRIPT=$(MDC_ROOT)/flow/mdc_top/eco_extract.tcl

MDC_TOP_ECO_INPUTS = $(MDC_TOP_ECO)/6_0_eco_routed.spef \
                     $(MDC_ROOT)/flow/mdc_top/eco.tcl \
                     $(MDC_ROOT)/flow/mdc_top/global_route.tcl \
                     $(MDC_ROOT)/flow/mdc_top/parasitics.tcl \
                     $(MDC_ROOT)/flow/mdc_top/constraints/mdc_top.sdc \
                     $(MDC_ROOT)/flow/common/mend_hold.tcl \
                     $(MDC_ROOT)/flow/common/spef_filter.py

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

# ---------------------------------------------------------------- shift-mode hold
# The routed top under the shift constraints alone: the endpoints within the
# hold margin there, for the repair step.
$(MDC_TOP_ECO)/6_0_eco_shift.txt: $(MDC_TOP_BASE)/5_route.odb $(MDC_TOP_ECO_INPUTS) \
                                  $(MDC_ROOT)/flow/mdc_top/constraints/mdc_top_shift.sdc
	$(MDC_TOP_ECO_RUN) MDC_TOP_ECO_STEP=shift MDC_TOP_ECO_DB=$< \
	  MDC_TOP_ECO_SPEF=$(MDC_TOP_ECO)/6_0_eco_routed.spef \
	  RUN_LOG_NAME_STEM=6_0_eco_shift run

# ---------------------------------------------------------------- repair
$(MDC_TOP_ECO)/6_0_eco_grt.odb: $(MDC_TOP_BASE)/5_route.odb $(MDC_TOP_ECO_INPUTS) $(MDC_TOP_ECO)/6_0_eco_shift.txt
	$(MDC_TOP_ECO_RUN) MDC_TOP_ECO_STEP=repair MDC_TOP_ECO_DB=$< \
	  MDC_TOP_ECO_SPEF=$(MDC_TOP_ECO)/6_0_eco_routed.spef \
	  RUN_LOG_NAME_STEM=6_0_eco_repair run

# ---------------------------------------------------------------- routing
# Each attempt is a session of its own from the repaired database. The
# mode incremental keeps the wires of unchanged nets, and an attempt that
# the router stops on a pin without access point (DRT-1231) adds the pin's
# cell to 6_0_eco_stops.txt for the next. On this top every such attempt
# stopped on new pins, so every signal net is routed again from its guide.
# The list holds while the repaired database stays the same.
MDC_TOP_ECO_ROUTE    ?= full
MDC_TOP_ECO_ATTEMPTS ?= $(if $(filter full,$(MDC_TOP_ECO_ROUTE)),1,3)

$(MDC_TOP_ECO)/6_0_eco_filled.odb: $(MDC_TOP_ECO)/6_0_eco_grt.odb $(MDC_ROOT)/flow/mdc_top/eco.tcl
	rm -f $@
	test $(MDC_TOP_ECO)/6_0_eco_stops.txt -nt $< || : > $(MDC_TOP_ECO)/6_0_eco_stops.txt
	for attempt in $$(seq $(MDC_TOP_ECO_ATTEMPTS)); do \
	  cp $(MDC_TOP_ECO)/6_0_eco_stops.txt $(MDC_TOP_ECO)/6_0_eco_stops.before; \
	  $(MDC_TOP_ECO_RUN) MDC_TOP_ECO_STEP=route MDC_TOP_ECO_DB=$< MDC_TOP_ECO_ROUTE=$(MDC_TOP_ECO_ROUTE) \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt run && exit 0; \
	  cmp -s $(MDC_TOP_ECO)/6_0_eco_stops.txt $(MDC_TOP_ECO)/6_0_eco_stops.before && exit 1; \
	  echo "eco.mk: attempt $$attempt stopped on DRT-1231, routing again"; \
	done; \
	echo "eco.mk: detailed routing stopped in $(MDC_TOP_ECO_ATTEMPTS) attempts" >&2; exit 1

# ---------------------------------------------------------------- measures
$(MDC_TOP_ECO)/6_0_eco_filled.spef: $(MDC_TOP_ECO)/6_0_eco_filled.odb \
                                    $(MDC_ROOT)/flow/mdc_top/eco_extract.tcl
	$(MDC_TOP_ECO_EXTRACT) MDC_TOP_ECO_DB=$< MDC_TOP_ECO_SPEF=$@ \
	  RUN_LOG_NAME_STEM=6_0_eco_filled_extract run

$(MDC_TOP_ECO)/6_1_fill.odb: $(MDC_TOP_ECO)/6_0_eco_filled.odb $(MDC_TOP_ECO)/6_0_eco_filled.spef
	$(MDC_TOP_ECO_RUN) MDC_TOP_ECO_STEP=measure MDC_TOP_ECO_DB=$< \
	  MDC_TOP_ECO_SPEF=$(MDC_TOP_ECO)/6_0_eco_filled.spef \
	  MDC_TOP_ECO_FIGURES=$(MDC_TOP_ECO)/6_0_eco_filled.figures \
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
