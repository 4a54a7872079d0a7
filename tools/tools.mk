GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>/dev/null | head -1) $(shell $(LAYPNR) -version 2>/dev/null | head -1) \
                $(shell $(EQCHECK) --version 2>/dev/null | head -1)

TOOL_FILES = tools/tools.mk tools/synth.tcl tools/failing_messages.txt tools/strip_ports.py tools/pair_registers.py

# repair on the routed layout, by the router's own command
ROUTE_HOOKS = tools/post_route.tcl

# repair on global routes, limited to failing paths and to ends under the hold margin
GROUTE_HOOKS = tools/groute_repair.tcl

# the functional ECO: the router's incremental session, and the placement and routes of the edit
ECO_HOOKS = tools/eco_open.tcl tools/eco_route.tcl

# synthesis: $(1) output folder, $(2) log
define synthesize
env FLOW_GRADE=$(GRADE) SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) RTL_DIR=$(RTL_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
    $(GATESYN) tools/synth.tcl > $(2) 2>&1
endef

# layout step: $(1) script, $(2) log
define layout
env FLOW_GRADE=$(GRADE) FLOW_OUTLINE=$(OUTLINE) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) SDC_FILE=$(FUNC_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST) \
    POST_ROUTE_TCL=$(ROUTE_HOOKS) GROUTE_REPAIR_TCL=$(GROUTE_HOOKS) ECO_OPEN_TCL=tools/eco_open.tcl \
    ECO_ROUTE_TCL=tools/eco_route.tcl $(LAYPNR) -exit $(1) > $(2) 2>&1
endef

# messages that fail a run: $(1) logs
define check_messages
@for log in $(1); do test -s $$log || { echo "missing log $$log"; exit 1; }; done
@if grep -H -E -f tools/failing_messages.txt $(1); then echo "failing messages in the logs above"; exit 1; fi
endef

# equivalence of the placed netlist with the RTL
# The checker refuses links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Scan outputs are taken off both sides, and scan_en and
# test_mode are held low, so the proof covers the functional mode. Registers are paired
# one to one by name. The reference numbers its word registers, so pair_registers.py
# splits them into flip-flops named after the netlist's cells, because pairing by
# behaviour alone swapped registers that act alike.
EQUIV_DIR = $(realpath $(BUILD))/equivalence
EQUIV_LIBS = $(shell tclsh flow/liberty_files.tcl)
EQUIV_BUDGET_S ?= 1200

define equivalence
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
    -I $(RTL_DIR) -o $(EQUIV_DIR)/rtl_reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
cp $(EQUIV_DIR)/rtl_reference.v.boxes $(EQUIV_DIR)/in/reference.v.boxes
python3 tools/pair_registers.py $(SYNTH_DIR)/stages/ladder.txt < $(EQUIV_DIR)/rtl_reference.v > $(EQUIV_DIR)/in/reference.v
python3 tools/strip_ports.py scan_out < $(1) > $(EQUIV_DIR)/in/placed.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "registers: paired"; \
  echo "golden_x: free"; \
  echo "coarse_cells: words"; \
  echo "clock: [core_clk, apb_clk]"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1
endef

# simulation from x: $(1) top, $(2) sources, $(3) plusargs, $(4) log
define simulate
$(POPPY) sim --top $(1) -nospecify --seed 1 -I $(RTL_DIR) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef
