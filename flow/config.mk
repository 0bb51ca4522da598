export DESIGN_NAME     = ilkb
export DESIGN_NICKNAME = ilkb
export PLATFORM        = asap7

# sources
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(ILKB_ROOT)/flow/ilkb_flow.sdc
export ILKB_FLOW_SDC      = $(ILKB_ROOT)/flow/ilkb_flow.sdc

# memories
RAM_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/fakeram_256x128.lef \
                         $(RAM_DIR)/lef/fakeram7_256x32.lef
RAM_LIBS = $(RAM_DIR)/lib/NLDM/fakeram_256x128.lib \
           $(RAM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(RAM_LIBS)

# synthesis
# Flops and clock buffers come from the first Vt. ABC picks the rest by delay.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export SYNTH_MEMORY_MAX_BITS  = 65536
export SYNTH_SCRIPT           = $(ILKB_ROOT)/flow/synth.tcl

# corners for placement and repair
export CORNERS        = slow fast
# With ILKB_ICG_LIB_DIR set, the sequential libraries come from make icg-liberty, whose clock gates pass the clock
# even with an enable held at 1, as in sign-off's timer. The signed-off build of run r05 was made without them;
# on its database they change no slack, because no gate enable is held in either of the flow's modes.
ilkb_timing_libs = $(foreach lib,$(1),$(if $(and $(ILKB_ICG_LIB_DIR),$(findstring _SEQ_,$(notdir $(lib)))),$(ILKB_ICG_LIB_DIR)/$(notdir $(lib)),$(lib)))
export SLOW_LIB_FILES = $(call ilkb_timing_libs,$(WC_NLDM_LIB_FILES)) $(RAM_LIBS)
export FAST_LIB_FILES = $(call ilkb_timing_libs,$(BC_NLDM_LIB_FILES)) $(RAM_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL     = $(ILKB_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL         = $(ILKB_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL    = $(ILKB_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(ILKB_ROOT)/flow/macros.tcl
export ILKB_UTILIZATION      = 0.52
export ILKB_ASPECT           = 1.6
export ILKB_CORE_MARGIN      = 2.16
# frozen outline, derived at RTL freeze from the netlist's area at 52% and aspect 1.6
export ILKB_DIE_AREA         = 0 0 246.672 154.170
export ILKB_CORE_AREA        = 2.160 2.160 244.512 152.010
export ILKB_BANK_CHANNEL     = 12.0
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
export PDN_TCL               = $(ILKB_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY                  = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(ILKB_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(ILKB_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL          = $(ILKB_ROOT)/flow/post_detail_place.tcl
export ILKB_SCAN_CHAINS               = clk_a 20 clk_b 3 pclk 1

# parasitics, with M8 and M9 resistance for the grid analysis
export LAYER_PARASITICS_FILE = $(ILKB_ROOT)/flow/layer_rc.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# timing repair
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# clock tree
# LVT buffers, the largest at the roots. The wires are estimated on M5 in layer_rc.tcl and routed there.
export ILKB_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
# Leaf clusters at most 20 um across: with the default 50 um, leaves of the gated read-data branch spanned
# 47 um by 33 um, and their far clock pins saw 206 ps of slew at the typical corner in the first routed run.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
                                -sink_clustering_max_diameter 20 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export MIN_CLK_ROUTING_LAYER  = M5
export ILKB_GATE_CELL         = ICGx3_ASAP7_75t_L
export PRE_CTS_TCL            = $(ILKB_ROOT)/flow/cts_prepare.tcl
# Registers under each clock gate grouped again into leaf clusters of at most 24 registers and 20 um, with up
# to twice the gate's leaf buffers (flow/clock_leaves.tcl)
export ILKB_CLOCK_LEAVES             = 24 20
# Late branches of the clk_a tree move up a level until the latest sink at the slow corner (the flow's arrival,
# with its 5% late derate and wires estimated from placement) is at most the target, and no branch that moves
# has a sink below the floor after it (flow/clock_balance.tcl): root net, target and floor in ps, then the delay
# that a move is taken to save, the rounds, how many branches a net may take in a round, and how many branches
# move in a round.
export ILKB_CLOCK_BALANCE            = clk_a_root 320 270
export ILKB_CLOCK_BALANCE_GAIN       = 30
export ILKB_CLOCK_BALANCE_ROUNDS     = 24
export ILKB_CLOCK_BALANCE_MAX_ADDED  = 2
export ILKB_CLOCK_BALANCE_MAX_MOVES  = 4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ILKB_ROOT)/flow/post_cts.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL  = $(ILKB_ROOT)/flow/route_layers.tcl
# leaf clock nets onto the clock layers (flow/clock_guides.tcl)
export POST_GLOBAL_ROUTE_TCL = $(ILKB_ROOT)/flow/clock_guides.tcl

# detailed route, then clock balancing on the extracted routed wires (flow/clock_route_balance.tcl): clock
# buffers move one Vt step at a time, faster where a branch ends after the target and slower where it starts
# before the floor, until every sink at the slow corner lies between them. Clock, target and floor in ps, then
# the rounds.
export ILKB_ROUTED_CLOCK_BALANCE        = clk_a 328 268 clk_b 226 166
export ILKB_ROUTED_CLOCK_BALANCE_ROUNDS = 12

# then the ECO on the extracted routed wires
export POST_DETAIL_ROUTE_TCL  = $(ILKB_ROOT)/flow/post_route_eco.tcl
# The ECO reads sign-off's SPEF of each corner, so its margins cover only the wires of the nets that it touches.
export ILKB_ECO_SPEF_CORNERS  = slow SS fast FF
export ILKB_ECO_SETUP_MARGIN  = 5
export ILKB_ECO_HOLD_MARGIN   = 4
export ILKB_ECO_SLEW_MARGIN   = 10

# fill
# Fill is plain filler in every row. Decap cells are left out, because cells added after routing can break
# spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# typical corner, for the clock tree check only
export TYPICAL_LIB_FILES = $(call ilkb_timing_libs,$(TC_NLDM_LIB_FILES)) $(RAM_LIBS)

# second routed ECO, after detailed routing (make route): clock branch nets with more than ILKB_CLOCK_REROUTE um
# of wire below the clock layers routed again, clock buffers and cells of at least ILKB_RAIL_FANOUT loads moved
# out of the row within ILKB_RAIL_BAND um of a memory's edge, a delay buffer at each scan-in port, the clock
# balancing again, then the timing ECO with its own margins
export ILKB_CLOCK_REROUTE      = 10
export ILKB_RAIL_BAND          = 1.1
export ILKB_RAIL_FANOUT        = 16
export ILKB_SCAN_IN_BUFFER     = BUFx2_ASAP7_75t_R
export ILKB_ECO2_SETUP_MARGIN  = 8
export ILKB_ECO2_HOLD_MARGIN   = 6
# pins whose nets the second routed ECO routes again too, since detailed routing found no access point on them
# (flow/route_clock_eco.tcl); '$$' is make's '$'
export ILKB_ECO2_EXTRA_PINS    = u_buf.read_data\[87\]$$_DFF_P_/SE
