FLOW_HOME ?= /opt/orfs/flow
CONFIG    ?= flow/eis_a.mk
BUILD     ?= build/eis_a
RESULTS    = $(BUILD)/results/asap7/kaituna_eis/base
REPORTS    = $(BUILD)/reports/asap7/kaituna_eis/base
STAMPS     = $(BUILD)/stamps

# OpenROAD runs use a fixed thread count, so that a rerun gives the same database: 8 for revision A,
# and for revision B 4 up to global route, which make signoff runs beside revision A, and 8 from
# detailed route on, which it runs alone (a detailed route takes about 40 GB of the machine's 47).
REVISION_B = flow/eis_b.mk
LATE_STAGES = route final eco leaf ports trim delay views views-fault layout-image
NUM_CORES  = $(if $(filter $(REVISION_B),$(CONFIG)),$(if $(filter $(LATE_STAGES),$@),8,4),8)

# The platform overwrites DONT_USE_CELLS, so the list is set here. DFFHQx4 has no scan twin, and
# synthesis would map every flop to it. SLVT is left to timing repair, to keep its share low.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
            WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) \
            $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
STAGE     = flow/stage.sh $(STAMPS)

# Revision B's settings include revision A's, so those are an input of every revision B stage.
# Revision B has no synthesis of its own: its synth stage takes revision A's netlist as it is.
REVISION_FILES  = $(if $(filter $(REVISION_B),$(CONFIG)),flow/eis_a.mk)
REVISION_A_NETLIST = build/eis_a/results/asap7/kaituna_eis/base/1_2_yosys.v
SYNTH_FILES     = $(if $(REVISION_FILES), \
                    $(REVISION_A_NETLIST) flow/constraints/eis_func.sdc flow/constraints/eis_flow.sdc \
                    flow/scripts/set_rc.tcl $(REVISION_FILES), \
                    design.json $(or $(VERILOG_FILES),$(RTL_FILES)) flow/constraints/eis_func.sdc \
                    flow/constraints/eis_flow.sdc flow/scripts/synth.tcl flow/scripts/set_rc.tcl)
FLOORPLAN_FILES = $(addprefix flow/scripts/,outline.tcl scan_swap.tcl floorplan.tcl tapcell.tcl pdn.tcl) \
                  $(if $(REVISION_FILES),$(addprefix flow/scripts/,outline_b.tcl floorplan_b.tcl)) $(REVISION_FILES)
PLACE_FILES     = flow/constraints/eis_shift.sdc \
                  $(addprefix flow/scripts/,scan_stitch.tcl scan_ports.tcl place_repair.tcl place_checks.tcl) $(REVISION_FILES)

.PHONY: all synth floorplan place early check-floorplan check-floorplan-fault image test \
        bench coverage mutants reset-x reset-x-fault scan-shift scan-shift-fault ci \
        cts route final signoff clean

all: place

