# ============================================================================
# top.mk : make targets of the mdc_top flow
# ============================================================================
MDC_ROOT      ?= $(abspath .)
MDC_TOP_BUILD ?= $(MDC_ROOT)/build/mdc_top
MDC_SLICE_ODB ?= $(wildcard $(MDC_ROOT)/build/mdc_slice/results/asap7/mdc_slice/base/3_place.odb)

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The list goes
# on the command line because the platform's settings overwrite it.
MDC_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Twelve threads a run: detailed routing is most of the top's time, and
# the count is fixed since the router's result depends on it.
# A stage reruns when the content of an input changes, not its date. The
# slice's views are inputs too: `make slice-final` writes them again on
# every call, and the flow's synthesis would otherwise start the top anew
# whenever `make signoff` goes on in a build (run a15). The slice's files
# that the top's stages read (the scan swap at the floorplan, the budgets
# in the ECO) are listed too: left out, a fresh checkout gave them new
# dates and a build that went on started again at the floorplan (run a26).
MDC_TOP_INPUTS = $(wildcard $(MDC_ROOT)/rtl/*.sv $(MDC_ROOT)/flow/mdc_top/*.tcl \
                   $(MDC_ROOT)/flow/mdc_top/*.mk $(MDC_ROOT)/flow/mdc_top/constraints/*.sdc \
                   $(MDC_ROOT)/flow/mdc_slice/scan_swap.tcl $(MDC_ROOT)/flow/mdc_slice/constraints/budgets.tcl \
                   $(MDC_ROOT)/signoff/mdc_slice.budgets.toml \
                   $(MDC_ROOT)/flow/common/*.tcl $(MDC_ROOT)/flow/common/*.py $(MDC_ROOT)/views/*.lef $(MDC_ROOT)/views/*.lib \
                   $(MDC_ROOT)/build/mdc_slice/results/asap7/mdc_slice/base/mdc_slice*.lib \
                   $(MDC_ROOT)/build/mdc_slice/results/asap7/mdc_slice/base/mdc_slice.lef)

MDC_TOP_MAKE = python3 $(MDC_ROOT)/flow/common/restamp.py $(MDC_TOP_BUILD)/stamps.json $(MDC_TOP_INPUTS) && \
               $(MAKE) -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(MDC_ROOT)/flow/mdc_top/config.mk \
               WORK_HOME=$(MDC_TOP_BUILD) \
               MDC_ROOT=$(MDC_ROOT) MDC_TOP_BUILD=$(MDC_TOP_BUILD) \
               DONT_USE_CELLS="$(MDC_TOP_DONT_USE)" \
               NUM_CORES=12

.PHONY: mdc_top-views mdc_top-views-built mdc_top-abstract mdc_top-synth mdc_top-floorplan mdc_top-place mdc_top-cts \
        mdc_top-grt mdc_top-route mdc_top-final mdc_top-clean

# ---------------------------------------------------------------- views
mdc_top-views:
	python3 views/make_tsensor_views.py
	python3 views/check_tsensor_views.py

# The sensor's views built afresh under build/, which the top's sign-off
# compares with the committed ones ([[rebuilt]] in signoff/mdc_top.toml).
mdc_top-views-built:
	mkdir -p build/tsensor_views
	python3 views/make_tsensor_views.py --out build/tsensor_views

mdc_top-abstract: $(MDC_TOP_BUILD)/slice_abstract/mdc_slice.lef

$(MDC_TOP_BUILD)/slice_abstract/mdc_slice.lef: $(MDC_SLICE_ODB)
	@test -n "$(MDC_SLICE_ODB)" || { echo "mdc_top: no slice placement under build/mdc_slice" >&2; exit 1; }
	mkdir -p $(dir $@)
	for corner in SS TT FF; do \
	  MDC_SLICE_ODB=$(MDC_SLICE_ODB) MDC_SLICE_VIEWS=$(dir $@) MDC_SLICE_CORNER=$$corner \
	    openroad -exit -no_init -threads 4 flow/mdc_top/make_slice_abstract.tcl \
	    > $(dir $@)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# ---------------------------------------------------------------- flow stages
mdc_top-synth: mdc_top-abstract
	$(MDC_TOP_MAKE) synth

mdc_top-floorplan: mdc_top-abstract
	$(MDC_TOP_MAKE) floorplan

mdc_top-place: mdc_top-abstract
	$(MDC_TOP_MAKE) place

mdc_top-cts: mdc_top-abstract
	$(MDC_TOP_MAKE) cts

mdc_top-grt: mdc_top-abstract
	$(MDC_TOP_MAKE) grt

mdc_top-route: mdc_top-abstract
	$(MDC_TOP_MAKE) route

# The final stage writes 6_final.odb and streams 6_final.gds, with the
# slice's own GDS merged in once its run has written one.
mdc_top-final: mdc_top-abstract
	$(MDC_TOP_MAKE) finish

mdc_top-clean:
	rm -rf $(MDC_TOP_BUILD)
include $(MDC_ROOT)/flow/mdc_top/eco.mk
