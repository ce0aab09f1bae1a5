# ----------------------------------------------------------------------------
# common.mk  Flow settings shared by both levels
# ----------------------------------------------------------------------------
# Included by each level's config.mk. Paths count from the repository root,
# where make runs the flow.

export PLATFORM            = asap7
export PROJECT_ROOT       := $(CURDIR)
export FLOW_LIBRARY        = $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT gives the flops and the clock tree. RVT holds the ports' driver cell,
# and SLVT serves only where LVT misses the clock.
export ASAP7_USE_VT        = LVT RVT SLVT
export SRAM_LEF            = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS    += $(SRAM_LEF)
export ADDITIONAL_LIBS    += $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis maps for the slow corner. The stock adder map (FAx1, HAxp5)
# leaves the multipliers short of the sample clock, so it is left empty.
export CORNER              = WC
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export SYNTH_HDL_FRONTEND  = slang

# ----------------------------------------------------------------------------
# Timing corners for repair
# ----------------------------------------------------------------------------
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Run-time copies of the kit's sequential libraries for the ECO's timing,
# made by the Makefile
export ECO_LIB_DIR         = $(PROJECT_ROOT)/build/eco_libs

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off holds every pin to the library's 320 ps transition, and repair
# after routing left a few pins 2 to 16 ps over it without a margin.
export SLEW_MARGIN         = 10
export CAP_MARGIN          = 10