# SYNTHESIS, FLOORPLAN, PLACEMENT
# For revision B, revision A's synthesis runs first, and the flow copies its netlist through
# SYNTH_NETLIST_FILES. The copy must equal revision A's netlist byte for byte.
synth:
	$(if $(REVISION_FILES),$(MAKE) --no-print-directory synth CONFIG=flow/eis_a.mk BUILD=build/eis_a)
	$(STAGE) synth "" $(RESULTS)/1_synth.odb "SOURCES MACROS LIBRARIES SYNTHESIS" $(CONFIG) \
	  "$(SYNTH_DONT_USE)" $(SYNTH_FILES) -- \
	  $(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(if $(REVISION_FILES),SYNTH_NETLIST_FILES=$(CURDIR)/$(REVISION_A_NETLIST) do-yosys,do-yosys-canonicalize do-yosys) do-1_synth
	$(if $(REVISION_FILES),cmp $(REVISION_A_NETLIST) $(RESULTS)/1_2_yosys.v)

floorplan: synth
	$(STAGE) floorplan synth $(RESULTS)/2_floorplan.odb "FLOORPLAN" $(CONFIG) \
	  "$(DONT_USE)" $(FLOORPLAN_FILES) -- \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

place: floorplan
	$(STAGE) place floorplan $(RESULTS)/3_place.odb "PLACEMENT" $(CONFIG) \
	  "$(DONT_USE)" $(PLACE_FILES) -- \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place

# CHECKS
# Constraints and taps of the placed block against the specification's limits, before routing.
early: place
	signoff run signoff/eis_a.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff_early

# CLOCK LAYER RC
# The clock balance at global route plans on layer RC fitted to a routed database's extraction
# (flow/scripts/grt_clock_rc.tcl, committed). make clock-rc writes the fit afresh from the routed
# database of BUILD, for comparison with the committed file; it is no stage of the flow.
CLOCK_RC_CSV   = $(BUILD)/clock_rc.csv
CLOCK_RC_BUILT = $(BUILD)/grt_clock_rc.tcl

.PHONY: clock-rc

clock-rc:
	EIS_CLOCK_RC_CSV=$(CURDIR)/$(CLOCK_RC_CSV) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=base \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_rc_dump.tcl
	python3 scripts/clock_rc_fit.py $(CLOCK_RC_CSV) $(FLOW_HOME)/platforms/asap7/setRC.tcl $(CLOCK_RC_BUILT) \
	  "the routed database of $(BUILD) (6_final.odb's global route against 6_final.spef)"

# PIN TABLE
# Revision A's pins, written from its routed database, are what revision B's floorplan check
# compares with. The committed table must equal one written afresh.
PIN_TABLE       = flow/pins_a.csv
PIN_TABLE_DB    = build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb
PIN_TABLE_BUILT = build/eis_a/pins_a.csv

.PHONY: pin-table pin-table-compare pin-table-fault

pin-table:
	@mkdir -p $(dir $(PIN_TABLE_BUILT))
	EIS_PIN_DB=$(PIN_TABLE_DB) EIS_PIN_TABLE=$(PIN_TABLE_BUILT) openroad -no_init -no_splash -exit scripts/pin_table.tcl

pin-table-compare: pin-table
	diff $(PIN_TABLE) $(PIN_TABLE_BUILT)
	@echo "pin-table-compare: $(PIN_TABLE) equals the table written from $(PIN_TABLE_DB)"

# The comparison must fail on a copy of the committed table with isp_tdata[0] one pitch higher, and
# show that row in its difference.
PIN_TABLE_FAULT = build/eis_a/faults/pins_a_moved.csv

pin-table-fault: pin-table
	@mkdir -p $(dir $(PIN_TABLE_FAULT))
	awk -F, -v OFS=, '$$1 == "isp_tdata[0]" { $$5 = sprintf("%.3f", $$5 + 0.384); $$7 = sprintf("%.3f", $$7 + 0.384) } 1' \
	  $(PIN_TABLE) > $(PIN_TABLE_FAULT)
	! $(MAKE) --no-print-directory pin-table-compare PIN_TABLE=$(PIN_TABLE_FAULT) > $(PIN_TABLE_FAULT:.csv=.log) 2>&1
	grep '^< isp_tdata\[0\],west,' $(PIN_TABLE_FAULT:.csv=.log)
	@echo "pin-table-compare failed on the moved pin, as it must"

# Revision B's outline and pins are also checked against revision A's committed pin table.
REFERENCE_PINS  = $(if $(REVISION_FILES),$(PIN_TABLE))
FLOORPLAN_CHECK = EIS_CHECK_DB=$(RESULTS)/3_place.odb EIS_CHECK_CHAINS=$(RESULTS)/scan_chains.txt \
                  $(if $(REFERENCE_PINS),EIS_CHECK_REFERENCE_PINS=$(REFERENCE_PINS)) \
                  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place
	EIS_CHECK_SETTINGS=$(CONFIG) $(FLOORPLAN_CHECK)

# The check must fail on a copy of the placed design with one ISP pin moved to the north edge, on
# settings that allow signal routing on M9, and on settings whose utilization target lies three
# points below the outline's. Revision B's check must also fail its pin table item on a copy with
# one ISP pin half a pitch up its edge, and on one with two scan inputs swapped.
check-floorplan-fault: place
	@mkdir -p $(BUILD)/faults
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M9/' $(CONFIG) > $(BUILD)/faults/max_layer_m9.mk
	! EIS_CHECK_SETTINGS=$(CONFIG) EIS_CHECK_MOVE_PIN="isp_tdata[0] north" $(FLOORPLAN_CHECK)
	! EIS_CHECK_SETTINGS=$(BUILD)/faults/max_layer_m9.mk $(FLOORPLAN_CHECK)
	awk '/^export EIS_UTILIZATION / { $$NF = $$NF - 3 } 1' $(CONFIG) > $(BUILD)/faults/utilization_low.mk
	! EIS_CHECK_SETTINGS=$(BUILD)/faults/utilization_low.mk $(FLOORPLAN_CHECK) > $(BUILD)/faults/utilization_low.log 2>&1
	grep "^FAIL utilization " $(BUILD)/faults/utilization_low.log
ifneq ($(REVISION_FILES),)
	! EIS_CHECK_SETTINGS=$(CONFIG) EIS_CHECK_SHIFT_PIN="isp_tdata[0] 0.192" $(FLOORPLAN_CHECK) \
	  > $(BUILD)/faults/shifted_pin.log 2>&1
	grep "^FAIL reference_pins .*isp_tdata\[0\] at" $(BUILD)/faults/shifted_pin.log
	! EIS_CHECK_SETTINGS=$(CONFIG) EIS_CHECK_SWAP_PINS="scan_in[3] scan_in[4]" $(FLOORPLAN_CHECK) \
	  > $(BUILD)/faults/swapped_pins.log 2>&1
	grep "^FAIL reference_pins .*north pin scan_in\[4\] .* is not east of scan_in\[3\]" $(BUILD)/faults/swapped_pins.log
	@echo "check-floorplan failed on all five faulty inputs, as it must"
else
	@echo "check-floorplan failed on all three faulty inputs, as it must"
endif

# Placement picture: macros, halos' soft blockages, pins and the standard cells coloured by unit.
image: place
	$(STAGE) image place $(REPORTS)/3_place.png "" $(CONFIG) "" \
	  flow/scripts/placement_boxes.tcl flow/scripts/placement_image.py -- sh -c '\
	  EIS_IMAGE_DB=$(RESULTS)/3_place.odb EIS_IMAGE_BOXES=$(REPORTS)/3_place_boxes.txt \
	    openroad -no_init -no_splash -exit flow/scripts/placement_boxes.tcl && \
	  klayout -zz -rd boxes_file=$(REPORTS)/3_place_boxes.txt -rd image_file=$(REPORTS)/3_place.png \
	    -r flow/scripts/placement_image.py'

test: check-floorplan early image

# RTL CHECKS
# Design, bench and mutants on the RTL, each signoff run in its own folder.
bench:
	signoff run signoff/eis_a.toml --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run signoff/eis_a.toml --only mutants --out build/signoff_mutants

coverage:
	signoff run signoff/eis_a.toml --only coverage --out build/signoff_coverage

# Four-state reset simulation (Icarus). It must also fail on a copy whose core and ring reset
# synchronizers never assert, so that no flop sees a reset.
reset-x:
	scripts/reset_x.sh rtl

reset-x-fault:
	rm -rf build/reset_x_fault/rtl
	mkdir -p build/reset_x_fault
	cp -r rtl build/reset_x_fault/rtl
	sed -i "s/stage <= 2'b00;/stage <= {stage[0], 1'b1};/" build/reset_x_fault/rtl/eis_reset_sync.sv
	! scripts/reset_x.sh build/reset_x_fault/rtl
	@echo "reset-x failed on the copy without resets, as it must"

# Scan shift through all 16 chains of the placed netlist, then both resets and a frame pair (DR-18).
scan-shift: place
	scripts/scan_shift.sh $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.txt

# It must fail on a copy with scan_in[3] and scan_in[4] swapped and chain 9 cut, and without the
# resets after the shift. Each run exits 0 only when the failure shows exactly where it must. The
# second run reuses the simulator that scan-shift built.
scan-shift-fault: scan-shift
	scripts/scan_shift.sh --fault $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.txt
	scripts/scan_shift.sh --no-reset $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.txt

# CONTINUOUS INTEGRATION
ci: bench coverage mutants reset-x reset-x-fault place early check-floorplan check-floorplan-fault \
    scan-shift scan-shift-fault trim-plan-test
	@echo "ci: $(words $^) passed, 0 failed"

# The trim's plan on a small tree whose best choice was found by hand, and its refusal of data in
# which a register names a cell with no line (tests/trim_plan/run.sh).
.PHONY: trim-plan-test
trim-plan-test:
	tests/trim_plan/run.sh $(BUILD)/trim_plan_test

# CLOCK TREE AND GLOBAL ROUTE
CTS_FILES = $(addprefix flow/scripts/,cts_sram_clocks.tcl cts_gate_copies.tcl cts.tcl cts_port_registers.tcl cts_channels.tcl) $(REVISION_FILES)
GRT_FILES = $(addprefix flow/scripts/,grt_reports.tcl grt_balance.tcl grt_balance_plan.tcl grt_clock_rc.tcl) $(REVISION_FILES)

.PHONY: grt congestion route final layout-image eco leaf ports trim delay

# The tree must pass the clock report (insertion, skew and the clock-pin slew limit) before routing.
# The report reads the database without changing it, so it runs each time and is no stage input.
cts: place
	$(STAGE) cts place $(RESULTS)/4_cts.odb "CTS" $(CONFIG) "$(DONT_USE)" $(CTS_FILES) -- \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts
	EIS_CLOCK_DB=$(RESULTS)/4_cts.odb openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	  > $(REPORTS)/4_cts_clocks.rpt; status=$$?; cat $(REPORTS)/4_cts_clocks.rpt; exit $$status

# Global routing stops on any overflow.
grt: cts
	$(STAGE) grt cts $(RESULTS)/5_1_grt.odb "ROUTING" $(CONFIG) "$(DONT_USE)" $(GRT_FILES) -- \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-grt

# Congestion picture and channel figures from the global router's gcell usage.
congestion: grt
	$(STAGE) congestion grt $(REPORTS)/5_1_grt_congestion.png "" $(CONFIG) "" \
	  flow/scripts/congestion_b.tcl flow/scripts/congestion_image_b.py -- sh -c '\
	  EIS_CONGESTION_DB=$(RESULTS)/5_1_grt.odb EIS_CONGESTION_BOXES=$(REPORTS)/5_1_grt_congestion.txt \
	  EIS_CONGESTION_REPORT=$(REPORTS)/5_1_grt_congestion.rpt \
	    openroad -no_init -no_splash -exit flow/scripts/congestion_b.tcl && \
	  klayout -zz -rd boxes_file=$(REPORTS)/5_1_grt_congestion.txt -rd image_file=$(REPORTS)/5_1_grt_congestion.png \
	    -r flow/scripts/congestion_image_b.py'

# DETAILED ROUTE AND FINAL VIEWS
# The final stage writes 6_final.odb, .def, .v, .sdc and .spef, then streams the GDS.
# A detailed route takes 35 to 38 GB, so the route stage and the closing stage's routes take a lock
# file shared by both revisions of a checkout and run one at a time.
ROUTE_LOCK = $(abspath $(BUILD)/..)/.detailed_route.lock

route: grt
	$(STAGE) route grt $(RESULTS)/5_route.odb "DETAILED_ROUTING" $(CONFIG) "$(DONT_USE)" \
	  flow/scripts/route_post.tcl -- \
	  flock $(ROUTE_LOCK) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	$(STAGE) final route $(RESULTS)/6_final.gds "FINISHING" $(CONFIG) "$(DONT_USE)" -- sh -c '\
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish && \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-gds'

# CLOSING STAGE
# On the routed database with the final stage's parasitics: clock balance, reroute of the touched
# nets and extraction, then repair at the three corners and reroute again (round 1), the final
# report with its extraction, and on that a second repair and reroute where the extraction still
# misses (round 2, flow/scripts/eco.tcl), then the final report again and the GDS, all in the flow
# variant eco. Its database is the one that sign-off, the views and the own checks read.
ECO_RESULTS = $(BUILD)/results/asap7/kaituna_eis/eco
ECO_REPORTS = $(BUILD)/reports/asap7/kaituna_eis/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE)" EIS_ROUTE_LOCK=$(ROUTE_LOCK)

