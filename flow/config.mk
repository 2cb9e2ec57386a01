# Violet-FDE flow settings for OpenROAD-flow-scripts

# Design
export DESIGN_NAME = fde
export DESIGN_NICKNAME = fde
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(FDE_VERILOG_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(FDE_ROOT)/constraints/fde.sdc
export FDE_SDC = $(SDC_FILE)
export NUM_CORES = 8

# SRAM views
# The 256x16 macro is not part of the platform, so its views come straight from the PDK.
SRAM_PDK = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_PDK)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_PDK)/gds/$(sram).gds)

# Corners
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_PDK)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_PDK)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_PDK)/lib/$(sram)_typ_1p20V_25C.lib)
# Map and size against the slow corner, where the targets are set.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The constraints set the period through a variable, which the platform's period lookup can't read, so ABC gets
# it here. Units above the keep size stay modules, so that their cells carry the unit's name into the layout.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export FDE_UTILIZATION = 0.53
# Release 2.0 replaces 1.1 in the SoC and keeps its outline, which 1.0's first synthesis sized at 53%. 2.0's cells
# alone would give a die of 2,098.08 x 1,398.60 um.
export FDE_DIE = 2120.64 1413.72
export FDE_ASPECT = 1.5
export FDE_MARGIN = 20.16
export FDE_HALO = 10
export FDE_CHANNEL = 40
export FDE_WEIGHTS_SHIFT = 80
export PRE_FLOORPLAN_TCL = $(FDE_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FDE_ROOT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(FDE_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(FDE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FDE_ROOT)/flow/pdn.tcl
export MAKE_TRACKS = $(FDE_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(FDE_ROOT)/flow/fastroute.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FDE_ROOT)/flow/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FDE_ROOT)/flow/spares.tcl
export PRE_IO_PLACEMENT_TCL = $(FDE_ROOT)/flow/pins.tcl
# Release 2.0 keeps release 1.1's pins (scripts/pin_table.py writes the table from 1.1's abstract).
export FDE_PIN_TABLE = $(FDE_ROOT)/flow/pins_1.1.tsv
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, routing and finishing
include $(FDE_ROOT)/flow/layout.mk
include $(FDE_ROOT)/flow/parasitics.mk
include $(FDE_ROOT)/flow/finish.mk
