# ============================================================================
# config.mk : synthesis settings for OpenROAD-flow-scripts
# ============================================================================

export DESIGN_NAME     = ucf
export DESIGN_NICKNAME = ucf
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# UCF_ROOT and UCF_RTL come from the project Makefile, which reads design.json
export VERILOG_FILES      = $(UCF_RTL)
export SDC_FILE           = $(UCF_ROOT)/constraints/ucf_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# Flops and clock buffers take the first Vt named
export CORNER       = WC
export ASAP7_USE_VT = LVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flat, so that the flow optimizes across unit boundaries; instance names
# keep their hierarchical paths for the floorplan queries
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The platform's adder map builds ripple carries from FAx1 and HAxp5, which
# put the 32-bit counters 300 ps over the clock; Yosys' own carry lookahead
# is used instead
export ADDER_MAP_FILE :=