eco: final
	$(STAGE) eco final $(ECO_RESULTS)/6_final.gds "ECO" $(CONFIG) "$(DONT_USE)" \
	  $(addprefix flow/scripts/,eco_clock.tcl eco_clock_vt.tcl eco.tcl eco_route.tcl eco_drt.tcl) -- sh -c '\
	  $(ECO_ORFS) EIS_ECO_DB=../base/6_final.odb EIS_ECO_SDC=../base/6_final.sdc \
	    EIS_ECO_SPEF=$(abspath $(RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_0_clock \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl && \
	  $(ECO_ORFS) EIS_ECO_DB=6_0_clock.odb EIS_ECO_SDC=../base/6_final.sdc \
	    EIS_ECO_SPEF=$(abspath $(ECO_RESULTS))/6_0_clock.spef RUN_LOG_NAME_STEM=6_0_eco \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && \
	  $(ECO_ORFS) do-6_report && \
	  $(ECO_ORFS) EIS_ECO_DB=6_final.odb EIS_ECO_SDC=6_1_fill.sdc \
	    EIS_ECO_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef EIS_ECO_STEM=eco2 EIS_ECO_ONLY_FAILING=1 \
	    RUN_LOG_NAME_STEM=6_0_eco2 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl && \
	  grep -q "^result: " $(ECO_REPORTS)/eco2_summary.rpt && \
	  { ! grep -q "^result: repaired" $(ECO_REPORTS)/eco2_summary.rpt || $(ECO_ORFS) do-6_report; } && \
	  $(ECO_ORFS) do-gds'

