export PLATFORM         = asap7
export DESIGN_NAME      = kaituna_eis
export DESIGN_NICKNAME  = kaituna_eis

EIS_ROOT               := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export EIS_FLOW_DIR     = $(EIS_ROOT)/flow
export EIS_SCRIPTS      = $(EIS_FLOW_DIR)/scripts

# SOURCES
ifeq ($(origin VERILOG_FILES),undefined)
  VERILOG_FILES        := $(addprefix $(EIS_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(EIS_ROOT)/design.json'))['files']))"))
endif
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang

# The flow's SDC is the functional one with scan_en and test_mode free. It is sourced again
# after the clock tree, when SDC_FILE is no longer set.
export SDC_FILE         = $(EIS_FLOW_DIR)/constraints/eis_flow.sdc
export EIS_SDC_FILE     = $(SDC_FILE)
export EIS_FUNC_SDC_FILE = $(EIS_FLOW_DIR)/constraints/eis_func.sdc
export EIS_SHIFT_SDC_FILE = $(EIS_FLOW_DIR)/constraints/eis_shift.sdc

# MACROS
EIS_MACROS              = fakeram7_256x256 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(EIS_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(EIS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# LIBRARIES
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(EIS_SCRIPTS)/set_rc.tcl

# SYNTHESIS
# The own script keeps the register arrays' word names that opt_mem_widen would change.
export SYNTH_SCRIPT     = $(EIS_SCRIPTS)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 842
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
export EIS_UTILIZATION  = 50
export EIS_ASPECT_RATIO = 1.5
export EIS_REV_B_UTILIZATION = 56
export PRE_FLOORPLAN_TCL = $(EIS_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL    = $(EIS_SCRIPTS)/floorplan.tcl
export TAPCELL_TCL      = $(EIS_SCRIPTS)/tapcell.tcl
export PDN_TCL          = $(EIS_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY    = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(EIS_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(EIS_SCRIPTS)/place_repair.tcl
export EIS_SCAN_CHAINS  = 16
export TNS_END_PERCENT = 5
# repair_design aims at 256 ps against the 320 ps slew limit. In r08 detailed routing took a long
# select net from under the limit at global route to 372 ps (80 pins over), and the same net gave
# the worst setup path.
export SLEW_MARGIN      = 20

# CTS
# The stock repair after the tree is skipped: POST_CTS_TCL reads the constraints again with the
# tree's latencies and repairs setup and hold itself. SRAM clock pins leave the clock net in
# PRE_CTS_TCL and join the register tree afterwards.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
# Port registers later than the mean clock arrival by more than this (ps) get a branch of their own
# after the tree is built (cts_port_registers.tcl). The specification allows 42 ps.
export EIS_PORT_REGISTER_TOLERANCE = 25

# No clock wire crosses the profile row (flow/scripts/cts_channels.tcl), as in revision B. In r16
# revision A's tree had 3 crossings and went without; on r18's placement of the new netlist it had
# 18 (eis::feed_channels on the global route's database), and the global route ran stream 1's
# cache clock's level-1 net 286 um for 83 um of pins (134 ps in one stage at typical, register
# skew 270 ps at global route) and two late branches 141 and 146 um for 47 and 51 um.
export EIS_CTS_CHANNEL_FEED = 1
export PRE_CTS_TCL      = $(EIS_SCRIPTS)/cts_sram_clocks.tcl
export POST_CTS_TCL     = $(EIS_SCRIPTS)/cts.tcl
# r07 lost 22 ps of hold and 40 ps of setup from global route to sign-off, so both repairs keep
# a margin.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# ROUTING
# Global route on M2 to M7, then repair with global-route parasitics.
# ASAP7's technology LEF has no antenna rules, so there is nothing for antenna repair to fix, and
# without a diode cell it spent over ten minutes finding that out.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(EIS_SCRIPTS)/grt_reports.tcl
# Clock balance on the global route's parasitics at typical (flow/scripts/grt_balance.tcl), then
# the stock repair on the balanced tree; the stock step's own repair is skipped, since it would run
# before the balance. BUFx2 stages (about 19 ps each at typical) in front of early subtrees, and
# SLVT on late ones. On r11's database, five rounds took the register skew at typical from 113.6
# to 63.4 ps at global route, with 781 buffers, before the repair.
export EIS_GRT_BALANCE        = 1
export EIS_GRT_BALANCE_ROUNDS = 5
export EIS_GRT_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export EIS_GRT_BALANCE_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = $(EIS_GRT_BALANCE)

# DETAILED ROUTING
# The flow's check_antennas after detailed routing is replaced by a note in POST_DETAIL_ROUTE_TCL:
# with no antenna rules in the technology LEF it took 24 minutes in r07 to find nothing.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(EIS_SCRIPTS)/route_post.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# ECO
# The closing stage repairs hold at the typical corner too, since sign-off judges it there.
ifeq ($(FLOW_VARIANT),eco)
  export CORNERS        = slow typ fast
endif
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export EIS_ECO_HOLD_MARGIN = 5
export EIS_ECO_SETUP_MARGIN = 15
export EIS_ECO_SLEW_MARGIN = 10
# The clock balance by added and bypassed buffers (EIS_ECO_CLOCK_BALANCE = 1) brought the registers
# of the slow corner from 345-436 ps to 386-414 ps in r14, but took the skew that the repairs before
# routing had used, and the repair after it left -14.4 ps of setup. The balance by threshold voltage
# (vt) only swaps clock cells from LVT to SLVT on the late side, with no new wire: on r11's
# database it took the register skew at typical from 112.8 to 84.5 ps, and setup at SS from -30.8
# to -35.1 ps before the repair. It stops at 50 ps, 10 ps inside the budget. In the whole closing
# stage (r16) it left 84.6 ps of skew, but its swaps made stream 1's cache clock 36 ps earlier
# than the select registers that launch into it, and sign-off then found -7.6 ps of setup at SS
# (u_profile/a_entry[3] into g_stream[1].cache[11][15], 2 endpoints), where r14 without it had
# +18.1 ps. The balance is off, so that the flow is r14's; skew stays open (clock_skew_a).
export EIS_ECO_CLOCK_BALANCE = 0
export EIS_ECO_CLOCK_VT_GOAL = 50
export EIS_ECO_CLOCK_VT_ROUNDS = 200
export EIS_ECO_CLOCK_TARGET_SHARE = 0.1
export EIS_ECO_CLOCK_ROUNDS = 6
