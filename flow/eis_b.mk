include $(dir $(lastword $(MAKEFILE_LIST)))eis_a.mk

# FLOORPLAN
# Revision A's width and west, south and east pins, with the north edge lowered until the same
# netlist reaches 56%. The aspect ratio is the outcome (299.916 by 179.280 um), which the
# floorplan check holds. The check reads its settings from this file alone, so the routing
# layers are stated here again.
export EIS_REV_A_UTILIZATION := $(EIS_UTILIZATION)
export EIS_REV_A_ASPECT_RATIO := $(EIS_ASPECT_RATIO)
export EIS_UTILIZATION  = 56
export EIS_REV_B_UTILIZATION = 56
export EIS_ASPECT_RATIO = 1.673
export PRE_FLOORPLAN_TCL = $(EIS_SCRIPTS)/outline_b.tcl
export FOOTPRINT_TCL    = $(EIS_SCRIPTS)/floorplan_b.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CTS
# No clock wire crosses the profile row (flow/scripts/cts_channels.tcl): the tree's cells are
# moved so that each wire runs up a pin channel from the row's south edge. In r15 the level-1 net
# of stream 1's right row clock ran 320 um around the row to a channel 60 um away (register skew
# 299.8 ps at typical, routed). Revision A's taller outline leaves its tree 3 crossings (r16).
export EIS_CTS_CHANNEL_FEED = 1
# CLOCK TRIM
# The trim may also give a clock cell RVT. After the trim with SLVT and LVT alone, revision B's
# earliest registers had no SLVT cell left on their own clock paths (r21: 68.2 ps against 60 ps),
# and an RVT cell makes their branch later without a new wire, by less than a delay buffer does.
export EIS_TRIM_VT = SLVT LVT RVT
# RVT clock cells on a capture branch are later at the slow corner than the typical balance shows
# (r23: -0.5 ps of hold at SS on a scan hop into a left_gclk register), and the balance leaves the
# repair no clock cell to give back, so the repair may also make the launch register slower.
export EIS_TRIM_SLOW_LAUNCH = 1
# The trim's plan also holds the setup and hold slack of the register paths with little slack
# (flow/scripts/clock_trim_paths.tcl). Without it, in r26, the plan cost the paths from
# u_profile/corr_stream_q into the correlator 25.6 ps of setup at SS, which the repair could not
# give back, and the checks withheld every swap.
export EIS_TRIM_PATH_BOUNDS = 1
# CLOCK DELAY
# make delay, r22's trial, which revision B's flow leaves out (see the Makefile). After r21's trim
# the registers' arrivals at typical spread over 68 ps, about 44 ps of which is the 5% derate on
# each side of a 330 ps insertion. A register earlier than the goal before the latest late arrival gets a BUFx2
# in front of the highest LVT clock cell on a sharp edge whose registers all may take one: their
# late arrivals stay under the latest, their inputs keep 3 ps of hold at FF and the paths that
# they launch keep 5 ps of setup at SS. Registers left over get a BUFx2 of their own between their
# leaf driver and them. The shifts are those that r22's routed plan gave its registers: the mean
# early shift at TT and the largest late shifts at TT, FF and SS.
export EIS_DELAY_CELL = BUFx2_ASAP7_75t_L
export EIS_DELAY_GOAL = 58
export EIS_DELAY_MAX_SLEW = 40
export EIS_DELAY_BRANCH_EARLY = 11.8
export EIS_DELAY_BRANCH_TT = 17.0
export EIS_DELAY_BRANCH_FF = 14.5
export EIS_DELAY_BRANCH_SS = 22.8
export EIS_DELAY_SPLIT_EARLY = 17.7
export EIS_DELAY_SPLIT_TT = 22.1
export EIS_DELAY_SPLIT_FF = 16.5
export EIS_DELAY_SPLIT_SS = 32.1
export EIS_DELAY_HOLD_MARGIN = 3
export EIS_DELAY_SETUP_MARGIN = 5