# CLOCK LEAVES
# A register clocked from a branch net beside the leaf buffers of its clock is moved to the nearest
# of those leaf nets, and a pin over the slew limit at the slow corner gets a buffer half way along
# its wire (flow/scripts/clock_leaf_plan.tcl); the touched nets are routed again and the design
# extracted, in the flow variant leaf. Where nothing needs it, the closing stage's database,
# extraction and constraints are taken as they are. The trim reads this stage's results.
LEAF_RESULTS = $(BUILD)/results/asap7/kaituna_eis/leaf
LEAF_REPORTS = $(BUILD)/reports/asap7/kaituna_eis/leaf
LEAF_ORFS    = $(ORFS) FLOW_VARIANT=leaf DONT_USE_CELLS="$(DONT_USE)" EIS_ROUTE_LOCK=$(ROUTE_LOCK)

leaf: eco
	$(STAGE) leaf eco $(LEAF_RESULTS)/6_final.spef "" $(CONFIG) "$(DONT_USE)" \
	  $(addprefix flow/scripts/,clock_leaf_plan.tcl clock_leaf.tcl eco_route.tcl eco_drt.tcl) -- sh -c '\
	  rm -rf $(LEAF_RESULTS) $(LEAF_REPORTS) && mkdir -p $(LEAF_RESULTS) $(LEAF_REPORTS) && \
	  EIS_LEAF_DB=$(ECO_RESULTS)/6_final.odb EIS_LEAF_PLAN=$(LEAF_RESULTS)/clock_leaf.plan \
	  EIS_LEAF_SDC=$(ECO_RESULTS)/6_1_fill.sdc EIS_LEAF_SPEF=$(ECO_RESULTS)/6_final.spef \
	  EIS_LEAF_WIRES=$(LEAF_RESULTS)/long_wires.plan \
	    openroad -no_init -no_splash -exit flow/scripts/clock_leaf_plan.tcl > $(LEAF_REPORTS)/clock_leaf_plan.log && \
	  grep "^clock leaf\|^long wire" $(LEAF_REPORTS)/clock_leaf_plan.log && \
	  if [ -s $(LEAF_RESULTS)/clock_leaf.plan ] || [ -s $(LEAF_RESULTS)/long_wires.plan ]; then \
	    $(LEAF_ORFS) EIS_ECO_DB=../eco/6_1_fill.odb EIS_ECO_SDC=../eco/6_1_fill.sdc \
	      EIS_LEAF_PLAN=$(abspath $(LEAF_RESULTS))/clock_leaf.plan \
	      EIS_LEAF_WIRES=$(abspath $(LEAF_RESULTS))/long_wires.plan RUN_LOG_NAME_STEM=6_0_leaf \
	      run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_leaf.tcl && \
	    test -f $(LEAF_RESULTS)/6_1_fill.odb && \
	    $(LEAF_ORFS) do-6_report; \
	  else \
	    cp $(addprefix $(ECO_RESULTS)/,6_final.odb 6_1_fill.sdc 6_final.spef) $(LEAF_RESULTS)/; \
	  fi'

# PORT BUFFERS
# The closing stage puts a buffer in front of an early port register's clock pin, one a round
# while the register stays early, each judged on the tree of its round (flow/scripts/eco.tcl). A
# register behind two or more of them keeps only the first (flow/scripts/port_buffers_plan.tcl),
# and the trim's plan then holds it within the port limit. On revision A in r25, the two buffers of
# u_profile/g_stream[0].left_row[9][13] set it 31 ps after the other registers of its leaf, which
# were among the earliest of the design; the trim stopped on it at 68.3 ps, and its plan on the
# same data finds no skew under 66.1 ps with both buffers and 56.5 ps with the first alone. The
# register is joined to the first buffer's net, the rest removed and the touched nets routed
# again and extracted, in the flow variant ports. Where no register needs it, the clock leaf
# stage's database, extraction and constraints are taken as they are.
PORTS_RESULTS = $(BUILD)/results/asap7/kaituna_eis/ports
PORTS_REPORTS = $(BUILD)/reports/asap7/kaituna_eis/ports
PORTS_ORFS    = $(ORFS) FLOW_VARIANT=ports DONT_USE_CELLS="$(DONT_USE)" EIS_ROUTE_LOCK=$(ROUTE_LOCK)

ports: leaf
	$(STAGE) ports leaf $(PORTS_RESULTS)/6_final.spef "" $(CONFIG) "$(DONT_USE)" \
	  $(addprefix flow/scripts/,port_buffers_plan.tcl port_buffers.tcl eco_route.tcl eco_drt.tcl) -- sh -c '\
	  rm -rf $(PORTS_RESULTS) $(PORTS_REPORTS) && mkdir -p $(PORTS_RESULTS) $(PORTS_REPORTS) && \
	  EIS_PORTS_DB=$(LEAF_RESULTS)/6_final.odb EIS_PORTS_PLAN=$(PORTS_RESULTS)/port_buffers.plan \
	    openroad -no_init -no_splash -exit flow/scripts/port_buffers_plan.tcl > $(PORTS_REPORTS)/port_buffers_plan.log && \
	  grep "^port buffers" $(PORTS_REPORTS)/port_buffers_plan.log && \
	  if [ -s $(PORTS_RESULTS)/port_buffers.plan ]; then \
	    $(PORTS_ORFS) EIS_ECO_DB=../leaf/6_final.odb EIS_ECO_SDC=../leaf/6_1_fill.sdc \
	      EIS_PORTS_PLAN=$(abspath $(PORTS_RESULTS))/port_buffers.plan RUN_LOG_NAME_STEM=6_0_ports \
	      run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_buffers.tcl && \
	    test -f $(PORTS_RESULTS)/6_1_fill.odb && \
	    $(PORTS_ORFS) do-6_report; \
	  else \
	    cp $(addprefix $(LEAF_RESULTS)/,6_final.odb 6_1_fill.sdc 6_final.spef) $(PORTS_RESULTS)/; \
	  fi'

# CLOCK TRIM
# On the port buffer stage's database and extraction: clock cells swapped between threshold flavours
# by a plan over the whole tree and then greedy rounds while the register skew at typical falls,
# with no flavour over 59.5 ps of measured clock-pin slew, the slack that this costs mended by more
# swaps on the missing paths' own clock branches, and every corner and mode checked, clock-pin slew
# at typical too (flow/scripts/clock_trim.sh). With EIS_TRIM_PATH_BOUNDS (revision B) the plan and
# the greedy rounds also hold the setup and hold of the tight register paths. A swap keeps footprint and pins, so the routing stays, and the final
# report extracts it again and writes the GDS in the flow variant trim. Where a check fails, no swap
# is applied. Its database is the one that sign-off, the views and the own checks read. The
# flavours are SLVT, LVT and RVT, or those of EIS_TRIM_VT in the settings' CLOCK TRIM section, and
# the final report and GDS load each of them. Revision A took RVT from r26 on: on its r25 data the
# trim's plan finds no skew under 63.2 ps with SLVT and LVT alone, and 56.7 ps with RVT. EIS_TRIM_SLOW_LAUNCH there lets the repair give a launch
# register a slower flavour for hold (flow/scripts/clock_trim_repair.tcl). Both values are part of
# the stage's hash.
TRIM_RESULTS = $(BUILD)/results/asap7/kaituna_eis/trim
TRIM_REPORTS = $(BUILD)/reports/asap7/kaituna_eis/trim
TRIM_VT      = $(or $(shell sed -n 's/^export EIS_TRIM_VT *= *//p' $(CONFIG)),SLVT LVT RVT)
TRIM_SLOW_LAUNCH = $(shell sed -n 's/^export EIS_TRIM_SLOW_LAUNCH *= *//p' $(CONFIG))
TRIM_PATH_BOUNDS = $(shell sed -n 's/^export EIS_TRIM_PATH_BOUNDS *= *//p' $(CONFIG))
TRIM_ORFS    = $(ORFS) FLOW_VARIANT=trim DONT_USE_CELLS="$(DONT_USE)" ASAP7_USE_VT="LVT $(filter-out LVT,$(TRIM_VT))"

