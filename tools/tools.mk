GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

ASAP7_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(lastword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
MACRO_LIBS = $(foreach macro,fakeregfile_64x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# synthesis
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(DESIGN) $(FLOW_SDC_FUNC) $(@D) $(RTL_FILES) > $(@D)/log 2>&1 \
	|| { tail -20 $(@D)/log; exit 1; }

# layout stage: $(call LAYOUT,script,input checkpoint,step,constraints if not the functional ones)
# A constraint that names nothing is only a warning to the router, so its messages fail the stage here.
LAYOUT_UNMATCHED = STA-03(49|51|54|61|63|66)|STA-0473|STA-3294
LAYOUT = FLOW_IN=$(2) FLOW_OUT=$(@D) FLOW_SDC=$(or $(4),$(FLOW_SDC_FUNC)) FLOW_STEP=$(3) $(LAYPNR) -exit flow/$(1).tcl > $(@D)/log 2>&1 \
	|| { tail -20 $(@D)/log; exit 1; }; \
	if grep -E '$(LAYOUT_UNMATCHED)' $(@D)/log; then echo "$(@D): a constraint matches nothing"; exit 1; fi

# equivalence of a netlist with the RTL: $(call EQUIVALENCE,folder,netlist,synthesis stages), or EQUIVALENCE_REFUSES
# with the same arguments for a faulty netlist
# The job runs in the real folder behind the build link, with its inputs one folder below, as the checker requires.
EQUIV_CLOCKS = ['core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'ring_clk']
EQUIV_BUDGET_S = 600

# Each reset reaches its domain through four flops of its reset synchronizer.
EQUIV_RESET_CYCLES = 8

define EQUIVALENCE_JOB
rm -rf $(1) && mkdir -p $(1)/in
$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(ASAP7_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
cp $(2) $(1)/in/net.v
cp -r $(3) $(1)/in/stages
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(DESIGN)'" \
	"verilog_design2_top: '$(DESIGN)'" \
	"liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(ASAP7_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"coarse_cells: true" \
	"clock: $(EQUIV_CLOCKS)" \
	"control_rule: off" \
	"reset: {core_rst_n: 0, ring_rst_n: 0, rx_rst_n0: 0, rx_rst_n1: 0, rx_rst_n2: 0, rx_rst_n3: 0}" \
	"reset_cycles: $(EQUIV_RESET_CYCLES)" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(FLOW_THREADS)" \
	"budget_wall_s: $(EQUIV_BUDGET_S)" \
	"report_json: report.json" \
	"log_file: equiv.log" > $(1)/job.yaml
endef

define EQUIVALENCE
$(call EQUIVALENCE_JOB,$(1),$(2),$(3))
cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, only 0 passes"; exit 1; fi
endef

# The same job on a netlist with a fault written in passes only on exit 1, a difference with its trace.
# Exit 2 (no answer) or a refused netlist would not show that the job can tell the fault.
define EQUIVALENCE_REFUSES
$(call EQUIVALENCE_JOB,$(1),$(2),$(3))
cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Found difference|Verdict' run.log; \
	if [ $$status -ne 1 ]; then echo "equivalence: exit $$status on a faulty netlist, where it must find a difference (1)"; exit 1; fi; \
	echo "equivalence: the faulty netlist refused as it must be"
endef
empty :=
space := $(empty) $(empty)
comma := ,

# simulation: $(call SIMULATE,bench top), to which the calling script adds -f FILES and plusargs
# A netlist runs on the kit's cell models with their timing blocks off, in zero delay.
SIMULATION_THREADS = 4
SIMULATE = $(POPPY) sim --threads $(SIMULATION_THREADS) --seed 1 --top $(1)
SIMULATE_NETLIST = $(POPPY) sim -nospecify --threads $(SIMULATION_THREADS) --seed 1 --top $(1)

# report on the final layout with its parasitics: $(call LAYOUT_REPORT,script,output folder)
LAYOUT_REPORT = FLOW_IN=build/final/$(DESIGN).odb FLOW_OUT=$(2) FLOW_SDC=$(SDC_FUNC) \
	SPEF_SLOW=build/final/$(DESIGN).slow.spef SPEF_FAST=build/final/$(DESIGN).fast.spef $(LAYPNR) -exit $(1)

# a report script on a layout that the caller names by FLOW_IN, FLOW_OUT, FLOW_SDC and SPEF_SLOW / SPEF_FAST
LAYOUT_RUN = $(LAYPNR) -exit $(1)

# the router's own wiring and rule checks of a routed design, sourced by a layout script that names it in ROUTE_CHECKS
ROUTE_CHECKS = tools/route_checks.tcl
