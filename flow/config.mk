export DESIGN_NAME = howrah_pci
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# MACROS
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)

# CORNERS
# Synthesis maps against the slow corner, where the 7.5 ns period is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/howrah_pci_pkg.sv \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Sized at 54% from the synthesized netlist after scan replacement, which
# holds 1,002,700 um2 of cells and SRAMs with three lanes and so needs
# 1,856,800 um2 of core. At two to one that is 1927.20 x 963.90 um (4015
# sites by 255 rows), and with a margin of 21 sites and 3 rows the die is
# 1947.36 x 986.58 um.
export DIE_AREA = 0 0 1947.36 986.58
export CORE_AREA = 10.08 11.34 1937.28 975.24
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Keep-out around every SRAM, in um
export MACRO_HALO = 10

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS = -exclude bottom:*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/sram_read_buffers.tcl
export SCAN_CHAINS = 4

# One tie cell serves at most TIE_FANOUT pins within a TIE_SQUARE um square
# (flow/tie_share.tcl). The specification (Spare cells) derives both.
export TIE_FANOUT = 8
export TIE_SQUARE = 40

# Spare cell sites on a grid of SPARE_PITCH um squares, each holding at least
# SPARE_MIN_CELLS logic cells, and every logic cell within SPARE_REACH um
# (x plus y) of a site (flow/spares.tcl).
export SPARE_PITCH = 150
export SPARE_REACH = 125
export SPARE_MIN_CELLS = 10

# Every port gets its own fixed buffer beside its pin (flow/port_buffers.tcl),
# so the stock port buffering is off. A buffer is placed within this many um
# of its pin, in either direction.
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_SEARCH = 40

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree, leaves included. The buffer of
# each level is derived in the specification (Clock trees): the leaf buffer
# drives eight register clock pins within the slew target, and the tree and
# root buffers eight buffer inputs and the long runs across the core. The tree
# builder spaces its buffers by its own characterization of those cells.
# With sg13g2_buf_4 in the tree, nets of up to 171 fF routed at 284 ps of slew
# and the register skew grew from 0.192 ns at the tree to 0.463 ns routed
# (r20). CLOCK_TRIM_BUFFER is offered to the tree builder; the trim at the
# leaves (flow/cts.tcl) takes the smallest buffer of CLOCK_DRIVE_LOADS that
# carries its registers. With sg13g2_buf_2 on every trim, whatever its load,
# the trim overshot the latest register and ran away on the gated RTL's
# placement (0.335 ns against 0.192 ns).
export CLOCK_LEAF_BUFFER = sg13g2_buf_2
export CLOCK_TREE_BUFFER = sg13g2_buf_8
export CLOCK_ROOT_BUFFER = sg13g2_buf_8
export CLOCK_TRIM_BUFFER = sg13g2_buf_4

# A leaf buffer farther than half CLOCK_LEAF_SPAN um from the middle of its
# registers is moved there, and a leaf whose registers span more than that
# (half perimeter) is cut into parts that fit, each behind a clone of the
# leaf buffer. Each tree buffer then gets the smallest cell whose load at
# 150 ps, in fF at the slow corner, carries its estimated load. The
# specification (Clock trees) derives both.
export CLOCK_LEAF_SPAN = 120
export CLOCK_DRIVE_LOADS = sg13g2_buf_2 43 sg13g2_buf_4 83 sg13g2_buf_8 171 sg13g2_buf_16 340
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -buf_list {$(CLOCK_LEAF_BUFFER) $(CLOCK_TRIM_BUFFER) $(CLOCK_TREE_BUFFER)} \
  -root_buf $(CLOCK_ROOT_BUFFER) -tree_buf $(CLOCK_TREE_BUFFER) \
  -sink_clustering_buffer $(CLOCK_LEAF_BUFFER) -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl

# REPAIR MARGINS
# The flow estimates wires at sign-off's RC for each corner (flow/wire_rc.tcl),
# so each margin covers only the gap between a stage's estimate and the
# routed, extracted block. On the base of r09 at the slow corner, setup after
# the tree's repair read -0.05 ns where the extraction gave -0.268 ns. The
# specification's repair margins table gives the gap behind each figure.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.08
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Chains of this many repair buffers or more are taken out after each timing
# repair (flow/timing_repair.tcl).
export MIN_BUFFER_CHAIN = 3

# The flow unsets SDC_FILE after synthesis, so the tree's own stage reads the
# constraints under this name.
export FLOW_SDC = $(CONSTRAINTS_DIR)/flow.sdc

# Spread of the clk_core registers' arrivals that the tree trim aims at, in
# ns at the slow corner. A target of 0.22 ns routed to 0.303 ns on r06,
# against 0.3 ns allowed.
export CLOCK_SKEW_TARGET = 0.18

# SRAM clock pins lead the registers' mean arrival by this much at the slow
# corner, in ns, which gives the read data room and eases SRAM input hold.
export SRAM_CLOCK_ADVANCE = 0.7

# Hold slack that every SRAM input gets before routing, in ns at the slow
# corner (flow/sram_input_hold.tcl).
export SRAM_HOLD_MARGIN = 0.15

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl

# Repair and antenna diodes after global routing come from the hook, which
# routes the design again in full once the repair is done.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap cells go in before detailed routing (flow/decap.tcl), and plain
# fillers take what is left once the block is routed.
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL REPORT
# The final slack is also read at sign-off's RC for each corner.
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# ECO
# The ECO times the routed block with sign-off's extraction. Its margins cover
# the routing after the repair: setup and hold in ns, slew and capacitance in
# percent. The hold margin was 0.05 ns until the output stage's settings got
# a clock gate of their own: they are clocked about 0.19 ns ahead of the
# m_axis registers at the fast corner, and the routed hold came to +0.052 ns
# (r20) against release 1.2's +0.072 ns.
export ECO_SETUP_MARGIN = 0.1

# A pass also repairs a block whose setup slack, in ns at any corner, is
# below release 1.3's +0.084 ns (trial x9 stopped at +0.080 ns), or whose hold
# slack is below release 1.3's +0.079 ns (trial y1 stopped at +0.067 ns, with
# no limit missed after the first pass's clock changes).
export ECO_SETUP_FLOOR = 0.085
export ECO_HOLD_FLOOR = 0.08
export ECO_HOLD_MARGIN = 0.08

# The ECO also trims the leaves of clk_core whose registers all arrive more
# than this far ahead of the latest one, in ns at the slow corner on the
# extracted wires. The register tree spread from 0.204 ns at the tree's stage
# to 0.315 ns routed (r22), against 0.3 ns allowed.
export ECO_SKEW_TARGET = 0.27

# A clock buffer whose net reaches a sink at more than this slew on the
# extracted wires, in ns at the slow corner, is upsized one step by the ECO.
# The specification sizes every clock net for 150 ps there.
export ECO_CLOCK_SLEW = 0.145
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 30