TRIM_FILES   = $(addprefix flow/scripts/,clock_trim.sh clock_trim_vt.tcl clock_trim_data.tcl clock_trim_paths.tcl clock_trim_plan.py \
                 clock_trim.tcl clock_trim_repair.tcl \
                 clock_trim_check.tcl clock_trim_apply.tcl cts_port_registers.tcl) \
               flow/constraints/eis_func.sdc flow/constraints/eis_shift.sdc

trim: ports
	$(STAGE) trim ports $(TRIM_RESULTS)/6_final.gds "CLOCK_TRIM" $(CONFIG) "$(TRIM_VT) $(TRIM_SLOW_LAUNCH)" $(TRIM_FILES) -- sh -c '\
	  EIS_TRIM_VT="$(TRIM_VT)" EIS_TRIM_SLOW_LAUNCH="$(TRIM_SLOW_LAUNCH)" EIS_TRIM_PATH_BOUNDS="$(TRIM_PATH_BOUNDS)" flow/scripts/clock_trim.sh $(abspath $(PORTS_RESULTS)) $(abspath $(TRIM_RESULTS)) \
	    $(abspath $(TRIM_REPORTS)) && \
	  $(TRIM_ORFS) do-6_report && \
	  $(TRIM_ORFS) do-gds'

# CLOCK DELAY (revision B, not in its flow)
# Run r22's trial for revision B's skew, kept for the record; since r23 the clock leaf stage and
# RVT in the trim bring the skew under the budget instead. This stage plans a BUFx2 in front of
# the early branches of the trimmed database
# (flow/scripts/clock_delay.sh), inserts them, routes the touched nets again and extracts, in the
# flow variant delay. Run r22 routed a first plan and trimmed again, and the skew fell only from
# 68.2 to 66.5 ps while hold at FF failed. A buffer moves its registers by 12 to 22 ps, and the 5%
# derates leave each register a band of only 16 ps, so the stage is left out of revision B's
# flow.
DELAY_RESULTS   = $(BUILD)/results/asap7/kaituna_eis/delay
DELAY_REPORTS   = $(BUILD)/reports/asap7/kaituna_eis/delay
DELAY_ORFS      = $(ORFS) FLOW_VARIANT=delay DONT_USE_CELLS="$(DONT_USE)" EIS_ROUTE_LOCK=$(ROUTE_LOCK)
DELAY_SETTINGS  = $(shell sed -n 's/^export \(EIS_DELAY_[A-Z_]*\) *= *\([^ ]*\) *$$/\1=\2/p' $(CONFIG))

delay: trim
	$(STAGE) delay trim $(DELAY_RESULTS)/6_final.odb "CLOCK_DELAY" $(CONFIG) "$(DONT_USE)" \
	  $(addprefix flow/scripts/,clock_delay.sh clock_delay_data.tcl clock_delay_plan.py clock_delay.tcl \
	    eco_route.tcl eco_drt.tcl set_rc.tcl) flow/constraints/eis_func.sdc -- sh -c '\
	  env $(DELAY_SETTINGS) flow/scripts/clock_delay.sh $(abspath $(TRIM_RESULTS))/6_1_fill.odb \
	    $(abspath $(PORTS_RESULTS))/6_final.spef $(abspath $(DELAY_RESULTS)) $(abspath $(DELAY_REPORTS)) && \
	  $(DELAY_ORFS) EIS_ECO_DB=../trim/6_1_fill.odb EIS_ECO_SDC=../trim/6_1_fill.sdc \
	    EIS_DELAY_PLAN=$(abspath $(DELAY_RESULTS))/clock_delay.plan RUN_LOG_NAME_STEM=6_0_delay \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_delay.tcl && \
	  test -f $(DELAY_RESULTS)/6_1_fill.odb && \
	  $(DELAY_ORFS) do-6_report'

# Routed layout picture from the final GDS, signal metals only.
layout-image: trim
	$(STAGE) layout-image trim $(TRIM_REPORTS)/6_final.png "" $(CONFIG) "" flow/scripts/layout_image.py -- \
	  klayout -zz -rd gds_file=$(TRIM_RESULTS)/6_final.gds -rd image_file=$(TRIM_REPORTS)/6_final.png \
	    -r flow/scripts/layout_image.py

# Clock report of the routed tree, with the register skew budget, and a copy with one leaf delayed
# by six buffers, on which it must fail.
CLOCK_RUN = EIS_CLOCK_DB=$(TRIM_RESULTS)/6_final.odb EIS_CLOCK_SPEF=$(TRIM_RESULTS)/6_final.spef \
            openroad -no_init -no_splash -exit scripts/clock_report.tcl
CLOCK_FAULT_LEAF = busiest

.PHONY: clock-report clock-report-fault

clock-report: trim
	$(CLOCK_RUN) > $(TRIM_REPORTS)/6_final_clocks.rpt; status=$$?; cat $(TRIM_REPORTS)/6_final_clocks.rpt; exit $$status

clock-report-fault: trim
	mkdir -p $(BUILD)/faults
	! EIS_CLOCK_CORNER=typical EIS_CLOCK_FAULT_LEAF=$(CLOCK_FAULT_LEAF) $(CLOCK_RUN) > $(BUILD)/faults/clock_report.log 2>&1
	grep -q "^FAIL typical clk_core register skew" $(BUILD)/faults/clock_report.log
	@echo "clock-report-fault: the skew budget failed on the delayed leaf, as it must"

