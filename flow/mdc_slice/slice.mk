# ============================================================================
# slice.mk : cache slice flow, views and sign-off files
# ============================================================================

SLICE_WORK   ?= build/mdc_slice
SLICE_CONFIG  = flow/mdc_slice/config.mk

# The platform sets its own list of unused cells, so this one goes on the
# command line. DFFHQx4 has no scan twin and would stay out of the chains.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# A stage reruns when the content of an input changes, not its date.
SLICE_INPUTS = $(wildcard rtl/*.sv flow/mdc_slice/*.tcl flow/mdc_slice/*.mk \
                 flow/mdc_slice/constraints/*.sdc flow/mdc_slice/constraints/*.tcl \
                 signoff/mdc_slice.budgets.toml flow/common/*.tcl flow/common/*.py)

# The slice's layout runs alone, ahead of the top's, on 12 threads.
SLICE_MAKE = python3 flow/common/restamp.py $(SLICE_WORK)/stamps.json $(SLICE_INPUTS) && \
             $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(SLICE_CONFIG) \
             WORK_HOME=$(SLICE_WORK) \
             NUM_CORES=12 \
             DONT_USE_CELLS='$(SLICE_DONT_USE)'

# ---------------------------------------------------------------- stages
.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts \
        slice-route slice-final slice-views slice-early-views slice-clean

slice-synth:
	$(SLICE_MAKE) synth

slice-floorplan:
	$(SLICE_MAKE) floorplan

# The globally placed database, with its scan chains, is the one that the
# early sign-off run reads.
slice-global-place:
	$(SLICE_MAKE) 3_3_place_gp
	cp -p $(SLICE_WORK)/results/asap7/mdc_slice/base/3_3_place_gp.odb $(SLICE_WORK)/placed.odb
	cp -p $(SLICE_WORK)/results/asap7/mdc_slice/base/2_floorplan.sdc $(SLICE_WORK)/placed.sdc

# The detailed placement replaces it when the whole placement is run.
slice-place:
	$(SLICE_MAKE) place
	cp -p $(SLICE_WORK)/results/asap7/mdc_slice/base/3_place.odb $(SLICE_WORK)/placed.odb
	cp -p $(SLICE_WORK)/results/asap7/mdc_slice/base/3_place.sdc $(SLICE_WORK)/placed.sdc

# The top balances its tree against the slice's views, so the tree stage
# writes early ones, which the routed views replace.
slice-cts:
	$(SLICE_MAKE) cts
	$(MAKE) --no-print-directory slice-early-views

slice-route:
	$(SLICE_MAKE) route

slice-final:
	$(SLICE_MAKE) finish
	$(MAKE) --no-print-directory slice-views

# ---------------------------------------------------------------- views
# One corner a session, or every view gets the slow clock-to-output.
SLICE_VIEW_CORNERS = slow typ fast

slice-views:
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_MAKE) run RUN_SCRIPT=flow/mdc_slice/write_views.tcl VIEW_SOURCE=6_final \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done

slice-early-views:
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_MAKE) run RUN_SCRIPT=flow/mdc_slice/write_views.tcl VIEW_SOURCE=4_cts \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=4_views_$$corner || exit 1; \
	done

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects
