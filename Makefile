# ============================================================================
# Makefile : flow stages, checks and tests of the ucf block
# ============================================================================

DESIGN_JSON ?= design.json
BUILD       ?= build/ucf
THREADS     ?= 12
FLOW_HOME   ?= /opt/orfs/flow

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

export FLOW_HOME

ROOT      := $(CURDIR)
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_OUT  := $(ORFS_WORK)/results/asap7/ucf/base
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin, so synthesis must not map flops to it.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L

SDC       := $(wildcard constraints/*.sdc)
STAGE_SETUP := flow/stage.tcl flow/settings.tcl $(SDC)

.PHONY: all synth floorplan macro_place pin_place tapcell power_grid scan_insert \
        global_place scan_stitch repair spares detail_place check-floorplan check-floorplan-case \
        early rtl-checks four-state scan-shift check-targets check-targets-case \
        check-power check-power-case test clean signoff
.DELETE_ON_ERROR:

all: detail_place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so that
# a stage reruns on an edit and not on a mere touch
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

INPUTS_synth := $(DESIGN_JSON) $(RTL) flow/config.mk constraints/ucf_func.sdc

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  UCF_ROOT=$(ROOT) UCF_RTL="$(addprefix $(ROOT)/,$(RTL))" NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" $(ORFS_OUT)/1_2_yosys.v > $(LOGS)/synth.log 2>&1 \
	  || (tail -30 $(LOGS)/synth.log; exit 1)
	cp $(ORFS_WORK)/reports/asap7/ucf/base/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_OUT)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan and placement stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before it and saves its own
define stage
INPUTS_$(1) := flow/$(1).tcl $(STAGE_SETUP)

$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).odb: $(2) $(STAMPS)/$(1).md5
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/$(1).tcl \
	  > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call stage,floorplan,$(BUILD)/synth.v))
$(eval $(call stage,macro_place,$(BUILD)/floorplan.odb))
$(eval $(call stage,pin_place,$(BUILD)/macro_place.odb))
$(eval $(call stage,tapcell,$(BUILD)/pin_place.odb))
INPUTS_pin_place += flow/pins_release_1_0.csv
$(eval $(call stage,power_grid,$(BUILD)/tapcell.odb))
$(eval $(call stage,scan_insert,$(BUILD)/power_grid.odb))
$(eval $(call stage,global_place,$(BUILD)/scan_insert.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call stage,repair,$(BUILD)/scan_stitch.odb))
$(eval $(call stage,spares,$(BUILD)/repair.odb))
$(eval $(call stage,detail_place,$(BUILD)/spares.odb))
INPUTS_scan_stitch += flow/scan_units.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/detail_place.odb
	UCF_BUILD=$(BUILD) UCF_CHECK_DB=$(BUILD)/detail_place.odb \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan.log

# A damaged copy of the placed database must fail the check, on each of the
# damages that tests/cases/floorplan_damage.tcl makes
check-floorplan-case: $(BUILD)/detail_place.odb
	UCF_BUILD=$(BUILD) UCF_CHECK_DB=$(BUILD)/detail_place.odb \
	  UCF_CHECK_CASE=tests/cases/floorplan_damage.tcl \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_case.log 2>&1 && exit 1 || true
	grep 'FAIL' $(LOGS)/check_floorplan_case.log
	grep -q 'is in R90' $(LOGS)/check_floorplan_case.log
	grep -q 'ln_uops\[0\] is on the north edge' $(LOGS)/check_floorplan_case.log
	grep -q 'breaks after' $(LOGS)/check_floorplan_case.log
	grep -q 'is not on VDD' $(LOGS)/check_floorplan_case.log
	grep -q 'settings route signals to M8' $(LOGS)/check_floorplan_case.log

# Spares counted by master and found in place at every stage up to
# SPARES_LAST, their ties and clocks, and each logic cell's reach to a
# complete cluster on that stage's database
.PHONY: check-spares check-spares-case
SPARES_LAST ?= final

check-spares: $(BUILD)/$(SPARES_LAST).odb
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_SPARES_LAST=$(SPARES_LAST) $(OPENROAD) -no_init -exit -threads 1 \
	  flow/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log; exit $${PIPESTATUS[0]}

# A moved, a resized, a removed, a chained and a reclocked spare must each
# fail
check-spares-case: $(BUILD)/$(SPARES_LAST).odb
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_SPARES_LAST=$(SPARES_LAST) UCF_CHECK_CASE=tests/cases/spares_damage.tcl \
	  $(OPENROAD) -no_init -exit -threads 1 flow/check_spares.tcl \
	  > $(LOGS)/check_spares_case.log 2>&1 && exit 1 || true
	grep 'FAIL' $(LOGS)/check_spares_case.log
	grep -q 'spare_c01_nand2x1_0 is NAND2x1_ASAP7_75t_L' $(LOGS)/check_spares_case.log
	grep -q 'spares of NOR2x2_ASAP7_75t_L, 0 at placement' $(LOGS)/check_spares_case.log
	grep -q 'spare_c03_xor2x2_0 is removed' $(LOGS)/check_spares_case.log
	grep -q 'spare_c04_sdfhx1_0/SI is on spare_damage_link' $(LOGS)/check_spares_case.log
	grep -q 'spare_c05_sdfhx1_0/CLK is not on the tree of clk' $(LOGS)/check_spares_case.log
	grep -qx 'SPARES FAIL' $(LOGS)/check_spares_case.log

# Its own folder, so that it may run beside rtl-checks in make test
early: $(BUILD)/detail_place.odb
	$(SIGNOFF) run signoff/ucf.toml --early $(BUILD)/detail_place.odb --out build/signoff/early

rtl-checks:
	$(SIGNOFF) run signoff/ucf.toml --only lock,design,bench,coverage,mutants

include flow/back_end.mk
include flow/eco_metal.mk

# ----------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

TARGETS_DB ?= $(BUILD)/detail_place.odb

check-targets: $(TARGETS_DB)
	UCF_CHECK_DB=$(TARGETS_DB) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/check_targets.tcl 2>&1 | tee $(LOGS)/check_targets.log

# A damaged copy must fail the hold buffer share, the scan input hold
# buffers and the SLVT check
check-targets-case: $(TARGETS_DB)
	UCF_CHECK_DB=$(TARGETS_DB) UCF_CHECK_CASE=tests/targets/damage.tcl \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/check_targets.tcl \
	  > $(LOGS)/check_targets_case.log 2>&1 && exit 1 || true
	grep -q 'FAIL  hold buffers take .* not under 10' $(LOGS)/check_targets_case.log
	grep -q 'FAIL  hold buffers take .* release 1.1 goal' $(LOGS)/check_targets_case.log
	grep -q 'FAIL  hold buffers serving scan inputs are' $(LOGS)/check_targets_case.log
	grep -q 'FAIL  SLVT cells are' $(LOGS)/check_targets_case.log

# Activity of the full-load and idle windows, simulated once for each
# database, so that the damaged case runs even when the check fails
POWER_DIR := $(BUILD)/power/$(basename $(notdir $(TARGETS_DB)))
POWER_VCDS := $(POWER_DIR)/full_pins.vcd $(POWER_DIR)/idle_pins.vcd

$(POWER_VCDS) &: $(TARGETS_DB) tests/power/run.sh tests/power/ucf_power_tb.sv tests/power/vcd_pins.py
	POWER_OUT=$(POWER_DIR) UCF_POWER_ACTIVITY_ONLY=1 tests/power/run.sh $(TARGETS_DB)

check-power: $(POWER_VCDS)
	UCF_CHECK_DB=$(TARGETS_DB) UCF_POWER_FULL_VCD=$(POWER_DIR)/full_pins.vcd \
	  UCF_POWER_IDLE_VCD=$(POWER_DIR)/idle_pins.vcd \
	  $(OPENROAD) -no_init -exit -threads 4 flow/check_power.tcl 2>&1 | tee $(POWER_DIR)/power.log

# Idle power against a limit below the measured ratio, and full-load power
# against a limit below the measured figure, must fail
check-power-case: $(POWER_VCDS)
	UCF_CHECK_DB=$(TARGETS_DB) UCF_IDLE_LIMIT_PCT=5 UCF_FULL_LIMIT_MW=1 \
	  UCF_POWER_FULL_VCD=$(POWER_DIR)/full_pins.vcd UCF_POWER_IDLE_VCD=$(POWER_DIR)/idle_pins.vcd \
	  $(OPENROAD) -no_init -exit -threads 4 flow/check_power.tcl \
	  > $(LOGS)/check_power_case.log 2>&1 && exit 1 || true
	grep -q 'FAIL  idle standard-cell power' $(LOGS)/check_power_case.log
	grep -q 'FAIL  full-load standard-cell power is .* not lower than 1 mW' $(LOGS)/check_power_case.log


# Four-state reset simulation in Icarus, and a scan shift through every
# chain of the stitched netlist
four-state:
	bash tests/four_state/run.sh

SCAN_DB ?= $(BUILD)/detail_place.odb

scan-shift: $(SCAN_DB)
	bash tests/scan_shift/run.sh $(SCAN_DB)

# Clock gate enables against the idle and reset rules in every testbench
# run, and the check failing on a fill path that never goes idle
.PHONY: gate-idle gate-idle-case reset-random reset-random-case

gate-idle:
	bash tests/gate_idle/run.sh

gate-idle-case:
	@mkdir -p $(LOGS)
	GATE_IDLE_OUT=build/gate_idle_case bash tests/gate_idle/run.sh tests/cases/fill_busy_stuck.patch \
	  > $(LOGS)/gate_idle_case.log 2>&1 && exit 1 || true
	grep 'FAIL' $(LOGS)/gate_idle_case.log
	grep -q 'F1 gate enable is 1 after 6 cycles with no group accepted' $(LOGS)/gate_idle_case.log
	grep -qx 'GATE IDLE FAIL' $(LOGS)/gate_idle_case.log

# Reset runs of the testbench from random starts, with the gate checks, and
# the check failing on a lookup gate that is off in reset
reset-random:
	bash tests/reset_random/run.sh

reset-random-case:
	@mkdir -p $(LOGS)
	RESET_RANDOM_OUT=build/reset_random_case bash tests/reset_random/run.sh \
	  tests/cases/reset_late_inverted.patch > $(LOGS)/reset_random_case.log 2>&1 && exit 1 || true
	grep 'FAIL' $(LOGS)/reset_random_case.log
	grep -q 'FAIL  test=reset_clk,start_seed=1: [0-9]* violations of the reset rule' $(LOGS)/reset_random_case.log
	grep -q 'ucf_tb.dut.u_lookup_gate.u_gate enable is 0 with clk in reset' $(LOGS)/reset_random_case.log
	grep -qx 'RESET RANDOM FAIL' $(LOGS)/reset_random_case.log

# Hold slack into the scan inputs on a tree stage database (by default
# cts_tree, before any hold repair), read as it stands: no stage is rebuilt
.PHONY: scan_hold_report
SCAN_HOLD_DB ?= cts_tree

scan_hold_report:
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_SCAN_HOLD_DB=$(SCAN_HOLD_DB) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/scan_hold_report.tcl 2>&1 | tee $(LOGS)/scan_hold_report.log; exit $${PIPESTATUS[0]}

# The built LEF's PIN sections against release 1.0's (commit 4769115), and
# a damaged copy that must differ
.PHONY: pins-r1 pins-r1-case

PINS_R1_COMMIT := 4769115

$(BUILD)/views/ucf_r1.lef:
	@mkdir -p $(@D)
	git show $(PINS_R1_COMMIT):views/ucf.lef > $@.new && mv $@.new $@

pins-r1: $(BUILD)/views/ucf_r1.lef views
	python3 tests/views/pins_equal.py $(BUILD)/views/ucf_r1.lef $(BUILD)/views/ucf.lef \
	  | tee $(LOGS)/pins_r1.log

pins-r1-case: $(BUILD)/views/ucf_r1.lef views
	python3 tests/views/pins_equal.py $(BUILD)/views/ucf_r1.lef $(BUILD)/views/ucf.lef --damage \
	  > $(LOGS)/pins_r1_case.log 2>&1 && exit 1 || true
	grep -q 'damage: first rectangle of pin' $(LOGS)/pins_r1_case.log
	grep -qx 'PINS DIFFER' $(LOGS)/pins_r1_case.log

# Placed cells of the final layout by kind and by the stage that added them,
# as text and as a reStructuredText table. The databases are read as they
# stand and no stage is rebuilt, so a finished run can be counted in place
# with the tables written elsewhere (CELL_REPORTS).
.PHONY: cell_breakdown

CELL_REPORTS ?= $(BUILD)/reports

cell_breakdown:
	@mkdir -p $(CELL_REPORTS)
	UCF_BUILD=$(BUILD) UCF_CELL_REPORTS=$(CELL_REPORTS) $(OPENROAD) -no_init -exit -threads 1 \
	  flow/cell_breakdown.tcl 2>&1 | tee $(CELL_REPORTS)/cell_breakdown.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every own check runs even when an earlier one fails, then the sign-off
# command, and the target fails if any of them did
OWN_CHECKS := check-floorplan check-spares check-spares-case four-state gate-idle gate-idle-case reset-random reset-random-case \
              clock_report clock_report_case \
              scan-shift check-targets check-targets-case check-power check-power-case \
              port_budgets port_budgets_case cell_breakdown pins-r1 pins-r1-case scan_hold_report \
              eco_metal_case

# The sign-off command runs beside the own checks, which read the same
# final views and write only their own logs and reports; its output is
# printed when both have ended
signoff: $(BUILD)/final.gds views
	@mkdir -p $(LOGS); \
	$(SIGNOFF) run signoff/ucf.toml $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(BUILD)/final.odb TARGETS_DB=$(BUILD)/final.odb \
	    || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(LOGS)/signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# The slew report reader of flow/slew_check.tcl on a written report: it
# must read the good one and stop on a line that it cannot read
.PHONY: slew-check-case
slew-check-case:
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit -threads 1 tests/cases/slew/report_lines.tcl \
	  > $(LOGS)/slew_check_case.log 2>&1 || (tail -5 $(LOGS)/slew_check_case.log; exit 1)
	grep -q 'slew check case: written report read as 2 pins' $(LOGS)/slew_check_case.log
	grep -q 'slew check case: slew check: unread line of report_check_types: u_a/_50125_/B1' $(LOGS)/slew_check_case.log

# The flow to placement (twelve threads) runs beside the RTL checks and the
# simulations, two at a time; every part writes a folder of its own
.PHONY: test test-parts
test:
	$(MAKE) --no-print-directory -j3 test-parts
	$(MAKE) --no-print-directory check-spares check-spares-case SPARES_LAST=detail_place

test-parts: early rtl-checks four-state gate-idle gate-idle-case reset-random reset-random-case check-floorplan \
            slew-check-case

clean:
	rm -rf $(BUILD)