# HAND-OFF VIEWS
# The LEF abstract and a Liberty model for each corner, each corner in an openroad session of its
# own, then read back by the views check. The hand-off folder collects them with the GDS, the
# netlist, the SPEF, the SDC of each mode and corner with the reference pins of this layout in
# place of sign-off's procedures (flow/scripts/handoff_sdc.sh, each read back and timed to the
# same worst slacks as the flow's constraints), and their checksums.
VIEWS_FILES = kaituna_eis.lef kaituna_eis_SS.lib kaituna_eis_TT.lib kaituna_eis_FF.lib
VIEWS_RUN   = EIS_VIEWS_DB=$(TRIM_RESULTS)/6_final.odb EIS_VIEWS_SPEF=$(TRIM_RESULTS)/6_final.spef \
              EIS_VIEWS_DIR=$(TRIM_RESULTS) \
              openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/scripts/views.tcl
VIEWS_FAULT = $(BUILD)/faults/views
HANDOFF     = $(BUILD)/handoff

.PHONY: views views-fault

views: trim
	$(STAGE) views trim $(TRIM_RESULTS)/kaituna_eis_FF.lib "" $(CONFIG) "" \
	  flow/scripts/views.tcl flow/constraints/eis_func.sdc -- sh -c '\
	  rm -f $(addprefix $(TRIM_RESULTS)/,$(VIEWS_FILES)) && \
	  EIS_VIEWS_CORNER=SS EIS_VIEWS_LEF=$(TRIM_RESULTS)/kaituna_eis.lef $(VIEWS_RUN) && \
	  EIS_VIEWS_CORNER=TT $(VIEWS_RUN) && \
	  EIS_VIEWS_CORNER=FF $(VIEWS_RUN)'
	@for file in $(VIEWS_FILES); do \
	  test -s $(TRIM_RESULTS)/$$file || { echo "views: $(TRIM_RESULTS)/$$file is missing or empty"; exit 1; }; \
	done
	EIS_VIEWS_DB=$(TRIM_RESULTS)/6_final.odb EIS_VIEWS_DIR=$(TRIM_RESULTS) openroad -no_init -no_splash -exit scripts/check_views.tcl
	$(STAGE) handoff-sdc views $(TRIM_RESULTS)/kaituna_eis_shift_FF.sdc "" $(CONFIG) "" \
	  $(addprefix flow/scripts/,handoff_sdc.sh handoff_sdc.tcl set_rc.tcl) flow/constraints/eis_func.sdc \
	  flow/constraints/eis_shift.sdc -- flow/scripts/handoff_sdc.sh $(TRIM_RESULTS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(TRIM_RESULTS)/6_final.gds $(HANDOFF)/kaituna_eis.gds
	cp $(TRIM_RESULTS)/6_final.v $(HANDOFF)/kaituna_eis.v
	cp $(TRIM_RESULTS)/6_final.spef $(HANDOFF)/kaituna_eis.spef
	cp $(addprefix $(TRIM_RESULTS)/,$(VIEWS_FILES)) $(HANDOFF)/
	cp $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TRIM_RESULTS)/kaituna_eis_$(mode)_$(corner).sdc)) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

# The typical functional hand-off SDC with its clk_core reference pin misspelt, and with the
# clk_ring reference pin in its place: its read-back must fail on both.
HANDOFF_FAULT = $(BUILD)/faults/handoff_sdc
.PHONY: handoff-sdc-fault
handoff-sdc-fault: views
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	sed '/^set core_clock /s|/CLK}|X/CLK}|' $(TRIM_RESULTS)/kaituna_eis_func_TT.sdc > $(HANDOFF_FAULT)/misspelt.sdc
	ring=$$(sed -n 's/^set ring_clock .*-reference_pin \[get_pins {\(.*\)}\]\]$$/\1/p' $(TRIM_RESULTS)/kaituna_eis_func_TT.sdc | sed 's/\\/\\\\/g'); \
	  test -n "$$ring" && sed "/^set core_clock /s|{.*}|{$$ring}|" $(TRIM_RESULTS)/kaituna_eis_func_TT.sdc > $(HANDOFF_FAULT)/ring_pin.sdc
	for fault in misspelt ring_pin; do \
	  ! cmp -s $(HANDOFF_FAULT)/$$fault.sdc $(TRIM_RESULTS)/kaituna_eis_func_TT.sdc || { echo "handoff-sdc-fault: $$fault changed nothing"; exit 1; }; \
	  ! EIS_HANDOFF_STEP=check EIS_HANDOFF_MODE=func EIS_HANDOFF_CORNER=TT EIS_HANDOFF_SDC=$(HANDOFF_FAULT)/$$fault.sdc \
	    EIS_HANDOFF_SLACK=$(TRIM_RESULTS)/handoff_sdc_func_TT.slack EIS_HANDOFF_DB=$(TRIM_RESULTS)/6_final.odb \
	    EIS_HANDOFF_SPEF=$(TRIM_RESULTS)/6_final.spef openroad -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl \
	    > $(HANDOFF_FAULT)/$$fault.log 2>&1 || { echo "handoff-sdc-fault: the read-back passed $$fault"; exit 1; }; \
	  grep -v "STA-1212" $(HANDOFF_FAULT)/$$fault.log | grep -m1 "Error" ; \
	done
	@echo "handoff-sdc-fault: the read-back failed on both faults"

