# ============================================================================
# targets.mk : own checks of the layout targets and their faults
# ============================================================================

TARGETS_OUT           ?= build/targets
TARGETS_SLICE_ODB     ?= build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb
TARGETS_TOP_ODB       ?= build/mdc_top/results/asap7/mdc_top/eco/6_final.odb
TARGETS_SLICE_SIGNOFF ?= build/signoff/mdc_slice
TARGETS_TOP_SIGNOFF   ?= build/signoff/mdc_top
TARGETS_ODB_PYTHON     = openroad -python -no_init

.PHONY: targets targets-slice targets-top targets-sensor-ir targets-faults

# ---------------------------------------------------------------- checks
targets: targets-slice targets-top targets-sensor-ir

targets-slice:
	$(TARGETS_ODB_PYTHON) tests/check_targets.py slice $(TARGETS_SLICE_ODB)

targets-top:
	$(TARGETS_ODB_PYTHON) tests/check_targets.py top $(TARGETS_TOP_ODB) $(TARGETS_SLICE_ODB)

targets-sensor-ir:
	$(TARGETS_ODB_PYTHON) tests/check_sensor_ir.py $(TARGETS_TOP_ODB) $(TARGETS_TOP_SIGNOFF)

# ---------------------------------------------------------------- faults
# Each fault target damages a copy of a final database, or hands a check a
# bad input, and passes only when the check reports that exact miss with
# exit status 1, or, for a bad argument, exit status 2.
TARGETS_FAULTS = utilization slvt whole-slvt outline channel sensor-centre sensor-halo \
                 sensor-routing sensor-supply sensor-ir bad-argument

targets-faults: $(addprefix targets-fault-,$(TARGETS_FAULTS))

# expect_status STATUS LOG TEXT COMMAND...
TARGETS_EXPECT = tests/faults/expect_status.sh

targets-fault-utilization:
	@mkdir -p $(TARGETS_OUT)
	$(TARGETS_ODB_PYTHON) tests/faults/damage_targets.py utilization $(TARGETS_SLICE_ODB) $(TARGETS_OUT)/utilization.odb
	$(TARGETS_EXPECT) 1 $(TARGETS_OUT)/utilization.txt "slice utilization" \
	  $(TARGETS_ODB_PYTHON) tests/check_targets.py slice $(TARGETS_OUT)/utilization.odb

targets-fault-slvt:
	@mkdir -p $(TARGETS_OUT)
	$(TARGETS_ODB_PYTHON) tests/faults/damage_targets.py slvt $(TARGETS_SLICE_ODB) $(TARGETS_OUT)/slvt.odb
	$(TARGETS_EXPECT) 1 $(TARGETS_OUT)/slvt.txt "SLVT .* of mdc_slice" \
	  $(TARGETS_ODB_PYTHON) tests/check_targets.py slice $(TARGETS_OUT)/slvt.odb

# The top's own libraries hold no SLVT cells, so the whole-design share is
# damaged through the slice.
targets-fault-whole-slvt: targets-fault-slvt
	$(TARGETS_EXPECT) 1 $(TARGETS_OUT)/whole-slvt.txt "SLVT .* of the whole design" \
	  $(TARGETS_ODB_PYTHON) tests/check_targets.py top $(TARGETS_TOP_ODB) $(TARGETS_OUT)/slvt.odb

TARGETS_TOP_FAULTS = outline channel sensor-centre sensor-halo sensor-routing sensor-supply
targets-fault-outline:        TARGETS_TEXT = die .* over south-north
targets-fault-channel:        TARGETS_TEXT = channel u_slice0 to u_slice1
targets-fault-sensor-centre:  TARGETS_TEXT = sensor centre
targets-fault-sensor-halo:    TARGETS_TEXT = MISS    damage_halo_tap
targets-fault-sensor-routing: TARGETS_TEXT = MISS    wire of damage_sensor_net on M4
targets-fault-sensor-supply:  TARGETS_TEXT = VDD pin on M8 .* has no via stack

$(addprefix targets-fault-,$(TARGETS_TOP_FAULTS)): targets-fault-%:
	@mkdir -p $(TARGETS_OUT)
	$(TARGETS_ODB_PYTHON) tests/faults/damage_targets.py $(subst -,_,$*) $(TARGETS_TOP_ODB) $(TARGETS_OUT)/$*.odb
	$(TARGETS_EXPECT) 1 $(TARGETS_OUT)/$*.txt "$(TARGETS_TEXT)" \
	  $(TARGETS_ODB_PYTHON) tests/check_targets.py top $(TARGETS_OUT)/$*.odb $(TARGETS_SLICE_ODB)

# The sensor's VDD drop is read against a copy of the voltage file in
# which every node of its pins sits 10 mV low.
targets-fault-sensor-ir:
	@mkdir -p $(TARGETS_OUT)
	$(TARGETS_ODB_PYTHON) tests/faults/damage_voltages.py $(TARGETS_TOP_SIGNOFF) $(TARGETS_TOP_ODB) $(TARGETS_OUT)/sensor-ir
	$(TARGETS_EXPECT) 1 $(TARGETS_OUT)/sensor-ir.txt "sensor VDD" \
	  $(TARGETS_ODB_PYTHON) tests/check_sensor_ir.py $(TARGETS_TOP_ODB) $(TARGETS_OUT)/sensor-ir

# A top database handed over as the slice cannot be judged.
targets-fault-bad-argument:
	@mkdir -p $(TARGETS_OUT)
	$(TARGETS_EXPECT) 2 $(TARGETS_OUT)/bad-argument.txt "cannot run: .* holds mdc_top, not mdc_slice" \
	  $(TARGETS_ODB_PYTHON) tests/check_targets.py slice $(TARGETS_TOP_ODB)
