# Zander-HA flow settings, read by ORFS synthesis and by the Tcl stages in flow/

export DESIGN_NAME     = zander_ha
export DESIGN_NICKNAME = zander_ha
export PLATFORM        = asap7

# Sources, passed in by the Makefile from design.json
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(FLOW_SDC)

# Macros
MACRO_MASTERS    = fakeram_256x64 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# Synthesis
# The first Vt gives the flops, tie cells and clock buffers, so LVT goes first.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS itself, so the
# Makefile hands this list to ORFS on the command line.
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT      = 1.5
export CORE_MARGIN      = 2.16
# Width and height of the die in um, fixed at RTL freeze: the outline that
# 52% starting utilisation and the 3:2 shape give from the frozen synthesis
# (die area 61,838 um2). With DIE_SIZE empty the floorplan sizes the outline
# from the synthesised area again.
export DIE_SIZE         = 304.56 203.04
export PAIR_CHANNEL     = 6.48
export EAST_STRIP       = 30
export WEST_PIN_LAYERS  = M4 M6
export EAST_PIN_LAYERS  = M4 M6
export NORTH_PIN_LAYERS = M5 M7
export SOUTH_PIN_LAYERS = M5 M7
export TAP_DISTANCE     = 25

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The target leaves room for repair, so that no region, the egress queues
# included, ends above about 60%.
export PLACE_DENSITY = 0.50
# Longest net that repair leaves without a buffer, in um. Unbuffered hops of
# about 100 um on M2 and M3 took 160 to 260 ps each in run route-01.
export MAX_WIRE_LENGTH = 60

# Global routing capacity adjustments (see set_routing_capacity)
export GRT_ADJUST_M2    = 0.5
export GRT_ADJUST_M3    = 0.4
export GRT_ADJUST_UPPER = 0.2
