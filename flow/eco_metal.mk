# ============================================================================
# eco_metal.mk : metal-only change on a released database
# ============================================================================

# Included by the Makefile after back_end.mk, whose gds and views recipes
# are reused on the change's own folder
# (make eco_metal BASE=build/ucf PATCH=eco/fix.patch ECO_BUILD=build/eco)

BASE      ?= $(BUILD)
PATCH     ?=
ECO_BUILD ?= build/eco

.PHONY: eco_metal eco_metal_views eco_metal_case

# The sub-makes that stream the change and write its views run with BUILD
# set to ECO_BUILD, and there only the recipes of back_end.mk apply
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

ECO_METAL_INPUTS := flow/eco_metal.tcl $(BACK_END_SETUP) $(PATCH) $(BASE)/final.odb $(BASE)/final.spef
ECO_METAL_LOGS   := $(ECO_BUILD)/logs

$(ECO_BUILD)/stamps/eco_metal.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_METAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Patch and routing
# ----------------------------------------------------------------------------

# The base is only read. Its cells, fill and taps stay as they are, and the
# patch session fails on any cell that differs after routing.
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: \
    $(BASE)/final.odb $(ECO_BUILD)/stamps/eco_metal.md5
	$(if $(PATCH),,$(error eco_metal needs PATCH=<patch file>))
	@mkdir -p $(ECO_METAL_LOGS)
	rm -rf $(ECO_BUILD)/final.* $(ECO_BUILD)/views
	UCF_BUILD=$(ECO_BUILD) UCF_ECO_BASE=$(BASE) UCF_ECO_PATCH=$(PATCH) UCF_ECO_STEP=patch \
	  UCF_ECO_LOG=$(ECO_METAL_LOGS)/eco_metal_patch.log \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_metal.tcl \
	  > $(ECO_METAL_LOGS)/eco_metal_patch.log 2>&1 \
	  || (tail -30 $(ECO_METAL_LOGS)/eco_metal_patch.log; exit 1)
	@grep -h '^eco_metal: [0-9]* nets routed again' $(ECO_METAL_LOGS)/eco_metal_patch.log

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# One session a mode, since this OpenSTA cannot remove the constraints of
# one mode to read the other. The before sessions read the base with its
# own final.spef.
ECO_METAL_TIMING := before_func before_shift after_func after_shift

$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb
	UCF_BUILD=$(ECO_BUILD) UCF_ECO_BASE=$(BASE) UCF_ECO_STEP=extract \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_metal.tcl \
	  > $(ECO_METAL_LOGS)/eco_metal_extract.log 2>&1 \
	  || (tail -30 $(ECO_METAL_LOGS)/eco_metal_extract.log; exit 1)

$(ECO_BUILD)/reports/eco_metal_timing.txt: $(ECO_BUILD)/final.spef $(BASE)/final.spef
	@for step in $(ECO_METAL_TIMING); do \
	  echo "eco_metal step $$step"; \
	  UCF_BUILD=$(ECO_BUILD) UCF_ECO_BASE=$(BASE) UCF_ECO_STEP=$$step \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_metal.tcl \
	    > $(ECO_METAL_LOGS)/eco_metal_$$step.log 2>&1 \
	    || { tail -30 $(ECO_METAL_LOGS)/eco_metal_$$step.log; exit 1; }; \
	done
	grep -h '^eco_metal_.* wns ' $(patsubst %,$(ECO_METAL_LOGS)/eco_metal_%.log,$(ECO_METAL_TIMING)) > $@
	@cat $@

# The final database and DEF are the patch session's, so the sub-make must
# not look for the flow stages behind them
eco_metal: $(ECO_BUILD)/reports/eco_metal_timing.txt
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/final.def gds BUILD=$(ECO_BUILD)

eco_metal_views: eco_metal
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.def \
	  views BUILD=$(ECO_BUILD)

# ----------------------------------------------------------------------------
# Bad patches
# ----------------------------------------------------------------------------

# Each patch must stop the patch session before it routes or writes
# anything: a cell that is no spare, a net that does not exist, and a query
# that finds no pin
ECO_METAL_CASES := take_macro missing_net far_loads_none
ECO_METAL_CASE_LOG := $(ECO_METAL_LOGS)/eco_metal_case.log

eco_metal_case: $(BASE)/final.odb
	@mkdir -p $(ECO_METAL_LOGS)
	@rm -f $(ECO_METAL_CASE_LOG)
	@for case in $(ECO_METAL_CASES); do \
	  UCF_BUILD=$(ECO_BUILD)/case UCF_ECO_BASE=$(BASE) UCF_ECO_PATCH=tests/cases/eco/$$case.patch \
	    UCF_ECO_STEP=patch UCF_ECO_LOG=$(ECO_METAL_LOGS)/eco_metal_case_$$case.log \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_metal.tcl \
	    > $(ECO_METAL_LOGS)/eco_metal_case_$$case.log 2>&1 \
	    && { echo "eco_metal_case: $$case.patch passed"; exit 1; }; \
	  cat $(ECO_METAL_LOGS)/eco_metal_case_$$case.log >> $(ECO_METAL_CASE_LOG); \
	done
	grep 'FAIL' $(ECO_METAL_CASE_LOG)
	grep -q 'FAIL  tests/cases/eco/take_macro.patch:[0-9]*: u_tag_array.* is not a spare gate' $(ECO_METAL_CASE_LOG)
	grep -q 'FAIL  tests/cases/eco/missing_net.patch:[0-9]*: no net eco_missing' $(ECO_METAL_CASE_LOG)
	grep -q 'FAIL  tests/cases/eco/far_loads_none.patch:[0-9]*: select far finds no pin' $(ECO_METAL_CASE_LOG)
	test -z "$$(ls $(ECO_BUILD)/case/final.* 2>/dev/null)"

endif
