DESIGN := ldpc_decoder
THREADS ?= 8

# speed grade: empty for the block at 889 ps, or the name of a folder of constraints/ that
# holds the grade's grade.sdc (fast: 833 ps). A grade builds in a folder of its own, from the
# 889 ps synthesized netlist, and names its configurations and views after itself.
GRADE ?=

# outline: empty for the die with the eFuse keep-out, or the name of a derivative whose
# flow/outline_NAME.tcl sets its die, keep-out and macro row (rectangle). A derivative is laid
# out from the 889 ps synthesized netlist, in a folder of its own.
OUTLINE ?=
$(if $(and $(GRADE),$(OUTLINE)),$(error an outline is laid out at 889 ps: give GRADE or OUTLINE, not both))
OUTLINE_FILE := $(if $(OUTLINE),flow/outline_$(OUTLINE).tcl)
$(if $(OUTLINE),$(if $(wildcard $(OUTLINE_FILE)),,$(error outline '$(OUTLINE)': $(OUTLINE_FILE) is missing)))

# a trial of one of the outline's candidate macro rows, in a folder of its own
ROW ?=
export FLOW_ROW := $(ROW)

BASE_BUILD := build
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(OUTLINE),_$(OUTLINE))
BUILD := $(BASE_BUILD)$(if $(GRADE),/$(GRADE))$(if $(OUTLINE),/$(OUTLINE))$(if $(ROW),_row_$(ROW))
CONSTRAINTS := constraints$(if $(GRADE),/$(GRADE))
CONFIG := $(DESIGN)$(GRADE_SUFFIX)
VIEW := $(DESIGN)$(GRADE_SUFFIX)
RTL_DIR ?= rtl
$(if $(wildcard $(CONSTRAINTS)/grade.sdc),,$(error grade '$(GRADE)': $(CONSTRAINTS)/grade.sdc is missing))
grade_figure = $(shell sed -n 's/^set $(1) //p' $(CONSTRAINTS)/grade.sdc)
CORE_PERIOD_PS := $(call grade_figure,core_period)
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%g", $(CORE_PERIOD_PS) / 1000 }')

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_HEADERS = $(sort $(wildcard $(RTL_DIR)/*.svh))
FUNC_SDC = $(CONSTRAINTS)/func.sdc
# the integration SDC is no stage's input, since only the hand-off views read it
SDC_FILES = $(filter-out $(CONSTRAINTS)/integration.sdc,$(sort $(wildcard $(CONSTRAINTS)/*.sdc)))

SYNTH_DIR = $(BASE_BUILD)/synth
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_LOG = $(BASE_BUILD)/logs/1_synth.log

# The locked testbench stays as it is, and make writes the project's testbench, a patched
# copy of it, into the build. These names are set ahead of every rule, since make reads a
# rule's prerequisites where the rule stands.
BENCH = $(BASE_BUILD)/bench
BENCH_PATCH = tb/bench.patch

comma := ,
space := $(subst ,, )

include tools/tools.mk
include tools/activity.mk
include tools/eco.mk

FLOW_COMMON = flow/settings.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl) $(OUTLINE_FILE) flow/liberty.tcl flow/liberty_files.tcl \
    flow/lefs.tcl $(SDC_FILES) $(TOOL_FILES)
STAMP = python3 flow/stamp.py
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TIMING_COMMON = flow/corners.tcl flow/modes.tcl $(FLOW_COMMON)

.PHONY: all synth floorplan scan place cts groute droute gds image ci-flow equivalence early check-floorplan \
    check-messages summary scan-sim reset-sim check-floorplan-selftest signoff layout-checks check-clock-tree \
    check-hold-buffers check-hold-buffers-selftest check-vt-share check-routed-floorplan routed-image drc-seeds handoff check-handoff \
    check-handoff-selftest check-handoff-sdc check-handoff-sdc-selftest drc-seeds-recovered handoff-report release scan-sim-routed reset-sim-routed equivalence-routed equivalence-netlist \
    recover recover-gds check-vt-mix check-leakage recover-checks-selftest activity clean FORCE \
    synth-trial floorplan-only signoff-grade signoff-closed signoff-recovered bench-sources check-grade-pins check-grade-pins-selftest path-classes path-classes-routed net-cut locked-bench equivalence-recovered hold-compare check-release-lef
all: ci-flow

# stage inputs by content
$(STAMPS)/synth.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) $(FLOW_COMMON) -- $(RTL_DIR) $(TOOL_VERSIONS)
$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl $(PIN_ORDER) $(FLOW_COMMON)
$(STAMPS)/scan.sha256: $(RESULTS)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(RESULTS)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(STAMPS)/place.sha256: $(RESULTS)/2_scan.odb FORCE
	@$(STAMP) $@ $(RESULTS)/2_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl $(FLOW_COMMON)
$(STAMPS)/cts.sha256: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(RESULTS)/3_place.odb flow/cts.tcl flow/scan_order.tcl $(TIMING_COMMON)
$(STAMPS)/groute.sha256: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(RESULTS)/4_cts.odb flow/groute.tcl $(GROUTE_HOOKS) $(TIMING_COMMON)
$(STAMPS)/droute.sha256: $(RESULTS)/5_groute.odb FORCE
	@$(STAMP) $@ $(RESULTS)/5_groute.odb $(RESULTS)/5_groute.guide flow/droute.tcl $(ROUTE_HOOKS) $(TIMING_COMMON)
$(STAMPS)/gds.sha256: $(RESULTS)/6_route.odb FORCE
	@$(STAMP) $@ $(RESULTS)/6_route.def flow/stream_gds.py
$(STAMPS)/recover.sha256: $(RESULTS)/6_route.odb FORCE
	@$(STAMP) $@ $(RESULTS)/6_route.odb flow/recover.tcl $(TIMING_COMMON)
$(STAMPS)/recover_gds.sha256: $(RESULTS)/7_recover.odb FORCE
	@$(STAMP) $@ $(RESULTS)/7_recover.def flow/stream_gds.py

# synthesis
synth: $(SYNTH_NETLIST)
ifeq ($(GRADE)$(OUTLINE),)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(LOGS)
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_LOG))
	python3 flow/cell_mix.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/vt_mix.rpt
else
# A grade or an outline starts from the 889 ps netlist, which its own rule builds or finds current.
$(SYNTH_NETLIST): FORCE
	$(MAKE) --no-print-directory GRADE= OUTLINE= synth
endif

# a synthesis against the grade's period, used only to show its starting utilization in
# the frozen core: the floorplan stops on a netlist that fills more than start_utilization
SYNTH_TRIAL = $(BUILD)/synth_trial
synth-trial:
	@test -n "$(GRADE)" || { echo "synth-trial is for a speed grade: give GRADE"; exit 1; }
	rm -rf $(SYNTH_TRIAL) && mkdir -p $(SYNTH_TRIAL)/results $(SYNTH_TRIAL)/reports $(LOGS)
	$(call synthesize,$(SYNTH_TRIAL),$(LOGS)/1_synth_trial.log)
	python3 flow/cell_mix.py $(SYNTH_TRIAL)/$(DESIGN).v > $(SYNTH_TRIAL)/vt_mix.rpt
	$(MAKE) --no-print-directory floorplan-only RESULTS=$(SYNTH_TRIAL)/results REPORTS=$(SYNTH_TRIAL)/reports \
	    SYNTH_NETLIST=$(SYNTH_TRIAL)/$(DESIGN).v FLOORPLAN_LOG=$(LOGS)/2_floorplan_trial.log; status=$$?; \
	    grep -h "^floorplan:" $(LOGS)/2_floorplan_trial.log; exit $$status

FLOORPLAN_LOG ?= $(LOGS)/2_floorplan.log
floorplan-only:
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN_LOG))

# floorplan, macros, pins, keep-out, taps and power grid
floorplan: $(RESULTS)/1_floorplan.odb
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(call layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

# flops to scan flops
scan: $(RESULTS)/2_scan.odb
$(RESULTS)/2_scan.odb: $(STAMPS)/scan.sha256
	$(call layout,flow/scan_swap.tcl,$(LOGS)/3_scan.log)

# global placement, chain stitching and the placed reports
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(call layout,flow/place.tcl,$(LOGS)/4_place.log)
	python3 flow/cell_mix.py $(RESULTS)/3_place.v > $(REPORTS)/vt_mix.rpt

# clock tree, SRAM clocks on the register tree, repair at both corners
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(call layout,flow/cts.tcl,$(LOGS)/6_cts.log)

# global route, repair and antenna check
groute: $(RESULTS)/5_groute.odb
$(RESULTS)/5_groute.odb: $(STAMPS)/groute.sha256
	$(call layout,flow/groute.tcl,$(LOGS)/7_groute.log)

# detailed route, repair on extracted wires, fill and the final DEF
droute: $(RESULTS)/6_route.odb
$(RESULTS)/6_route.odb: $(STAMPS)/droute.sha256
	$(call layout,flow/droute.tcl,$(LOGS)/8_droute.log)

# GDS merge of a DEF with the cell layouts: $(1) DEF, $(2) GDS, $(3) log
define stream_gds
$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(1) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef \
        --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
    --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --allow-empty '^fakeram7_' --out $(2) > $(3) 2>&1
endef

# GDS of the final DEF
gds: $(RESULTS)/6_route.gds
$(RESULTS)/6_route.gds: $(STAMPS)/gds.sha256
	$(call stream_gds,$(RESULTS)/6_route.def,$@,$(LOGS)/9_gds.log)

# leakage recovery by threshold swaps on the closed layout, its GDS
recover: $(RESULTS)/7_recover.odb
$(RESULTS)/7_recover.odb: $(STAMPS)/recover.sha256
	$(call layout,flow/recover.tcl,$(LOGS)/12_recover.log)

recover-gds: $(RESULTS)/7_recover.gds
$(RESULTS)/7_recover.gds: $(STAMPS)/recover_gds.sha256
	$(call stream_gds,$(RESULTS)/7_recover.def,$@,$(LOGS)/13_recover_gds.log)

image: $(REPORTS)/placement.png
$(REPORTS)/placement.png: $(RESULTS)/3_place.odb flow/image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_FILE=$(REPORTS)/placement_full.png \
	    openroad -no_splash -exit flow/image.tcl > $(LOGS)/5_image.log 2>&1
	convert $(REPORTS)/placement_full.png -resize 1000x -colors 32 $@
	test -s $@

routed-image: $(REPORTS)/routed.png
$(REPORTS)/routed.png: $(RESULTS)/6_route.odb flow/image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_ROUTED=1 IMAGE_DEF=$(RESULTS)/6_route.def IMAGE_FILE=$(REPORTS)/routed_full.png \
	    openroad -no_splash -exit flow/image.tcl > $(LOGS)/11_image.log 2>&1
	convert $(REPORTS)/routed_full.png -resize 1000x -colors 32 $@
	test -s $@

check-messages: $(RESULTS)/3_place.odb
	$(call check_messages,$(SYNTH_LOG) $(LOGS)/2_floorplan.log $(LOGS)/3_scan.log $(LOGS)/4_place.log \
	    $(REPORTS)/check_setup.rpt)

FLOW_SETTINGS = flow/settings.tcl $(OUTLINE_FILE)
check_floorplan = python3 flow/check_floorplan.py --def $(1) --settings $(FLOW_SETTINGS) \
    --chains $(REPORTS)/scan_chains.rpt --netlist $(RESULTS)/3_place.v --start-netlist $(SYNTH_NETLIST)
check-floorplan: $(RESULTS)/3_place.odb
	$(call check_floorplan,$(RESULTS)/3_place.def)

# the floorplan check must fail on a macro turned away from its channel, on another die, on
# a keep-out that the outline does not have or a blockage missing from the one it has, and
# on a pin moved from its kept place
FLIPPED_MACRO = u_slot0.u_decision.u_macro
WIDER_DIE = $(shell awk 'BEGIN { printf "%.3f x %.3f", $(DIE_WIDTH) + 0.54, $(DIE_HEIGHT) }')
check-floorplan-selftest: $(RESULTS)/3_place.odb
	mkdir -p $(BUILD)/selftest
	awk '$$1 == "-" && $$2 == "$(FLIPPED_MACRO)" { $$(NF - 1) = ($$(NF - 1) == "FN" ? "N" : "FN") } { print }' \
	    $(RESULTS)/3_place.def > $(BUILD)/selftest/flipped.def
	! cmp -s $(RESULTS)/3_place.def $(BUILD)/selftest/flipped.def
	! $(call check_floorplan,$(BUILD)/selftest/flipped.def) > $(BUILD)/selftest/flipped.log 2>&1
	grep -q "MISS  macros: $(FLIPPED_MACRO) faces its channel" $(BUILD)/selftest/flipped.log
	awk '$$1 == "DIEAREA" { $$7 += 540 } { print }' $(RESULTS)/3_place.def > $(BUILD)/selftest/wider.def
	! cmp -s $(RESULTS)/3_place.def $(BUILD)/selftest/wider.def
	! $(call check_floorplan,$(BUILD)/selftest/wider.def) > $(BUILD)/selftest/wider.log 2>&1
	grep -q "MISS  outline: die $(WIDER_DIE) um, frozen at $(DIE_WIDTH) x $(DIE_HEIGHT) um" $(BUILD)/selftest/wider.log
	python3 flow/check_floorplan.py --toggle-keepout $(RESULTS)/3_place.def --settings $(FLOW_SETTINGS) \
	    > $(BUILD)/selftest/keepout.def
	! cmp -s $(RESULTS)/3_place.def $(BUILD)/selftest/keepout.def
	! $(call check_floorplan,$(BUILD)/selftest/keepout.def) > $(BUILD)/selftest/keepout.log 2>&1
	grep -q "MISS  keep-out: " $(BUILD)/selftest/keepout.log
	$(if $(PIN_PLACES),awk '$$1 == "-" && $$2 == "apb_clk" { moved = 1 } \
	    moved && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 += 48; moved = 0 } { print }' \
	    $(RESULTS)/3_place.def > $(BUILD)/selftest/moved_place.def)
	$(if $(PIN_PLACES),! cmp -s $(RESULTS)/3_place.def $(BUILD)/selftest/moved_place.def)
	$(if $(PIN_PLACES),! $(call check_floorplan,$(BUILD)/selftest/moved_place.def) > $(BUILD)/selftest/moved_place.log 2>&1)
	$(if $(PIN_PLACES),grep -q "MISS  pins: .* 1 moved \['apb_clk'\]" $(BUILD)/selftest/moved_place.log)

# worst setup paths by class at SS: placed with ideal clocks, and routed on the flow's extraction
path-classes: $(RESULTS)/3_place.odb flow/path_classes.tcl
	env CLASS_DB=$(RESULTS)/3_place.odb CLASS_SPEF=none CLASS_REPORT=$(REPORTS)/path_classes_placed.rpt \
	    $(call layout,flow/path_classes.tcl,$(LOGS)/5_path_classes.log) || { tail -5 $(LOGS)/5_path_classes.log; exit 1; }
	cat $(REPORTS)/path_classes_placed.rpt

path-classes-routed: $(RESULTS)/6_route.spef flow/path_classes.tcl
	env CLASS_DB=$(RESULTS)/6_route.odb CLASS_SPEF=$(RESULTS)/6_route.spef CLASS_REPORT=$(REPORTS)/path_classes_routed.rpt \
	    $(call layout,flow/path_classes.tcl,$(LOGS)/11_path_classes.log) || { tail -5 $(LOGS)/11_path_classes.log; exit 1; }
	cat $(REPORTS)/path_classes_routed.rpt

# the flow's hold slack at FF against the sign-off's, endpoint by endpoint, on the closed layout
HOLD_SIGNOFF_TABLE = $(BASE_BUILD)/signoff/$(CONFIG)/timing/func/FF/sta.tsv
hold-compare: $(RESULTS)/6_route.odb flow/hold_ends.tcl flow/corner_session.tcl flow/hold_compare.py
	test -s $(HOLD_SIGNOFF_TABLE) || { echo "no sign-off timing table $(HOLD_SIGNOFF_TABLE): run the sign-off first"; exit 1; }
	env HOLD_DB=$(RESULTS)/6_route.odb HOLD_CORNER=FF HOLD_TABLE=$(REPORTS)/hold_ends_FF.txt \
	    $(call layout,flow/hold_ends.tcl,$(LOGS)/11_hold_ends.log) || { tail -5 $(LOGS)/11_hold_ends.log; exit 1; }
	python3 flow/hold_compare.py --flow $(REPORTS)/hold_ends_FF.txt --signoff $(HOLD_SIGNOFF_TABLE) \
	    > $(REPORTS)/hold_compare.rpt; status=$$?; cat $(REPORTS)/hold_compare.rpt; exit $$status

# nets across the band at each macro column, to compare macro rows at placement, and at the
# middle of release 1.0's overflow band east of its second channel (x 140 to 152 um)
NET_CUT_X = 146.0
net-cut: $(RESULTS)/3_place.odb flow/net_cut.tcl
	env CUT_DB=$(RESULTS)/3_place.odb CUT_REPORT=$(REPORTS)/net_cut.rpt CUT_X=$(NET_CUT_X) \
	    $(call layout,flow/net_cut.tcl,$(LOGS)/5_net_cut.log) || { tail -5 $(LOGS)/5_net_cut.log; exit 1; }
	cat $(REPORTS)/net_cut.rpt

summary: $(RESULTS)/3_place.odb
	python3 flow/summarize.py $(REPORTS) $(SYNTH_DIR) $(LOGS)/4_place.log | tee $(REPORTS)/summary.txt

ci-flow: check-messages check-floorplan image summary

# equivalence of the placed and stitched netlist with the RTL
equivalence: $(BUILD)/equivalence/run.log
$(BUILD)/equivalence/run.log: $(RESULTS)/3_place.odb
	$(call equivalence,$(RESULTS)/3_place.v)

# the routed netlist too, since the chains are cut and made again after the tree
equivalence-routed: $(RESULTS)/6_route.odb
	$(MAKE) --no-print-directory equivalence-netlist EQUIV_NETLIST=$(RESULTS)/6_route.v \
	    EQUIV_DIR=$(realpath $(BUILD))/equivalence_routed

# and the recovered one, from which the views are made
equivalence-recovered: $(RESULTS)/7_recover.odb
	$(MAKE) --no-print-directory equivalence-netlist EQUIV_NETLIST=$(RESULTS)/7_recover.v \
	    EQUIV_DIR=$(realpath $(BUILD))/equivalence_recovered

equivalence-netlist:
	test -n "$(EQUIV_NETLIST)"
	$(call equivalence,$(EQUIV_NETLIST))

# constraints and taps before routing, by the sign-off tool
early: $(RESULTS)/3_place.odb $(BENCH)/sources.sha256
	test -f signoff/$(CONFIG).toml || { echo "signoff/$(CONFIG).toml is missing"; exit 1; }
	signoff run signoff/$(CONFIG).toml --early $(RESULTS)/3_place.def --out $(BUILD)/early

# gate-level and reset simulation
DFT = $(BUILD)/dft
PLACED_NETLIST ?= $(RESULTS)/3_place.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.rpt
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v empty.v)
SRAM_MODEL = tb/models/fakeram7_64x256.sv

$(RESULTS)/3_place.v $(REPORTS)/scan_chains.rpt: $(RESULTS)/3_place.odb ;

# the kit has Verilog models of its RVT cells only, so LVT and SLVT cells are renamed
# to their RVT twins, which have the same function
$(DFT)/placed_sim.v: $(PLACED_NETLIST)
	mkdir -p $(DFT)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

# shift through every chain
scan-sim: $(DFT)/placed_sim.v $(SCAN_CHAINS)
	python3 tests/scan/scan_shift.py stimulus --chains $(SCAN_CHAINS) --netlist $(PLACED_NETLIST) --out $(DFT)/scan
	$(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $< $(CELL_MODELS) $(SRAM_MODEL),\
	    +stimulus=$(DFT)/scan/stimulus.hex +response=$(DFT)/scan/response.txt,$(DFT)/scan/sim.log)
	python3 tests/scan/scan_shift.py compare --out $(DFT)/scan

# known control outputs after each reset, on the RTL and the placed netlist, at the grade's period
RESET_ARGS ?= +core_period_ps=$(CORE_PERIOD_PS)

reset-sim: $(DFT)/placed_sim.v
	mkdir -p $(DFT)/reset
	$(call simulate,reset_tb,tests/reset/reset_tb.sv $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODEL),$(RESET_ARGS),$(DFT)/reset/rtl.log)
	grep -h "^reset_tb" $(DFT)/reset/rtl.log && grep -q "^reset_tb: PASS" $(DFT)/reset/rtl.log
	$(call simulate,reset_tb,tests/reset/reset_tb.sv $< $(CELL_MODELS) $(SRAM_MODEL),$(RESET_ARGS),$(DFT)/reset/placed.log)
	grep -h "^reset_tb" $(DFT)/reset/placed.log && grep -q "^reset_tb: PASS" $(DFT)/reset/placed.log

# the chains are ordered anew after the clock tree, so the routed netlist is simulated too
scan-sim-routed reset-sim-routed: %-routed: $(RESULTS)/6_route.odb
	$(MAKE) --no-print-directory $* PLACED_NETLIST=$(RESULTS)/6_route.v DFT=$(BUILD)/dft_routed

# own checks of the routed block
CLOCK_SLEW_PS = 60
CLOCK_SKEW_SHARE = 0.1
HOLD_BUFFER_PLAN = 11000
SLVT_PERCENT = 25

check-clock-tree: $(RESULTS)/6_route.odb
	env CHECK_DB=$(RESULTS)/6_route.odb CHECK_CLOCK_SLEW=$(CLOCK_SLEW_PS) CHECK_SKEW_SHARE=$(CLOCK_SKEW_SHARE) \
	    $(call layout,flow/check_clock_tree.tcl,$(LOGS)/10_clock_tree.log) || { tail -1 $(LOGS)/10_clock_tree.log; exit 1; }

check-hold-buffers: $(RESULTS)/6_route.odb
	python3 flow/check_hold_buffers.py --def $(RESULTS)/6_route.def --netlist $(RESULTS)/6_route.v \
	    --max-buffers $(HOLD_BUFFER_PLAN) > $(REPORTS)/hold_buffers.rpt; status=$$?; cat $(REPORTS)/hold_buffers.rpt; exit $$status

# the hold buffer check must fail on a hold buffer cut from its driver
check-hold-buffers-selftest: $(RESULTS)/6_route.odb
	mkdir -p $(BUILD)/selftest
	sed -E '0,/(HB[0-9]xp67_ASAP7_75t_[A-Z]+ hold[0-9]+ \(\.A\()[^)]+\)/s//\1loose_net)/' \
	    $(RESULTS)/6_route.v > $(BUILD)/selftest/loose_hold.v
	! cmp -s $(RESULTS)/6_route.v $(BUILD)/selftest/loose_hold.v
	! python3 flow/check_hold_buffers.py --def $(RESULTS)/6_route.def --netlist $(BUILD)/selftest/loose_hold.v \
	    --max-buffers $(HOLD_BUFFER_PLAN) > $(BUILD)/selftest/loose_hold.log 2>&1
	grep "MISS  .* hold buffers with no driver or no load" $(BUILD)/selftest/loose_hold.log

check-vt-share: $(RESULTS)/6_route.odb
	python3 flow/check_vt_share.py $(RESULTS)/6_route.v --max-slvt $(SLVT_PERCENT) > $(REPORTS)/vt_share.rpt; \
	    status=$$?; cat $(REPORTS)/vt_share.rpt; exit $$status

# own checks of the recovered block
RVT_PERCENT = 35
POWER = $(BUILD)/power
BENCH_FILES = tb/models/fakeram7_64x256.sv tb/ldpc_tb_pkg.sv tb/ldpc_decoder_tb.sv

$(RESULTS)/7_recover.v $(RESULTS)/7_recover.def $(RESULTS)/7_recover_TT.spef $(RESULTS)/6_route.spef: \
    $(RESULTS)/7_recover.odb ;

check-vt-mix: $(RESULTS)/7_recover.v
	python3 flow/check_vt_share.py $(RESULTS)/7_recover.v --max-slvt $(SLVT_PERCENT) --min-rvt $(RVT_PERCENT) \
	    > $(REPORTS)/vt_mix_recovered.rpt; status=$$?; cat $(REPORTS)/vt_mix_recovered.rpt; exit $$status

# activity of the testbench's workload run on the closed netlist at the grade's period; a swap
# between flavours renames nothing, so the one file serves the closed and the recovered layout
activity: $(POWER)/workload.saif
$(POWER)/workload.saif: $(RESULTS)/6_route.odb tests/power/workload_dump.sv tools/activity.mk $(BENCH_FILES)
	mkdir -p $(POWER)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(RESULTS)/6_route.v > $(POWER)/closed_sim.v
	$(call workload_activity,$(POWER),$(BENCH_FILES) $(POWER)/closed_sim.v $(CELL_MODELS) tests/power/workload_dump.sv,\
	    +test=workload +period_ns=$(CORE_PERIOD_NS) +saif=$@,$(POWER)/workload.log)

# power of one layout at TT on that activity: $(1) database, $(2) parasitics, $(3) report
define leakage_report
env LEAKAGE_DB=$(1) LEAKAGE_SPEF=$(2) LEAKAGE_SAIF=$(POWER)/workload.saif LEAKAGE_SCOPE=ldpc_decoder_tb/dut \
    LEAKAGE_REPORT=$(3) $(call layout,flow/leakage.tcl,$(LOGS)/$(notdir $(basename $(3))).log)
endef

check-leakage: $(POWER)/workload.saif $(RESULTS)/7_recover_TT.spef
	$(call leakage_report,$(RESULTS)/6_route.odb,$(RESULTS)/6_route.spef,$(REPORTS)/leakage_closed.rpt)
	$(call leakage_report,$(RESULTS)/7_recover.odb,$(RESULTS)/7_recover_TT.spef,$(REPORTS)/leakage_recovered.rpt)
	python3 flow/check_leakage.py $(REPORTS)/leakage_closed.rpt $(REPORTS)/leakage_recovered.rpt \
	    > $(REPORTS)/leakage.rpt; status=$$?; cat $(REPORTS)/leakage.rpt; exit $$status

# each check of the recovered block must fail on a bad copy of its input
recover-checks-selftest: $(RESULTS)/7_recover.v
	mkdir -p $(BUILD)/selftest
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_L /' $(RESULTS)/7_recover.v > $(BUILD)/selftest/no_rvt.v
	! python3 flow/check_vt_share.py $(BUILD)/selftest/no_rvt.v --max-slvt $(SLVT_PERCENT) --min-rvt $(RVT_PERCENT) \
	    > $(BUILD)/selftest/no_rvt.log 2>&1
	grep "MISS  RVT" $(BUILD)/selftest/no_rvt.log
	test -s $(REPORTS)/leakage_closed.rpt || { echo "run make check-leakage first"; exit 1; }
	! python3 flow/check_leakage.py $(REPORTS)/leakage_closed.rpt $(REPORTS)/leakage_closed.rpt \
	    > $(BUILD)/selftest/same_layout.log 2>&1
	grep "MISS  standard-cell leakage" $(BUILD)/selftest/same_layout.log
	sed '/^activity /d' $(REPORTS)/leakage_recovered.rpt > $(BUILD)/selftest/no_activity.rpt
	! python3 flow/check_leakage.py $(REPORTS)/leakage_closed.rpt $(BUILD)/selftest/no_activity.rpt \
	    > $(BUILD)/selftest/no_activity.log 2>&1
	grep "MISS  recovered: no activity" $(BUILD)/selftest/no_activity.log

# a grade keeps release 1.0's outline and pins: its routed die and pins against 1.0's
BASE_ROUTED_DEF = $(BASE_BUILD)/results/6_route.def
$(BASE_ROUTED_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= droute

check-grade-pins: $(RESULTS)/6_route.odb $(BASE_ROUTED_DEF)
	@test -n "$(GRADE)" || { echo "check-grade-pins is for a speed grade: give GRADE"; exit 1; }
	python3 flow/check_handoff.py same-pins --reference $(BASE_ROUTED_DEF) --def $(RESULTS)/6_route.def \
	    > $(REPORTS)/grade_pins.rpt; status=$$?; cat $(REPORTS)/grade_pins.rpt; exit $$status

# it must fail on a pin moved by one track
check-grade-pins-selftest: $(RESULTS)/6_route.odb $(BASE_ROUTED_DEF)
	mkdir -p $(BUILD)/selftest
	awk '$$1 == "-" && $$2 == "apb_clk" { moved = 1 } moved && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 += 48; moved = 0 } \
	    { print }' $(RESULTS)/6_route.def > $(BUILD)/selftest/moved_pin.def
	! cmp -s $(RESULTS)/6_route.def $(BUILD)/selftest/moved_pin.def
	! python3 flow/check_handoff.py same-pins --reference $(BASE_ROUTED_DEF) --def $(BUILD)/selftest/moved_pin.def \
	    > $(BUILD)/selftest/moved_pin.log 2>&1
	grep "MISS  pins: pin apb_clk shapes differ" $(BUILD)/selftest/moved_pin.log

check-routed-floorplan: $(RESULTS)/6_route.odb
	python3 flow/check_floorplan.py --routed --def $(RESULTS)/6_route.def --settings $(FLOW_SETTINGS) \
	    --chains $(REPORTS)/scan_chains.rpt --netlist $(RESULTS)/6_route.v --start-netlist $(SYNTH_NETLIST) \
	    > $(REPORTS)/routed_floorplan.rpt; status=$$?; grep -E "MISS|passed" $(REPORTS)/routed_floorplan.rpt; exit $$status

# every own check runs, and any miss fails the target
layout-checks: $(RESULTS)/6_route.gds
	status=0; \
	for check in check-clock-tree check-hold-buffers check-vt-share check-routed-floorplan; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; exit $$status

# the sign-off's DRC samples 90 of the die's 450 windows, so other seeds check more of it
DRC_SEEDS ?= 2 3 4 5 6
DRC_JOBS ?= 4

# $(1) the configuration's name, $(2) the folder prefix of the seeds' runs, $(3) the report
define drc_seeds
mkdir -p $(LOGS) $(REPORTS)
for seed in $(DRC_SEEDS); do \
    signoff run signoff/$(1).toml --only drc --seed $$seed -j $(DRC_JOBS) --out $(BUILD)/$(2)$$seed \
        > $(LOGS)/$(2)$$seed.log 2>&1 & \
done; \
wait; status=0; \
for seed in $(DRC_SEEDS); do echo "seed $$seed: $$(tail -1 $(LOGS)/$(2)$$seed.log | cut -c1-60)"; \
    grep -q "^PASS  drc" $(LOGS)/$(2)$$seed.log || status=1; done; exit $$status
$(KLAYOUT_PYTHON) flow/drc_windows.py --width $(DIE_WIDTH) --height $(DIE_HEIGHT) \
    --def $(RESULTS)/6_route.def --macro $(MACRO) --macro-lef $(PLATFORM_DIR)/lef/$(MACRO).lef \
    $(if $(filter 0 0.0 0.000,$(call setting,keepout_side)),--no-keepout,--keepout $(DIE_WIDTH_MINUS_KEEPOUT) \
        $(DIE_HEIGHT_MINUS_KEEPOUT) $(DIE_WIDTH) $(DIE_HEIGHT)) \
    $(BASE_BUILD)/signoff/$(1)/drc $(foreach seed,$(DRC_SEEDS),$(BUILD)/$(2)$(seed)/drc) > $(REPORTS)/$(3).rpt; \
    status=$$?; cat $(REPORTS)/$(3).rpt; exit $$status
endef
setting = $(shell sed -n 's/^set $(1) //p' $(FLOW_SETTINGS) | tail -1)
# the pin order that an outline's floorplan keeps, and that its floorplan check compares
PIN_ORDER = $(addprefix flow/,$(filter-out "",$(call setting,pin_order_file) $(call setting,pin_place_file)))
PIN_PLACES = $(filter-out "",$(call setting,pin_place_file))
DIE_WIDTH = $(call setting,die_width)
DIE_HEIGHT = $(call setting,die_height)
MACRO = $(call setting,macro_master)
DIE_WIDTH_MINUS_KEEPOUT = $(shell awk 'BEGIN { printf "%.3f", $(DIE_WIDTH) - $(call setting,keepout_side) }')
DIE_HEIGHT_MINUS_KEEPOUT = $(shell awk 'BEGIN { printf "%.3f", $(DIE_HEIGHT) - $(call setting,keepout_side) }')

drc-seeds: $(RESULTS)/6_route.gds
	$(call drc_seeds,$(CONFIG),drc_seed,drc_windows)

# the same draws on the recovered layout, whose swaps change the threshold-voltage layers
drc-seeds-recovered: $(RESULTS)/7_recover.gds
	$(call drc_seeds,$(CONFIG)_recovered,drc_rec_seed,drc_windows_recovered)

# both layouts: each whole sign-off must end SIGNOFF PASS, and every own check must pass
CLOSED_CHECKS = layout-checks check-hold-buffers-selftest check-floorplan check-floorplan-selftest equivalence \
    equivalence-routed scan-sim-routed reset-sim-routed locked-bench drc-seeds
RECOVERED_CHECKS = check-vt-mix check-leakage recover-checks-selftest equivalence-recovered handoff \
    check-handoff-selftest check-handoff-sdc-selftest check-release-lef drc-seeds-recovered

define whole_signoff
signoff run $(1) > $(LOGS)/$(2).log 2>&1; grep -E "^(PASS|FAIL|OPEN|N/A) " $(LOGS)/$(2).log; tail -1 $(LOGS)/$(2).log; \
    tail -1 $(LOGS)/$(2).log | grep -q "^SIGNOFF PASS"
endef

# make signoff signs off the block at 889 ps and every speed grade, each in a make of its own
GRADES = fast

ifeq ($(GRADE)$(OUTLINE),)
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || { echo "grade $$grade failed"; status=1; }; \
	done; exit $$status
else ifneq ($(GRADE),)
signoff: signoff-grade
# A grade keeps the outline and pins of the block at 889 ps. Its DRC is the sign-off's own draw
# of 90 windows on each layout; make GRADE=fast drc-seeds and drc-seeds-recovered draw more.
CLOSED_CHECKS := $(filter-out drc-seeds,$(CLOSED_CHECKS)) check-grade-pins check-grade-pins-selftest
RECOVERED_CHECKS := $(filter-out drc-seeds-recovered,$(RECOVERED_CHECKS))
else
signoff: signoff-grade
# An outline has a die and pins of its own. Its DRC in make signoff is the sign-off's own draw
# on each layout; make OUTLINE=rectangle drc-seeds-recovered draws more on the hand-off GDS.
CLOSED_CHECKS := $(filter-out drc-seeds,$(CLOSED_CHECKS))
RECOVERED_CHECKS := $(filter-out drc-seeds-recovered check-release-lef,$(RECOVERED_CHECKS))
endif

# one layout's whole sign-off and then its own checks; every check runs, and any miss fails
define signoff_layout
status=0; \
$(call whole_signoff,signoff/$(CONFIG)$(1).toml,$(2)) || status=1; \
for check in $(3); do \
    $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
done; exit $$status
endef

LAYOUTS = closed recovered
signoff-grade: $(RESULTS)/6_route.gds $(RESULTS)/7_recover.gds $(BENCH)/sources.sha256
	status=0; \
	for layout in $(LAYOUTS); do \
	    $(MAKE) --no-print-directory signoff-$$layout || status=1; \
	done; exit $$status

signoff-closed: $(RESULTS)/6_route.gds $(BENCH)/sources.sha256
	$(call signoff_layout,,signoff_closed,$(CLOSED_CHECKS))

signoff-recovered: $(RESULTS)/7_recover.gds $(BENCH)/sources.sha256
	$(call signoff_layout,_recovered,signoff_recovered,$(RECOVERED_CHECKS))

# the release bars on the recovered layout, whose views are handed off, after make signoff
release: $(RESULTS)/7_recover.gds $(BENCH)/sources.sha256
	signoff run signoff/$(CONFIG)_recovered.toml --release --out $(BUILD)/release

# the project's testbench, the locked one with its patch applied, named at the top
bench-sources: $(BENCH)/sources.sha256
$(BENCH)/sources.sha256: FORCE
	@$(STAMP) $(BENCH)/sources.next $(wildcard tb/*.sv tb/models/*) $(BENCH_PATCH)
	@if ! cmp -s $(BENCH)/sources.next $@ || ! test -d $(BENCH)/tb; then \
	    rm -rf $(BENCH)/tb && mkdir -p $(BENCH) && cp -r tb $(BENCH)/tb && \
	    patch -s -p1 -d $(BENCH) --no-backup-if-mismatch < $(BENCH_PATCH) && \
	    mv $(BENCH)/sources.next $@ && echo "bench-sources: the project's testbench in $(BENCH)/tb"; \
	else rm -f $(BENCH)/sources.next; fi

# The locked testbench on the RTL. Every run must pass but those listed with the error lines
# that they print, and a listed run must still print them.
LOCKED_BENCH = $(BUILD)/locked_bench
LOCKED_BENCH_MISSES = tb/locked_bench_misses.txt
locked-bench: $(LOCKED_BENCH_MISSES)
	mkdir -p $(LOCKED_BENCH)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(LOCKED_BENCH).runs
	$(call bench_runs,$(LOCKED_BENCH),$(RTL_DIR),$(RTL_FILES) $(CELL_MODELS) $(SRAM_MODEL) $(BENCH_FILES),\
	    $(LOCKED_BENCH).runs,$(CORE_PERIOD_NS))
	status=0; number=0; while read -r plusargs; do number=$$((number + 1)); log=$(LOCKED_BENCH)/run_$$number.log; \
	    verdict=$$(grep -h -m 1 "^BENCH " $$log | cut -c1-200); echo "$$plusargs: $$verdict"; \
	    awk -F '\t' -v run="$$plusargs" '$$1 == run { print $$2 }' $(LOCKED_BENCH_MISSES) > $(LOCKED_BENCH)/listed.txt; \
	    if [ -s $(LOCKED_BENCH)/listed.txt ]; then \
	        while read -r line; do grep -qF -- "$$line" $$log && echo "listed miss  $$plusargs: $$line" \
	            || { echo "MISS  $$plusargs no longer prints: $$line"; status=1; }; done < $(LOCKED_BENCH)/listed.txt; \
	        grep -q "^BENCH FAIL" $$log || { echo "MISS  $$plusargs is listed but did not fail"; status=1; }; \
	    else \
	        grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log || { echo "MISS  $$plusargs fails on the RTL"; status=1; }; \
	    fi; \
	done < $(LOCKED_BENCH).runs; exit $$status

# hand-off views of the final layout
HANDOFF_STAGE ?= 7_recover
# a chip holds both outlines, so an outline's macro, cell and module take the view's name
VIEW_CELL = $(if $(OUTLINE),$(VIEW),$(DESIGN))
HANDOFF = $(BUILD)/handoff
HANDOFF_DB = $(RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS ?= 4
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(VIEW),.gds .lef .v) \
    $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF)/$(VIEW)_$(corner),.lib .spef .sdc) \
        $(addprefix $(HANDOFF)/$(VIEW)_shift_$(corner),.lib .sdc))
HANDOFF_INPUTS = $(HANDOFF_DB) flow/settings.tcl flow/liberty_files.tcl $(CONSTRAINTS)/derates.sdc $(CONSTRAINTS)/grade.sdc \
    flow/handoff.tcl

HANDOFF_REPORT = $(HANDOFF)/$(VIEW)_vt_leakage.rpt
handoff: $(HANDOFF_VIEWS) handoff-report check-handoff check-handoff-sdc

# the Vt mix of both layouts and the leakage before and after on one workload, which go
# with the views; each part is an own check's report and fails with it
handoff-report: check-vt-share check-vt-mix check-leakage
	mkdir -p $(HANDOFF)
	{ echo "Vt mix and leakage of $(DESIGN)$(if $(GRADE), (speed grade $(GRADE)),)$(if $(OUTLINE), ($(OUTLINE) outline),) at $(CORE_PERIOD_PS) ps, written by make handoff"; \
	  echo "from the reports of"; \
	  echo "check-vt-share, check-vt-mix and check-leakage"; echo; \
	  echo "Vt mix of the closed layout (6_route), cells by flavour"; cat $(REPORTS)/vt_share.rpt; echo; \
	  echo "Vt mix of the recovered layout (7_recover), from which the views are made"; cat $(REPORTS)/vt_mix_recovered.rpt; echo; \
	  echo "Leakage and power at TT on the workload's activity, closed and recovered"; cat $(REPORTS)/leakage.rpt; \
	} > $(HANDOFF_REPORT)

$(HANDOFF)/$(VIEW).gds: $(RESULTS)/$(HANDOFF_STAGE).gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(VIEW).lef $(HANDOFF)/$(VIEW).v &: $(HANDOFF_DB) flow/abstract.tcl
	mkdir -p $(HANDOFF) $(LOGS)
	env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$(VIEW) HANDOFF_CELL=$(VIEW_CELL) \
	    $(call layout,flow/abstract.tcl,$(LOGS)/12_abstract.log)

# The hand-off LEF must equal release 1.0's, which releases 1.1 and 1.2 kept. The abstract
# holds only the outline and the pins, so its sum shows any pin moved.
RELEASE_LEF_SUM = runs/release_lef.sha256
check-release-lef: $(HANDOFF)/$(VIEW).lef
	sed 's|  .*|  $(HANDOFF)/$(VIEW).lef|' $(RELEASE_LEF_SUM) | sha256sum --strict -c
	mkdir -p $(BUILD)/selftest
	awk '/PIN sreq_ready/ { moved = 1 } moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); moved = 0 } { print }' \
	    $(HANDOFF)/$(VIEW).lef > $(BUILD)/selftest/release_moved_pin.lef
	! sed 's|  .*|  $(BUILD)/selftest/release_moved_pin.lef|' $(RELEASE_LEF_SUM) | sha256sum --strict -c > /dev/null 2>&1 \
	    && echo "check-release-lef: a pin moved by one track is told apart"

# one session for each corner and mode, with that corner's libraries alone; the shift
# session reads the parasitics that the func session of its corner wrote
define handoff_session
mkdir -p $(HANDOFF) $(LOGS)
env HANDOFF_MODE=$(1) HANDOFF_VIEW=$(VIEW) HANDOFF_CELL=$(VIEW_CELL) HANDOFF_CORNER=$$(echo $(2) | tr a-z A-Z) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) \
    HANDOFF_THREADS=$(HANDOFF_THREADS) $(call layout,flow/handoff.tcl,$(LOGS)/12_handoff_$(1)_$(2).log)
endef
$(HANDOFF)/$(VIEW)_shift_%.lib $(HANDOFF)/$(VIEW)_shift_%.sdc &: $(HANDOFF)/$(VIEW)_%.spef $(HANDOFF_INPUTS) \
        $(CONSTRAINTS)/integration_shift.sdc
	$(call handoff_session,shift,$*)
$(HANDOFF)/$(VIEW)_%.lib $(HANDOFF)/$(VIEW)_%.spef $(HANDOFF)/$(VIEW)_%.sdc: $(HANDOFF_INPUTS) $(CONSTRAINTS)/integration.sdc
	$(call handoff_session,func,$*)

# views against the routed block: LEF pins against the DEF, and the Liberty's port
# arcs against flat timing at the same corner
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_TOLERANCE_PS = 2
HANDOFF_LIB_DIR ?= $(HANDOFF)
HANDOFF_LEF ?= $(HANDOFF)/$(VIEW).lef

# $(1) flat or model, $(2) the corner, $(3) the mode
define check_timing_view
env CHECK_VIEW=$(1) CHECK_CELL=$(VIEW_CELL) CHECK_MODE=$(3) CHECK_CORNER=$$(echo $(2) | tr a-z A-Z) CHECK_DB=$(HANDOFF_DB) \
    CHECK_SDC=$(HANDOFF)/$(VIEW)_$(mode_$(3))$(2).sdc CHECK_LIB=$(HANDOFF_LIB_DIR)/$(VIEW)_$(mode_$(3))$(2).lib \
    CHECK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v CHECK_THREADS=$(HANDOFF_THREADS) CHECK_TABLE=$(HANDOFF_CHECK)/$(1)_$(mode_$(3))$(2).txt \
    $(call layout,flow/check_handoff.tcl,$(HANDOFF_CHECK)/$(1)_$(mode_$(3))$(2).log)
endef
mode_func =
mode_shift = shift_

check-handoff: $(HANDOFF_VIEWS) flow/check_handoff.tcl flow/check_handoff.py
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	python3 flow/check_handoff.py wrapper --netlist $(HANDOFF)/$(VIEW).v --top $(VIEW_CELL) --out $(HANDOFF_CHECK)/wrapper.v
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call check_timing_view,flat,$(corner),$(mode)) && \
	    $(call check_timing_view,model,$(corner),$(mode)) && )) true
	python3 flow/check_handoff.py compare --lef $(HANDOFF_LEF) --def $(RESULTS)/$(HANDOFF_STAGE).def --top $(VIEW_CELL) \
	    --tables $(HANDOFF_CHECK) --corners $(HANDOFF_CORNERS) $(addprefix shift_,$(HANDOFF_CORNERS)) \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    > $(HANDOFF_CHECK)/check.rpt; status=$$?; cat $(HANDOFF_CHECK)/check.rpt; exit $$status

# the views' SDCs against the sign-off constraints of the functional mode: the commands other
# than the budgets, and each port bit's budget once the measured mean clock arrival is taken off
# and the same for the shift mode, where the reset pins have budgets
HANDOFF_SDC_ARGS = --apart derates.sdc --added "set_propagated_clock [all_clocks]" --netlist $(HANDOFF)/$(VIEW).v \
    --top $(VIEW_CELL) --view $(VIEW) --corners $(HANDOFF_CORNERS) --tolerance-ps 0.1 --views $(HANDOFF_SDC_DIR)
HANDOFF_SDC_FUNC = --signoff-sdc $(CONSTRAINTS)/func.sdc --unbudgeted core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode
HANDOFF_SDC_SHIFT = --signoff-sdc $(CONSTRAINTS)/shift.sdc --unbudgeted core_clk apb_clk scan_en test_mode --view-prefix shift_
HANDOFF_INTEGRATION_SDC ?= $(CONSTRAINTS)/integration.sdc
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_SDC_CHECK ?= $(BUILD)/handoff_sdc_check
check-handoff-sdc: $(HANDOFF_VIEWS) flow/check_handoff.py $(wildcard $(CONSTRAINTS)/*.sdc)
	mkdir -p $(HANDOFF_SDC_CHECK)
	python3 flow/check_handoff.py sdc $(HANDOFF_SDC_ARGS) $(HANDOFF_SDC_FUNC) --integration $(HANDOFF_INTEGRATION_SDC) \
	    > $(HANDOFF_SDC_CHECK)/func.rpt; status=$$?; cat $(HANDOFF_SDC_CHECK)/func.rpt; \
	python3 flow/check_handoff.py sdc $(HANDOFF_SDC_ARGS) $(HANDOFF_SDC_SHIFT) --integration $(CONSTRAINTS)/integration_shift.sdc \
	    > $(HANDOFF_SDC_CHECK)/shift.rpt || status=1; cat $(HANDOFF_SDC_CHECK)/shift.rpt; exit $$status

# it must fail on a changed uncertainty in the integration SDC, on an egress budget 10 ps
# off in the slow view, and on a reset budget left out of the slow shift view
HANDOFF_SDC_SELFTEST = $(BUILD)/selftest/handoff_sdc
EGRESS_BUDGET_OFF = $(shell awk 'BEGIN { printf "%.1f", $(call grade_figure,egress_budget) + 10 }')
check-handoff-sdc-selftest: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_SDC_SELFTEST) && mkdir -p $(HANDOFF_SDC_SELFTEST)/views
	cp $(HANDOFF)/$(VIEW)_*.sdc $(HANDOFF)/clocks_*.rpt $(HANDOFF_SDC_SELFTEST)/views
	grep -v '^set_input_delay -clock apb_clk -min .* \[get_ports {apb_rst_n}\]' $(HANDOFF)/$(VIEW)_shift_ss.sdc \
	    > $(HANDOFF_SDC_SELFTEST)/views/$(VIEW)_shift_ss.sdc
	! cmp -s $(HANDOFF)/$(VIEW)_shift_ss.sdc $(HANDOFF_SDC_SELFTEST)/views/$(VIEW)_shift_ss.sdc
	sed 's/^set_clock_uncertainty -setup 25 /set_clock_uncertainty -setup 20 /' $(CONSTRAINTS)/integration.sdc \
	    > $(HANDOFF_SDC_SELFTEST)/integration.sdc
	cp $(CONSTRAINTS)/grade.sdc $(HANDOFF_SDC_SELFTEST)/grade.sdc
	! cmp -s $(CONSTRAINTS)/integration.sdc $(HANDOFF_SDC_SELFTEST)/integration.sdc
	awk '$$1 == "set_output_delay" && $$4 == "-max" && /egr_axis_tdata/ { $$5 = sprintf("%.1f", $$5 + 10) } { print }' \
	    $(HANDOFF)/$(VIEW)_ss.sdc > $(HANDOFF_SDC_SELFTEST)/views/$(VIEW)_ss.sdc
	! cmp -s $(HANDOFF)/$(VIEW)_ss.sdc $(HANDOFF_SDC_SELFTEST)/views/$(VIEW)_ss.sdc
	! $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_INTEGRATION_SDC=$(HANDOFF_SDC_SELFTEST)/integration.sdc \
	    HANDOFF_SDC_DIR=$(HANDOFF_SDC_SELFTEST)/views HANDOFF_SDC_CHECK=$(HANDOFF_SDC_SELFTEST)/check > $(HANDOFF_SDC_SELFTEST)/check.log 2>&1
	grep "MISS  sdc: 'set_clock_uncertainty -setup 20 \[all_clocks\]' stands 1 times" $(HANDOFF_SDC_SELFTEST)/check.log
	grep "MISS  sdc ss: egr_axis_tdata\[0\] output -max budget $(EGRESS_BUDGET_OFF) ps" $(HANDOFF_SDC_SELFTEST)/check.log
	grep "MISS  sdc shift_ss: apb_rst_n input -min budget None in the view" $(HANDOFF_SDC_SELFTEST)/check.log
	grep "check_handoff sdc:" $(HANDOFF_SDC_SELFTEST)/check.log

# the hand-off check must fail on a pin moved by one track, on the slow view passed off as
# the fast one, and on the fast func view passed off as the fast shift one
HANDOFF_SELFTEST = $(BUILD)/selftest/handoff
check-handoff-selftest: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/views
	awk '/PIN apb_clk/ { moved = 1 } moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); \
	    $$4 = sprintf("%.3f", $$4 + 0.048); moved = 0 } { print }' $(HANDOFF)/$(VIEW).lef > $(HANDOFF_SELFTEST)/views/$(VIEW).lef
	! cmp -s $(HANDOFF)/$(VIEW).lef $(HANDOFF_SELFTEST)/views/$(VIEW).lef
	cp $(HANDOFF)/$(VIEW)_ss.lib $(HANDOFF)/$(VIEW)_tt.lib $(HANDOFF)/$(VIEW)_shift_ss.lib \
	    $(HANDOFF)/$(VIEW)_shift_tt.lib $(HANDOFF_SELFTEST)/views
	cp $(HANDOFF)/$(VIEW)_ss.lib $(HANDOFF_SELFTEST)/views/$(VIEW)_ff.lib
	cp $(HANDOFF)/$(VIEW)_ff.lib $(HANDOFF_SELFTEST)/views/$(VIEW)_shift_ff.lib
	! $(MAKE) --no-print-directory check-handoff HANDOFF_LEF=$(HANDOFF_SELFTEST)/views/$(VIEW).lef \
	    HANDOFF_LIB_DIR=$(HANDOFF_SELFTEST)/views HANDOFF_CHECK=$(HANDOFF_SELFTEST)/check > $(HANDOFF_SELFTEST)/check.log 2>&1
	grep "MISS  lef: pin apb_clk shapes differ" $(HANDOFF_SELFTEST)/check.log
	grep -m 1 "MISS  timing ff: .* early clock-to-output" $(HANDOFF_SELFTEST)/check.log
	grep -m 1 "MISS  timing shift_ff: " $(HANDOFF_SELFTEST)/check.log
	grep "check_handoff:" $(HANDOFF_SELFTEST)/check.log

clean:
	rm -rf $(BUILD)/synth $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(BUILD)/equivalence $(BUILD)/early $(DFT) \
	    $(HANDOFF) $(HANDOFF_CHECK) $(POWER)
