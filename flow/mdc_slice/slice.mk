# ============================================================================
# slice.mk : cache slice flow through placement
# ============================================================================

SLICE_WORK   ?= build/mdc_slice
SLICE_CONFIG  = flow/mdc_slice/config.mk

# The platform sets its own list of unused cells, so this one goes on the
# command line. DFFHQx4 has no scan twin and would stay out of the chains.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(SLICE_CONFIG) \
             WORK_HOME=$(SLICE_WORK) \
             NUM_CORES=4 \
             DONT_USE_CELLS='$(SLICE_DONT_USE)'

# ---------------------------------------------------------------- stages
.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-clean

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

slice-cts:
	$(SLICE_MAKE) cts

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects
