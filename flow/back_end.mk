# ============================================================================
# back_end.mk : clock tree, routing, fill, stream and clock report
# ============================================================================

# Included by the Makefile, which sets BUILD, THREADS, OPENROAD, FLOW_HOME,
# STAGE_SETUP, STAMPS and LOGS

KLAYOUT    ?= klayout
PYTHON_EXE ?= python3
PLATFORM   := $(FLOW_HOME)/platforms/asap7

BACK_END_SETUP := flow/back_end.tcl $(STAGE_SETUP)

.PHONY: cts global_route detail_route eco eco_slew finish gds layout_image clock_report clock_report_case views

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

INPUTS_cts := flow/cts.tcl flow/scan_order.tcl flow/scan_units.tcl $(BACK_END_SETUP)

cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/detail_place.odb $(STAMPS)/cts.md5
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/cts.tcl \
	  > $(LOGS)/cts.log 2>&1 || (tail -30 $(LOGS)/cts.log; exit 1)
	UCF_BUILD=$(BUILD) UCF_MODE=shift $(OPENROAD) -no_init -exit -threads $(THREADS) flow/cts.tcl \
	  > $(LOGS)/cts_shift.log 2>&1 || (tail -30 $(LOGS)/cts_shift.log; exit 1)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

INPUTS_global_route := flow/route.tcl $(BACK_END_SETUP)
INPUTS_detail_route := flow/route.tcl $(BACK_END_SETUP)

global_route: $(BUILD)/global_route.odb

$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(STAMPS)/global_route.md5
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_ROUTE=global $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -30 $(LOGS)/global_route.log; exit 1)

detail_route: $(BUILD)/detail_route.odb

$(BUILD)/detail_route.odb: $(BUILD)/global_route.odb $(STAMPS)/detail_route.md5
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_ROUTE=detail $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/route.tcl > $(LOGS)/detail_route.log 2>&1 || (tail -30 $(LOGS)/detail_route.log; exit 1)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on extracted parasitics of the routed database, with only the
# touched nets routed again; a clean database passes through unchanged.
# Extraction runs in sessions of its own: once on the routed database, and
# again after the clock slew repair when that changed anything, so that the
# setup and hold repair reads the clock as routed; and once more after that
# repair, for a settling round on its routed nets.
INPUTS_eco := flow/eco.tcl flow/eco_route.tcl $(BACK_END_SETUP)

eco: $(BUILD)/eco.odb

ECO_STEPS := extract clock extract_clock shift repair extract_repair settle

$(BUILD)/eco.odb: $(BUILD)/detail_route.odb $(STAMPS)/eco.md5
	@mkdir -p $(LOGS)
	@for step in $(ECO_STEPS); do \
	  echo "eco step $$step"; \
	  UCF_BUILD=$(BUILD) UCF_ECO_STEP=$$step UCF_ECO_LOG=$(LOGS)/eco_$$step.log \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco.tcl > $(LOGS)/eco_$$step.log 2>&1 \
	    || { tail -30 $(LOGS)/eco_$$step.log; exit 1; }; \
	done

# Slew of the data nets at SS and FF on the extracted ECO result: a session
# that extracts it, and one that puts far loads behind a new buffer
INPUTS_eco_slew := flow/eco_slew.tcl flow/eco_route.tcl flow/slew_check.tcl $(BACK_END_SETUP)

eco_slew: $(BUILD)/eco_slew.odb

$(BUILD)/eco_slew.odb: $(BUILD)/eco.odb $(STAMPS)/eco_slew.md5
	@mkdir -p $(LOGS)
	@for step in slew_extract slew; do \
	  echo "eco_slew step $$step"; \
	  UCF_BUILD=$(BUILD) UCF_ECO_STEP=$$step UCF_ECO_LOG=$(LOGS)/eco_$$step.log \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/eco_slew.tcl > $(LOGS)/eco_$$step.log 2>&1 \
	    || { tail -30 $(LOGS)/eco_$$step.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

INPUTS_finish := flow/finish.tcl flow/slew_check.tcl $(BACK_END_SETUP)

finish: $(BUILD)/final.odb

$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/eco_slew.odb $(STAMPS)/finish.md5
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/finish.tcl \
	  > $(LOGS)/finish.log 2>&1 || (tail -30 $(LOGS)/finish.log; exit 1)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The technology file's LEF paths count from the DEF's folder, or the GDS
# loses its vias with only a warning. The macros have no GDS of their own,
# so their cells stay empty.
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM)/lef/fakeram_256x128.lef \
               $(PLATFORM)/lef/fakeram_256x64.lef \
               $(PLATFORM)/lef/fakeregfile_64x64.lef
STREAM_GDS  := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

gds: $(BUILD)/final.gds

$(BUILD)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(BUILD) --lef-files $(STREAM_LEFS)

# The stream's dates are zeroed, so that a rebuild gives the same bytes
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt flow/gds_dates.py
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz \
	  -rd design_name=ucf \
	  -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
	  || (tail -30 $(LOGS)/gds.log; rm -f $@; exit 1)
	python3 flow/gds_dates.py $@ >> $(LOGS)/gds.log 2>&1 \
	  || (tail -5 $(LOGS)/gds.log; rm -f $@; exit 1)

