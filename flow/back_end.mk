# ============================================================================
# back_end.mk : clock tree, routing, fill, stream and clock report
# ============================================================================

# Included by the Makefile, which sets BUILD, THREADS, OPENROAD, FLOW_HOME,
# STAGE_SETUP, STAMPS and LOGS

KLAYOUT    ?= klayout
PYTHON_EXE ?= python3
PLATFORM   := $(FLOW_HOME)/platforms/asap7

BACK_END_SETUP := flow/back_end.tcl $(STAGE_SETUP)

.PHONY: cts global_route detail_route eco finish gds layout_image clock_report clock_report_case views

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

INPUTS_cts := flow/cts.tcl $(BACK_END_SETUP)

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
# Extraction runs in a session of its own.
INPUTS_eco := flow/eco.tcl $(BACK_END_SETUP)

eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(BUILD)/detail_route.odb $(STAMPS)/eco.md5
	@mkdir -p $(LOGS)
	UCF_BUILD=$(BUILD) UCF_ECO_STEP=extract $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/eco.tcl > $(LOGS)/eco_extract.log 2>&1 || (tail -30 $(LOGS)/eco_extract.log; exit 1)
	UCF_BUILD=$(BUILD) UCF_ECO_STEP=shift $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/eco.tcl > $(LOGS)/eco_shift.log 2>&1 || (tail -30 $(LOGS)/eco_shift.log; exit 1)
	UCF_BUILD=$(BUILD) UCF_ECO_STEP=repair UCF_ECO_LOG=$(LOGS)/eco.log $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/eco.tcl > $(LOGS)/eco.log 2>&1 || (tail -30 $(LOGS)/eco.log; exit 1)

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

INPUTS_finish := flow/finish.tcl $(BACK_END_SETUP)

finish: $(BUILD)/final.odb

$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/eco.odb $(STAMPS)/finish.md5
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

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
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

layout_image: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/final.odb flow/layout_image.py
	@mkdir -p $(LOGS)
	UCF_ODB=$< UCF_PNG=$@ UCF_SMALL_PNG=$(BUILD)/layout_small.png \
	  $(OPENROAD) -python -no_init -exit flow/layout_image.py > $(LOGS)/layout_image.log 2>&1 \
	  || (tail -30 $(LOGS)/layout_image.log; rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

clock_report: $(BUILD)/final.odb
	UCF_BUILD=$(BUILD) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/clock_report.tcl \
	  2>&1 | tee $(LOGS)/clock_report.log

# A latency limit below the measured tree must fail the report
clock_report_case: $(BUILD)/final.odb
	UCF_BUILD=$(BUILD) UCF_CLOCK_LIMITS="latency 100" \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) flow/clock_report.tcl \
	  > $(LOGS)/clock_report_case.log 2>&1 && exit 1 || true
	grep -q 'FAIL .* latency' $(LOGS)/clock_report_case.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

views: $(BUILD)/views/ucf_slow.lib $(BUILD)/views/ucf_fast.lib
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/views/
	cp constraints/*.sdc $(BUILD)/views/

$(BUILD)/views/ucf_%.lib: $(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl
	UCF_BUILD=$(BUILD) UCF_VIEW_CORNER=$* $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || (tail -30 $(LOGS)/views_$*.log; exit 1)
