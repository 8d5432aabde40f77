# Flagstaff-HF synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flagstaff_hf
APPROVED_DIR ?= $(FLOW_BUILD)/approved
MACRO_DIR ?= $(FLOW_BUILD)/macros

# Design
export DESIGN_NAME = flagstaff_hf
export DESIGN_NICKNAME = flagstaff_hf
export PLATFORM = sky130hd
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/flow.sdc

# Approved library and the SRAM views made at run time
# The platform assigns LIB_FILES and SC_LEF outright, so these need override.
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(MACRO_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(MACRO_DIR)/$(macro)_TT_1p8V_25C.lib)
override export SC_LEF = $(MACRO_DIR)/sky130_fd_sc_hd_flow.lef
override export LIB_FILES = $(APPROVED_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(APPROVED_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(APPROVED_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Flops without an approved scan twin, and the scan flops themselves, stay out of mapping
export DONT_USE_CELLS = \
    sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* \
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dlrbn_* \
    sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Mapping
# The adder map would bring back full adders, and ABC's area script maps for delay here.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export SYNTH_MEMORY_MAX_BITS = 8192

# Repeatable runs
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
