# Hayle-MDET flow settings for ihp-sg13g2

export DESIGN_NAME = mdet_chip
export DESIGN_NICKNAME = mdet_chip
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/orfs

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_io.lef \
                         $(PLATFORM_VIEWS)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(PLATFORM_VIEWS)/gds/sg13g2_io.gds \
                        $(PLATFORM_VIEWS)/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Corners
# Synthesis maps against the slow corner, where the period is judged.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
# Kept hierarchy gives the cell count of every unit and the register names that
# the SDCs look for. Booth multipliers, Yosys's own Brent-Kung carry chains
# (ORFS would add Kogge-Stone ones) and no generic ABC pass ahead of mapping
# gave the fewest cells that kept the timing of the first synthesis.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_booth.tcl
export SYNTH_OPERATIONS_ARGS = -extra-map +/techmap.v
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# The platform reads the period from the SDC's first create_clock, which
# lives in clocks.sdc here.
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Pads would otherwise serve ABC as buffers
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
                        sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# Floorplan
export CORE_UTILIZATION = 52
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROW_GAP = 80
export MACRO_ROW_END = 70
export MACRO_HALO = 10
export MACRO_BAND = 160
export CORE_RING_SPACE = 40

# Placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# Routability-driven placement doubled the time of global placement in
# trials, so congestion is left to global routing to judge.
export GPL_ROUTABILITY_DRIVEN = 0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Threads
export NUM_CORES ?= 8