layout_image: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/final.odb flow/layout_image.py
	@mkdir -p $(LOGS)
	UCF_ODB=$< UCF_PNG=$@ UCF_SMALL_PNG=$(BUILD)/layout_small.png \
	  $(OPENROAD) -python -no_init -exit flow/layout_image.py > $(LOGS)/layout_image.log 2>&1 \
	  || (tail -30 $(LOGS)/layout_image.log; rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Run name
# ----------------------------------------------------------------------------

# The views and the tables name the run that made them, as the run table
# does (make views RUN=P8 FLOW_COMMIT=1a2b3c4)
RUN         ?= unnamed
FLOW_COMMIT ?= $(shell git rev-parse --short HEAD)
RUN_LABEL   := $(RUN), flow commit $(FLOW_COMMIT)

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# The tables are written even when the report fails, and the target then
# fails with the report
clock_report: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_RUN="$(RUN_LABEL)" $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log; report=$$?; \
	$(PYTHON_EXE) flow/clock_table.py $(BUILD)/reports > $(BUILD)/reports/clock_tables.rst \
	  && exit $$report

# A latency limit below the measured tree must fail the report. Its tables
# go to a folder of their own.
clock_report_case: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_RUN=case UCF_CLOCK_REPORTS=$(BUILD)/reports/case \
	  UCF_CLOCK_LIMITS="latency 100" \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/clock_report.tcl \
	  > $(LOGS)/clock_report_case.log 2>&1 && exit 1 || true
	grep -q 'FAIL .* latency' $(LOGS)/clock_report_case.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: port_budgets port_budgets_case

VIEWS := $(BUILD)/views
INPUTS_views := flow/views.tcl $(BACK_END_SETUP)

# ASAP7 has one set of extraction rules, so both corners share the SPEF of
# the final layout
views: $(VIEWS)/ucf_ss.lib $(VIEWS)/ucf_ff.lib $(VIEWS)/ucf.lef $(VIEWS)/ucf_spares.csv
	cp $(BUILD)/final.gds $(VIEWS)/ucf.gds
	cp $(BUILD)/final.v $(VIEWS)/ucf.v
	cp constraints/*.sdc $(VIEWS)/
	cp $(BUILD)/final.spef $(VIEWS)/ucf_ss.spef
	cp $(BUILD)/final.spef $(VIEWS)/ucf_ff.spef

# The name of the run is kept in a file of its own, so that a new name
# writes the views again
$(STAMPS)/views.run: FORCE
	@mkdir -p $(@D)
	@echo '$(RUN_LABEL)' | cmp -s - $@ || echo '$(RUN_LABEL)' > $@

VIEW_INPUTS := $(BUILD)/final.odb $(BUILD)/final.gds $(STAMPS)/views.md5 $(STAMPS)/views.run

# The abstract is written in the SS session
$(VIEWS)/ucf_ss.lib $(VIEWS)/ucf.lef &: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_VIEW_CORNER=ss UCF_RUN="$(RUN_LABEL)" \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/views.tcl \
	  > $(LOGS)/views_ss.log 2>&1 || (tail -30 $(LOGS)/views_ss.log; exit 1)

$(VIEWS)/ucf_ff.lib: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_VIEW_CORNER=ff UCF_RUN="$(RUN_LABEL)" \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/views.tcl \
	  > $(LOGS)/views_ff.log 2>&1 || (tail -30 $(LOGS)/views_ff.log; exit 1)

$(VIEWS)/ucf_spares.csv: $(BUILD)/final.odb flow/spare_table.tcl $(STAMPS)/views.run
	@mkdir -p $(LOGS) $(@D)
	UCF_BUILD=$(BUILD) UCF_SPARE_TABLE=$@ UCF_RUN="$(RUN_LABEL)" \
	  $(OPENROAD) -no_init -exit -threads 1 flow/spare_table.tcl \
	  > $(LOGS)/spare_table.log 2>&1 || (tail -30 $(LOGS)/spare_table.log; exit 1)

# Worst arc of each interface against its budget. An arc outside its budget
# fails the target, and the table still lists it.
port_budgets: $(VIEWS)/ucf_ss.lib $(VIEWS)/ucf_ff.lib
	$(PYTHON_EXE) flow/port_budgets.py $^ signoff/ucf.limits.toml > $(VIEWS)/port_budgets.rst

# Each damaged copy of the models must fail the table: a missing file, an
# arc whose values cannot be read, and a model without the hint ports
port_budgets_case: $(VIEWS)/ucf_ss.lib $(VIEWS)/ucf_ff.lib
	@mkdir -p $(LOGS) $(VIEWS)/case
	awk '/rise_constraint/ {found = 1} found && !done && /values/ {sub(/values\("[^"]*"\)/, "values(\"1.5e\")"); done = 1} {print}' \
	  $(VIEWS)/ucf_ss.lib > $(VIEWS)/case/unread_arc.lib
	sed 's/pin("hint_/pin("spare_/; s/bus("hint_/bus("spare_/' $(VIEWS)/ucf_ff.lib > $(VIEWS)/case/no_hints.lib
	$(PYTHON_EXE) flow/port_budgets.py $(VIEWS)/case/missing.lib $(VIEWS)/ucf_ff.lib signoff/ucf.limits.toml \
	  > $(LOGS)/port_budgets_case.log 2>&1 && exit 1 || true
	$(PYTHON_EXE) flow/port_budgets.py $(VIEWS)/case/unread_arc.lib $(VIEWS)/ucf_ff.lib signoff/ucf.limits.toml \
	  >> $(LOGS)/port_budgets_case.log 2>&1 && exit 1 || true
	$(PYTHON_EXE) flow/port_budgets.py $(VIEWS)/ucf_ss.lib $(VIEWS)/case/no_hints.lib signoff/ucf.limits.toml \
	  >> $(LOGS)/port_budgets_case.log 2>&1 && exit 1 || true
	grep 'FAIL' $(LOGS)/port_budgets_case.log
	grep -q 'missing.lib is missing' $(LOGS)/port_budgets_case.log
	grep -q 'cannot read the values .1.5e.' $(LOGS)/port_budgets_case.log
	grep -q 'FF model has no port of the interface ``hint_\*``' $(LOGS)/port_budgets_case.log