# A pin taken out of the LEF and of the typical model, and the slow model renamed as the fast one:
# the views check must fail on all three.
views-fault: views
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	sed '/^  PIN noc_rready$$/,/^  END noc_rready$$/d' $(TRIM_RESULTS)/kaituna_eis.lef > $(VIEWS_FAULT)/kaituna_eis.lef
	cp $(TRIM_RESULTS)/kaituna_eis_SS.lib $(VIEWS_FAULT)/
	sed '/^    pin("isp_tvalid") {$$/,/^    }$$/d' $(TRIM_RESULTS)/kaituna_eis_TT.lib > $(VIEWS_FAULT)/kaituna_eis_TT.lib
	sed 's/kaituna_eis_SS/kaituna_eis_FF/' $(TRIM_RESULTS)/kaituna_eis_SS.lib > $(VIEWS_FAULT)/kaituna_eis_FF.lib
	! EIS_VIEWS_DB=$(TRIM_RESULTS)/6_final.odb EIS_VIEWS_DIR=$(VIEWS_FAULT) openroad -no_init -no_splash -exit \
	  scripts/check_views.tcl > $(VIEWS_FAULT)/check.log 2>&1
	grep -q "FAIL lef_pins" $(VIEWS_FAULT)/check.log
	grep -q "FAIL lib_pins_TT" $(VIEWS_FAULT)/check.log
	grep -q "FAIL corner_order" $(VIEWS_FAULT)/check.log
	@echo "views-fault: the check failed on all three faults"

# SIGN-OFF
# Revision A to GDS with the whole sign-off run, and revision B through global route beside it on
# its own 4 threads, with the project's own checks on both. Every step runs, and the target fails at
# the end if any of them failed. Revision B is built from revision A's netlist, so revision A's
# synthesis is finished before revision B starts, and neither run writes it again. Detailed routing
# takes about 40 GB, so revision B's routing and closing stage wait until revision A's are done.
FINAL  = build/eis_a/results/asap7/kaituna_eis/trim
FINAL_B = build/eis_b/results/asap7/kaituna_eis/trim
CHAINS = build/eis_a/results/asap7/kaituna_eis/base/scan_chains.txt
CHAINS_B = build/eis_b/results/asap7/kaituna_eis/base/scan_chains.txt
REVISION_B_MAKE = $(MAKE) --no-print-directory CONFIG=$(REVISION_B) BUILD=build/eis_b

signoff:
	@status=0; \
	run() { echo "== $$*"; "$$@" || { echo "== FAILED: $$*"; status=1; }; }; \
	run $(MAKE) --no-print-directory synth CONFIG=flow/eis_a.mk BUILD=build/eis_a; \
	mkdir -p build/eis_b; \
	rm -f build/eis_b/signoff.status; \
	if [ $$status = 0 ]; then \
	  ( $(REVISION_B_MAKE) grt check-floorplan image congestion > build/eis_b/signoff.log 2>&1; \
	    echo $$? > build/eis_b/signoff.status ) & \
	  revision_b=$$!; \
	else \
	  echo "revision A's synthesis failed, so revision B was not started" > build/eis_b/signoff.log; \
	  revision_b=; \
	fi; \
	run $(MAKE) --no-print-directory eco trim layout-image views views-fault CONFIG=flow/eis_a.mk BUILD=build/eis_a; \
	run signoff run signoff/eis_a.toml --out build/signoff/eis_a; \
	run env EIS_CHECK_DB=$(FINAL)/6_final.odb EIS_CHECK_SETTINGS=flow/eis_a.mk \
	  EIS_CHECK_CHAINS=$(CHAINS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; \
	run $(MAKE) --no-print-directory clock-report clock-report-fault CONFIG=flow/eis_a.mk BUILD=build/eis_a; \
	run scripts/scan_shift.sh $(FINAL)/6_final.odb $(CHAINS); \
	run $(MAKE) --no-print-directory pin-table-compare pin-table-fault; \
	run $(MAKE) --no-print-directory reset-x; \
	wait $$revision_b; \
	echo "== revision B: grt check-floorplan image congestion"; cat build/eis_b/signoff.log; \
	if [ "$$(cat build/eis_b/signoff.status 2>/dev/null)" = 0 ]; then \
	  run $(REVISION_B_MAKE) eco trim layout-image views views-fault; \
	  run signoff run signoff/eis_b.toml --out build/signoff/eis_b; \
	  run env EIS_CHECK_DB=$(FINAL_B)/6_final.odb EIS_CHECK_SETTINGS=flow/eis_b.mk \
	    EIS_CHECK_CHAINS=$(CHAINS_B) EIS_CHECK_REFERENCE_PINS=$(PIN_TABLE) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; \
	  run $(REVISION_B_MAKE) clock-report clock-report-fault; \
	  run scripts/scan_shift.sh $(FINAL_B)/6_final.odb $(CHAINS_B); \
	else \
	  echo "== FAILED: revision B through global route"; status=1; \
	fi; \
	echo "signoff: $$( [ $$status = 0 ] && echo all steps passed || echo some steps failed, see == FAILED above)"; \
	exit $$status

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)
