DESIGN := kemenche_gdm
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc

# One netlist and one layout serve both grades. Synthesis and every layout stage take the 1.25 GHz grade's functional
# constraints, whose setup requirements are each tighter than the 1.125 GHz block's and whose hold requirements are
# the same (grade-sdc-check), so a layout repaired under them is repaired for both.
FLOW_SDC_FUNC := constraints/$(DESIGN)_1g25.func.sdc
PYTHON ?= python3

export FLOW_THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all ci signoff
all: flow

# CI: the sign-off command on the sources (lock, design, bench, mutants, coverage) of both grades' configurations
# beside the flow through placement, its equivalence with the RTL, the early sign-off on the placed DEF and the
# project's own quick checks.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN)_1g25.toml
SIGNOFF_CORES ?= 5

ci:
	$(MAKE) -j 3 ci-function ci-function-1g25 ci-layout

.PHONY: ci-function ci-function-1g25 ci-layout early-ci check-model
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci-function

ci-function-1g25:
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out build/signoff/ci-function-1g25

ci-layout: grade-sdc-check grade-sdc-check-test flow-ci equiv-ci equiv-test early-ci scan-flush scan-flush-test reset-x reset-x-test lane-fifo \
	lane-fifo-test unit-benches unit-benches-test reset-runs reset-runs-test check-model clock-gating-test power-by-class-test

early-ci: build/detail_place/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/detail_place/detail_place.def --out build/signoff/ci-early
	signoff run $(GRADE_SIGNOFF_CONFIG) --early build/detail_place/detail_place.def --out build/signoff/ci-early-1g25

check-model:
	@mkdir -p build/model
	$(PYTHON) model/test_model.py
	@for fault in mfas-not-inverted jc-generator oof-not-cut period-at-reset period-one-long; do \
		if $(PYTHON) model/test_model.py --fault $$fault > build/model/fault_$$fault.log 2>&1; then \
			echo "check-model: the self-check missed fault $$fault"; exit 1; fi; \
		echo "check-model: fault $$fault refused as it must be"; \
	done

# Sign-off: the layout to GDS with each grade's hand-off views, the project's own checks of what the command does not
# measure, the comparison with release 1.3's pins and macros, the metal-only ECO rehearsal on the routed layout, and
# then the whole sign-off run of each grade's configuration on the one layout, one after the other.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

LAYOUT_CHECKS := views backend-checks backend-checks-test scan-flush-final reset-x reset-x-test check-ports \
	check-ports-test check-spares check-spares-test timing-model-check timing-model-check-test release-layout \
	release-layout-test route-reserve route-reserve-test clock-gating clock-gating-test power-by-class-test

signoff: grade-sdc-check grade-sdc-check-test check-floorplan $(LAYOUT_CHECKS) grade-view-checks eco-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_1g25
	$(MAKE) power-by-class

# power of each grade's sign-off run by class and unit, summed again to the run's own power_mw
.PHONY: power-by-class power-by-class-test clock-gating clock-gating-test
power-by-class:
	@for grade in $(DESIGN) $(DESIGN)_1g25; do \
		$(PYTHON) scripts/power_by_class.py --instances build/signoff/$$grade/power/instances.tsv \
			--limits signoff/$$grade.limits.toml --report build/signoff/$$grade/report.json \
			-o build/signoff/$$grade/power_by_class.txt || exit 1; \
	done

power-by-class-test:
	@mkdir -p $(CHECK_DIR)/power_by_class_test
	@log=$(CHECK_DIR)/power_by_class_test/check.log; \
		if $(PYTHON) scripts/power_by_class.py --instances tests/cases/power_instances_missing_column.tsv \
			--limits signoff/$(DESIGN).limits.toml > $$log 2>&1 || ! grep -q 'no column switching_w' $$log; then \
			echo "power-by-class-test: tests/cases/power_instances_missing_column.tsv was not refused"; exit 1; fi; \
		echo "power-by-class-test: refused tests/cases/power_instances_missing_column.tsv as it must"

# clock gates of the final netlist: what each clocks, at least eight registers or one macro, and scan_en on its test input
clock-gating: build/final/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)/clock_gating
	$(PYTHON) scripts/clock_gating_report.py build/final/$(DESIGN).v -o $(CHECK_DIR)/clock_gating/report.txt

clock-gating-test:
	@mkdir -p $(CHECK_DIR)/clock_gating_test
	@log=$(CHECK_DIR)/clock_gating_test/check.log; \
		if $(PYTHON) scripts/clock_gating_report.py tests/cases/clock_gate_small_group.v > $$log 2>&1 \
			|| ! grep -q 'not from port scan_en' $$log || ! grep -q 'fewer than 8' $$log; then \
			echo "clock-gating-test: tests/cases/clock_gate_small_group.v was not refused on both gates"; exit 1; fi; \
		echo "clock-gating-test: refused tests/cases/clock_gate_small_group.v as it must"

# the 1.25 GHz grade's hand-off views and their checks, in build/views_1g25
GRADE_VIEW_CHECKS := views handoff-check handoff-check-test timing-model-check timing-model-check-test

.PHONY: grade-views grade-view-checks grade-trial-top
grade-views:
	$(MAKE) VIEW_GRADE=_1g25 views

grade-view-checks:
	$(MAKE) VIEW_GRADE=_1g25 $(GRADE_VIEW_CHECKS)

grade-trial-top:
	$(MAKE) VIEW_GRADE=_1g25 trial-top

.PHONY: scan-flush-final model
scan-flush-final: build/final/$(DESIGN).odb
	$(SCAN_FLUSH) --work $(CHECK_DIR)/scan_flush_final --flow-report $(FINAL_CHAINS) build/final/$(DESIGN).v

# Murphi models of the resize handshake and pipeline, outside CI (Debian package rumur).
MODEL_BUILD ?= build/model
MODELS := resize_messages resize_pipeline

model:
	mkdir -p $(MODEL_BUILD)
	for name in $(MODELS); do \
		rumur --threads 2 --output $(MODEL_BUILD)/$$name.c model/$$name.m || exit 1; \
		cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
		timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || { tail -40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
		grep -q "No error found" $(MODEL_BUILD)/$$name.log || exit 1; \
		grep -A2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	done

# layout flow
# Each stage is redone when the content of its inputs changes: build/STAGE/inputs.sha256 is rewritten only when the
# hashes differ, and the checkpoint depends on it alone.

FLOW_COMMON := flow/open.tcl flow/settings.tcl $(FLOW_SDC_FUNC)

synth_inputs := tools/synth.tcl $(FLOW_SDC_FUNC) $(RTL_FILES)
floorplan_inputs := build/synth/$(DESIGN).v flow/floorplan.tcl $(FLOW_COMMON)
macros_inputs := build/floorplan/floorplan.odb flow/macros.tcl $(FLOW_COMMON)
pins_inputs := build/macros/macros.odb flow/pins.tcl $(FLOW_COMMON)
pdn_inputs := build/pins/pins.odb flow/pdn.tcl $(FLOW_COMMON)
scan_swap_inputs := build/pdn/pdn.odb flow/scan.tcl $(FLOW_COMMON)
global_place_inputs := build/scan_swap/scan_swap.odb flow/place.tcl $(FLOW_COMMON)
scan_stitch_inputs := build/global_place/global_place.odb flow/scan.tcl $(FLOW_COMMON)
detail_place_inputs := build/scan_stitch/scan_stitch.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON)
cts_inputs := build/detail_place/detail_place.odb flow/cts.tcl $(FLOW_COMMON)
global_route_inputs := build/cts/cts.odb flow/route.tcl $(FLOW_COMMON)
detail_route_inputs := build/global_route/global_route.odb flow/route.tcl $(FLOW_COMMON)
eco_inputs := build/detail_route/detail_route.odb flow/eco.tcl $(FLOW_COMMON)
FINAL_SOURCE := build/eco/eco.odb
FINAL_CHAINS := build/scan_stitch/chains.txt
final_inputs := $(FINAL_SOURCE) flow/finish.tcl $(FLOW_COMMON)

.SECONDEXPANSION:
build/%/inputs.sha256: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@test -n "$(word 3,$($*_inputs))" || { echo "$*: no inputs (is the RTL in rtl/?)"; exit 1; }
	@next=$@.$$$$; sha256sum $($*_inputs) > $$next; if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi

build/synth/$(DESIGN).v: build/synth/inputs.sha256
	$(SYNTHESIZE)

build/floorplan/floorplan.odb: build/floorplan/inputs.sha256
	$(call LAYOUT,floorplan,build/synth/$(DESIGN).v)

build/macros/macros.odb: build/macros/inputs.sha256
	$(call LAYOUT,macros,build/floorplan/floorplan.odb)

build/pins/pins.odb: build/pins/inputs.sha256
	$(call LAYOUT,pins,build/macros/macros.odb)

build/pdn/pdn.odb: build/pdn/inputs.sha256
	$(call LAYOUT,pdn,build/pins/pins.odb)

build/scan_swap/scan_swap.odb: build/scan_swap/inputs.sha256
	$(call LAYOUT,scan,build/pdn/pdn.odb,swap)

build/global_place/global_place.odb: build/global_place/inputs.sha256
	$(call LAYOUT,place,build/scan_swap/scan_swap.odb,global)

build/scan_stitch/scan_stitch.odb: build/scan_stitch/inputs.sha256
	$(call LAYOUT,scan,build/global_place/global_place.odb,stitch)

build/detail_place/detail_place.odb: build/detail_place/inputs.sha256
	$(call LAYOUT,place,build/scan_stitch/scan_stitch.odb,detail)

build/cts/cts.odb: build/cts/inputs.sha256
	$(call LAYOUT,cts,build/detail_place/detail_place.odb)

build/global_route/global_route.odb: build/global_route/inputs.sha256
	$(call LAYOUT,route,build/cts/cts.odb,global)

build/detail_route/detail_route.odb: build/detail_route/inputs.sha256
	$(call LAYOUT,route,build/global_route/global_route.odb,detail)

# routing reserve
# The placement of the global route stage must route again with every layer's capacity cut by ROUTE_RESERVE, which
# stands for the tracks that a metal-only change needs, and the check must refuse a cut of 30 points.
ROUTE_RESERVE := 0.05
ROUTE_RESERVE_RUN = mkdir -p $(1) && FLOW_THREADS=$(VIEW_THREADS) ROUTE_RESERVE=$(2) FLOW_IN=build/global_route/global_route.odb \
	FLOW_OUT=$(1) FLOW_SDC=$(FLOW_SDC_FUNC) $(call LAYOUT_RUN,flow/route_reserve.tcl) > $(1)/log 2>&1

.PHONY: route-reserve route-reserve-test
route-reserve: build/global_route/global_route.odb flow/route_reserve.tcl
	@$(call ROUTE_RESERVE_RUN,$(CHECK_DIR)/route_reserve,$(ROUTE_RESERVE)) || { tail -5 $(CHECK_DIR)/route_reserve/log; exit 1; }
	@cat $(CHECK_DIR)/route_reserve/reserve.txt

route-reserve-test: build/global_route/global_route.odb flow/route_reserve.tcl
	@if $(call ROUTE_RESERVE_RUN,$(CHECK_DIR)/route_reserve_test,0.3); then \
		echo "route-reserve-test: a reserve of 0.3 routed, where it must be refused"; exit 1; fi
	@tail -1 $(CHECK_DIR)/route_reserve_test/reserve.txt | sed 's/^/  /'
	@grep -q 'gcell edges over their derated capacity with a reserve of 0.3' $(CHECK_DIR)/route_reserve_test/log \
		|| { tail -5 $(CHECK_DIR)/route_reserve_test/log; echo "route-reserve-test: failed, but not on the edges"; exit 1; }
	@echo "route-reserve-test: refused as it must be"

build/eco/eco.odb: build/eco/inputs.sha256
	$(call LAYOUT,eco,build/detail_route/detail_route.odb)

build/final/$(DESIGN).odb: build/final/inputs.sha256
	$(call LAYOUT,finish,$(FINAL_SOURCE),views)

# grades
# The one layout serves both grades. The block's own views, for 1.125 GHz, are built in build/views, and those of the
# 1.25 GHz grade in build/views_1g25 by the same rules with VIEW_GRADE=_1g25. They share the GDS, abstract, netlist and
# parasitics, and each grade has its own hand-off constraints and timing models, written from its own functional
# constraints. The shift constraints serve both grades.
VIEW_GRADE ?=
VIEW_NAME := $(DESIGN)$(VIEW_GRADE)
VIEW_SDC_func := $(if $(VIEW_GRADE),constraints/$(DESIGN)$(VIEW_GRADE).func.sdc,$(SDC_FUNC))
VIEW_SDC_shift := $(SDC_SHIFT)

# timing models, one session for each mode and corner: build/models/MODE/CORNER/
VIEW_THREADS := 4

.PRECIOUS: build/models$(VIEW_GRADE)/%/$(DESIGN).lib
build/models$(VIEW_GRADE)/%/$(DESIGN).lib: build/final/$(DESIGN).odb flow/finish.tcl $$(VIEW_SDC_$$(*D))
	@mkdir -p $(@D)
	FLOW_THREADS=$(VIEW_THREADS) FLOW_MODE=$(*D) FLOW_CORNER=$(*F) \
		MODEL_LIBRARY=$(basename $(call model_view,$(*D),$(*F))) \
		$(call LAYOUT,finish,build/final/$(DESIGN).odb,model,$(VIEW_SDC_$(*D)))

# hand-off constraints, one session for each mode and corner: build/handoff/MODE/CORNER/
.PRECIOUS: build/handoff$(VIEW_GRADE)/%/$(DESIGN).sdc
build/handoff$(VIEW_GRADE)/%/$(DESIGN).sdc: build/final/$(DESIGN).odb flow/handoff_sdc.tcl flow/settings.tcl \
		$$(VIEW_SDC_$$(*D))
	@mkdir -p $(@D)
	FLOW_THREADS=$(VIEW_THREADS) FLOW_CORNER=$(*F) \
		$(call LAYOUT,handoff_sdc,build/final/$(DESIGN).odb,$(*D),$(VIEW_SDC_$(*D)))

build/final/$(DESIGN).gds: build/final/$(DESIGN).odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def build/final/$(DESIGN).def --out $@ > build/final/gds.log 2>&1 \
		|| { tail -20 build/final/gds.log; exit 1; }

signoff/$(DESIGN).sources.toml: build/final/$(DESIGN).odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py build/final/$(DESIGN).def -o $@

.PHONY: cts global_route detail_route eco final views final-picture
cts global_route detail_route eco: build/$$@/$$@.odb
final: build/final/$(DESIGN).odb

# hand-off views
# Everything that chip integration takes is gathered in build/views. The small text views are committed in views/ as
# well, and the whole sign-off run holds both equal.
VIEWS := build/views$(VIEW_GRADE)
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,slow fast,.$(mode).$(corner).sdc))

# The functional models keep the names kemenche_gdm_CORNER.lib, and the others are kemenche_gdm_MODE_CORNER.lib.
model_view = $(VIEW_NAME)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
MODEL_VIEWS := $(foreach mode,func shift,$(foreach corner,slow fast,$(call model_view,$(mode),$(corner))))

VIEW_REPORTS := $(if $(VIEW_GRADE),,.gray_report.txt .clock_report.txt)
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .slow.spef .fast.spef $(VIEW_REPORTS)) \
	$(addprefix $(VIEWS)/$(VIEW_NAME),$(HANDOFF_SDCS)) $(addprefix $(VIEWS)/,$(MODEL_VIEWS))

views: $(VIEW_FILES) signoff/$(DESIGN).sources.toml

# The committed views are those of the signed-off layout. After a change of it, they are renewed from this build and
# committed with it.
.PHONY: views-update
views-update: views $(if $(VIEW_GRADE),,grade-views)
	cp $(addprefix $(VIEWS)/$(VIEW_NAME),$(HANDOFF_SDCS)) $(addprefix $(VIEWS)/,$(MODEL_VIEWS)) views/
	$(if $(VIEW_GRADE),,cp $(addprefix $(VIEWS)/$(DESIGN),.lef .gray_report.txt) views/)
	$(if $(VIEW_GRADE),,$(MAKE) VIEW_GRADE=_1g25 views-update)

build/final/$(DESIGN).v build/final/$(DESIGN).lef build/final/$(DESIGN).slow.spef build/final/$(DESIGN).fast.spef: \
	build/final/$(DESIGN).odb ;

$(addprefix $(VIEWS)/$(DESIGN),.gds .v .slow.spef .fast.spef): $(VIEWS)/%: build/final/%
	@mkdir -p $(@D)
	ln -f $< $@

# The chip's grid drops its vias on the M7 supply pins, so the abstract's M7 obstruction is opened around them by the
# kit's spacing to a wide M7 wire.
$(VIEWS)/$(DESIGN).lef: build/final/$(DESIGN).lef scripts/handoff_view.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_view.py lef $< $@ --supply-layer M7 --supply-spacing 0.072 \
		--header "Generated by make views: abstract of the routed block (flow/finish.tcl, scripts/handoff_view.py). Do not edit."

# $(call MODEL_VIEW,mode), with the corner as the stem
define MODEL_VIEW
@mkdir -p $(@D)
$(PYTHON) scripts/handoff_view.py liberty $< $@ \
	--header "Generated by make views: timing model of the routed block in mode $(1) at the $* corner from $(notdir $(VIEW_SDC_$(1))) (flow/finish.tcl). Do not edit."
endef

$(VIEWS)/$(VIEW_NAME)_shift_%.lib: build/models$(VIEW_GRADE)/shift/%/$(DESIGN).lib scripts/handoff_view.py
	$(call MODEL_VIEW,shift)

$(VIEWS)/$(VIEW_NAME)_%.lib: build/models$(VIEW_GRADE)/func/%/$(DESIGN).lib scripts/handoff_view.py
	$(call MODEL_VIEW,func)

$(VIEWS)/$(VIEW_NAME).%.sdc: build/handoff$(VIEW_GRADE)/$$(subst .,/,$$*)/$(DESIGN).sdc
	@mkdir -p $(@D)
	cp $< $@

# A chip that holds release 2.0 has balanced its own tree to the block's mean core clock arrival, which must stay within
# 10 ps of release 2.0's at both corners: 212.1 ps at SS and 124.3 ps at FF, read on release 2.0 rebuilt from its
# commit (run 39).
CLOCK_MEAN_REFERENCE := core_clk slow 212.1 core_clk fast 124.3

$(VIEWS)/$(DESIGN).clock_report.txt: build/final/$(DESIGN).odb scripts/clock_report.tcl flow/open.tcl $(SDC_FUNC)
	@mkdir -p $(VIEWS)/reports
	FLOW_THREADS=$(VIEW_THREADS) CLOCK_MEAN_REFERENCE="$(CLOCK_MEAN_REFERENCE)" \
		$(call LAYOUT_REPORT,scripts/clock_report.tcl,$(VIEWS)/reports) \
		> $(VIEWS)/reports/clock_report.log 2>&1 || { cat $(VIEWS)/reports/clock_report.txt; exit 1; }
	cp $(VIEWS)/reports/clock_report.txt $@

$(VIEWS)/$(DESIGN).gray_report.txt: build/final/$(DESIGN).odb scripts/gray_report.tcl scripts/handoff_view.py \
		flow/open.tcl $(SDC_FUNC)
	@mkdir -p $(VIEWS)/reports
	FLOW_THREADS=$(VIEW_THREADS) $(call LAYOUT_REPORT,scripts/gray_report.tcl,$(VIEWS)/reports) \
		> $(VIEWS)/reports/gray_report.log 2>&1 || { cat $(VIEWS)/reports/gray_report.txt; exit 1; }
	$(PYTHON) scripts/handoff_view.py text $(VIEWS)/reports/gray_report.txt $@ \
		--header "Generated by make views: Gray bus report of the routed block at both corners (scripts/gray_report.tcl). Do not edit."

final-picture: build/final/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen FLOW_IN=build/final/$(DESIGN).def FLOW_OUT=build/final \
		openroad -exit -no_init flow/picture.tcl > build/final/picture.log 2>&1

# the README's floorplan picture: macros, placement by unit, pins by edge and faint supply straps
MACRO_LEFS = $(foreach macro,fakeregfile_64x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

doc/floorplan.png: build/final/$(DESIGN).odb scripts/floorplan_picture.py
	$(PYTHON) scripts/floorplan_picture.py build/final/$(DESIGN).def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--title "Kemenche-GDM, 247.0 x 165.5 um" -o build/final/floorplan.svg
	convert build/final/floorplan.svg -colors 128 $@

# the routed picture beside it, every wire drawn
doc/layout.png: build/final/$(DESIGN).odb
	$(MAKE) final-picture
	convert build/final/layout.png -resize 640x -colors 64 $@

# the GFP CRC data term and the wire demand of the south band, from the placement of the global route stage, with the
# 10 um window of highest demand outlined
doc/crc_wire_demand.png: build/global_route/global_route.odb flow/wire_demand.tcl scripts/wire_demand_picture.py
	@mkdir -p build/wire_demand
	FLOW_THREADS=$(VIEW_THREADS) FLOW_IN=$< FLOW_OUT=build/wire_demand FLOW_SDC=$(FLOW_SDC_FUNC) \
		$(call LAYOUT_RUN,flow/wire_demand.tcl) > build/wire_demand/log 2>&1 || { tail -5 build/wire_demand/log; exit 1; }
	@grep '^wire_demand: ' build/wire_demand/log
	$(PYTHON) scripts/wire_demand_picture.py $(<:.odb=.def) --bins build/wire_demand/bins.csv \
		--cells build/wire_demand/crc_term_cells.txt \
		$(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) -o $@ \
		--comment "Generated by make doc/crc_wire_demand.png (flow/wire_demand.tcl, scripts/wire_demand_picture.py)"

.PHONY: synth floorplan macros pins pdn scan_swap global_place scan_stitch detail_place flow
synth: build/synth/$(DESIGN).v
floorplan macros pins pdn scan_swap global_place scan_stitch detail_place: build/$$@/$$@.odb
flow: detail_place

# metal-only ECO
# A functional change after a release is mapped onto the spare cells of the routed layout and made in metal alone.
# Between releases both steps run on this tree's own routed database with the rehearsal patch of tests/cases, whose
# gate buffers one register's next state and so leaves the function as it is. The patched layout goes through the
# finish stage into build/metal_eco/final/, where its netlist, abstract and parasitics are compared with the base.
ECO_BASE_NAME := build/final/$(DESIGN)
ECO_PATCH ?= tests/cases/eco_patch_rehearsal.toml
ECO_FINAL := build/metal_eco/final/$(DESIGN)

.PHONY: eco-patch eco-patch-test eco-checks
eco-patch: build/eco_patch/edits.txt

build/eco_patch/edits.txt: $(ECO_PATCH) scripts/eco_patch.py scripts/netlist_logic.py $(ECO_BASE_NAME).odb
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py $(ECO_PATCH) --netlist $(ECO_BASE_NAME).v --def $(ECO_BASE_NAME).def --edits $@ \
		--mapping build/eco_patch/mapping.tsv

# The patch must be refused where no net of the cone carries the function that it states.
eco-patch-test: $(ECO_BASE_NAME).odb
	@mkdir -p build/checks/eco_patch_test
	@$(PYTHON) scripts/eco_patch.py tests/cases/eco_patch_wrong_net.toml --netlist $(ECO_BASE_NAME).v \
		--def $(ECO_BASE_NAME).def --edits build/checks/eco_patch_test/edits.txt \
		--mapping build/checks/eco_patch_test/mapping.tsv > build/checks/eco_patch_test/check.log 2>&1; \
		status=$$?; sed 's/^/  /' build/checks/eco_patch_test/check.log; \
		if [ $$status -eq 0 ] || ! grep -q 'carries ring_reset_n = ' build/checks/eco_patch_test/check.log; then \
			echo "eco-patch-test: exit $$status, where the patch must be refused for a net of the wrong function"; exit 1; \
		fi; \
		echo "eco-patch-test: refused as it must be"

ECO_BASE := $(ECO_BASE_NAME).odb
ECO_EDITS := build/eco_patch/edits.txt
include flow/metal_eco.mk

$(ECO_FINAL).odb: build/metal_eco/metal_eco.odb flow/finish.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(call LAYOUT,finish,build/metal_eco/metal_eco.odb,views)

# The patched netlist must still equal the RTL, because the rehearsal changes no function.
eco-equiv: build/metal_eco/metal_eco.odb
	$(call EQUIVALENCE,build/metal_eco/equiv,build/metal_eco/metal_eco.functional.v,build/synth/stages)

# Worst setup and hold slack through each net that the patch touched, on the base layout and on the patched one,
# in both modes at both corners: build/eco_paths/LAYOUT.MODE.txt
ECO_PATH_RUNS := $(foreach layout,base patched,$(foreach mode,func shift,$(layout).$(mode)))
ECO_PATH_ODB_base := $(ECO_BASE_NAME)
ECO_PATH_ODB_patched := $(ECO_FINAL)

.PHONY: eco-paths eco-equiv
eco-paths: $(foreach run,$(ECO_PATH_RUNS),build/eco_paths/$(run).txt)
	@for mode in func shift; do for run in base patched; do \
		echo "$$run, $$mode:"; column -t build/eco_paths/$$run.$$mode.txt | sed 's/^/  /'; done; done

build/eco_paths/%.txt: $(ECO_FINAL).odb $(ECO_BASE_NAME).odb scripts/eco_paths.tcl
	@mkdir -p $(@D)
	FLOW_THREADS=$(VIEW_THREADS) FLOW_IN=$(ECO_PATH_ODB_$(basename $*)).odb FLOW_OUT=$(@D) \
		FLOW_SDC=constraints/$(DESIGN)$(suffix $*).sdc SPEF_SLOW=$(ECO_PATH_ODB_$(basename $*)).slow.spef \
		SPEF_FAST=$(ECO_PATH_ODB_$(basename $*)).fast.spef ECO_TOUCHED=build/metal_eco/edit/touched.txt \
		ECO_PATHS_REPORT=$@ $(call LAYOUT_RUN,scripts/eco_paths.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# The patched layout's abstract against the base layout's: every pin must be equal.
.PHONY: lef-compare lef-compare-test
lef-compare: $(ECO_FINAL).odb $(ECO_BASE_NAME).odb
	$(PYTHON) scripts/lef_compare.py $(ECO_BASE_NAME).lef $(ECO_FINAL).lef

lef-compare-test: $(ECO_BASE_NAME).odb
	@mkdir -p build/checks/lef_compare_test
	@sed -f tests/cases/lef_move_pin.sed $(ECO_BASE_NAME).lef > build/checks/lef_compare_test/moved.lef
	@$(PYTHON) scripts/lef_compare.py $(ECO_BASE_NAME).lef build/checks/lef_compare_test/moved.lef \
		> build/checks/lef_compare_test/check.log 2>&1; status=$$?; sed 's/^/  /' build/checks/lef_compare_test/check.log; \
		if [ $$status -ne 1 ] || ! grep -q 'pin core_rst_n differs' build/checks/lef_compare_test/check.log; then \
			echo "lef-compare-test: exit $$status, where a moved pin must be refused"; exit 1; \
		fi; \
		echo "lef-compare-test: refused as it must be"

# The spare that the patch takes must drive its load in the patched netlist, and the check must refuse the base
# netlist, where that spare still drives nothing.
.PHONY: check-spares-eco check-spares-used-test
check-spares-eco: $(ECO_FINAL).odb build/eco_patch/edits.txt
	$(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --chains build/scan_stitch/chains.txt \
		--used build/eco_patch/mapping.tsv $(ECO_FINAL).v $(ECO_FINAL).def

check-spares-used-test: $(ECO_BASE_NAME).odb build/eco_patch/edits.txt
	@mkdir -p $(CHECK_DIR)/check_spares_used_test
	@log=$(CHECK_DIR)/check_spares_used_test/check.log; \
		$(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --chains build/scan_stitch/chains.txt \
			--used build/eco_patch/mapping.tsv $(ECO_BASE_NAME).v $(ECO_BASE_NAME).def > $$log 2>&1; status=$$?; \
		grep '^check spares: ' $$log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q "listed as used by the patch, but its output drives nothing" $$log; then \
			echo "check-spares-used-test: exit $$status, where an unused spare in the mapping must be refused"; exit 1; \
		fi; \
		echo "check-spares-used-test: refused as it must be"

ECO_CHECKS := eco-patch-test metal-eco metal-eco-test metal-eco-compare-test gds-compare gds-compare-test \
	lef-compare lef-compare-test check-spares-eco check-spares-used-test eco-equiv

eco-checks: $(ECO_CHECKS)

# checks
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl

.PHONY: check-floorplan check-floorplan-test flow-ci equiv-ci equiv-test equiv-test-deep picture
check-floorplan: build/detail_place/detail_place.odb
	$(CHECK_FLOORPLAN) --outline build/floorplan/outline.txt --pending tb/pending build/detail_place/detail_place.def

# The checker must refuse a known bad placement: a copy of a placed DEF excerpt with faults written in.
check-floorplan-test: build/detail_place/detail_place.odb
	@mkdir -p build
	@for case in tests/cases/floorplan_*.def; do \
		$(CHECK_FLOORPLAN) --outline $${case%.def}.outline $$case > build/check_floorplan_test.log 2>&1; status=$$?; \
		sed 's/^/  /' build/check_floorplan_test.log; \
		if [ $$status -ne 1 ]; then echo "$$case: exit $$status, where the checker must refuse it with 1"; exit 1; fi; \
		echo "$$case: refused as it must be"; \
	done
	@# A pending row for an item that holds must be refused: the placed layout with the cell area that gives exactly
	@# the settings' utilization, against a list that names the utilization item.
	@awk -v target=$$(sed -n 's/^set CORE_UTILIZATION //p' flow/settings.tcl) \
		'{ value[$$1] = $$2 } END { value["cell_area_um2"] = target / 100 * value["core_width_um"] * value["core_height_um"] \
		- value["macro_area_um2"]; for (key in value) printf "%s %.3f\n", key, value[key] }' \
		build/floorplan/outline.txt > build/check_floorplan_test.outline
	@printf 'floorplan_utilization  a listed item that holds\n' > build/check_floorplan_test.pending
	@$(CHECK_FLOORPLAN) --outline build/check_floorplan_test.outline --pending build/check_floorplan_test.pending \
		build/detail_place/detail_place.def > build/check_floorplan_test.log 2>&1; status=$$?; \
		grep 'FAIL\|LISTED' build/check_floorplan_test.log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q 'floorplan_utilization is on the pending list but holds' build/check_floorplan_test.log; \
		then echo "check-floorplan-test: exit $$status, where a pending row for an item that holds must be refused"; exit 1; fi; \
		echo "check-floorplan-test: a pending row for an item that holds refused as it must be"

# port nets of the routed block against the boundary buffer rules of flow/settings.tcl
CHECK_PORTS = $(PYTHON) scripts/check_ports.py --settings flow/settings.tcl --spef build/final/$(DESIGN).slow.spef

.PHONY: check-ports check-ports-test
check-ports: build/final/$(DESIGN).odb
	$(CHECK_PORTS) build/final/$(DESIGN).def

# The check must refuse a copy of the routed DEF in which one pt_in buffer stands 40 um east of its pin.
check-ports-test: build/final/$(DESIGN).odb
	@mkdir -p build/final/test
	@$(PYTHON) tests/cases/move_port_buffer.py build/final/$(DESIGN).def build/final/test/moved_buffer.def \
		--component 'pin_buffer_pt_in_data_100' --dx-um 40
	@$(CHECK_PORTS) build/final/test/moved_buffer.def > build/final/test/check_ports.log 2>&1; status=$$?; \
		grep FAIL build/final/test/check_ports.log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q '^FAIL: pt_in_data\[100\]: boundary buffer .* um from its pin' \
			build/final/test/check_ports.log; then \
			echo "check-ports-test: exit $$status, where the check must refuse the moved buffer with 1"; exit 1; \
		fi; \
		echo "check-ports-test: refused the moved buffer as it must"

# The flow itself runs on the functional constraints, so the shift constraints are read on its last checkpoint.
shift_check_inputs := build/detail_place/detail_place.odb flow/check_constraints.tcl flow/open.tcl flow/settings.tcl $(SDC_SHIFT)

build/shift_check/timing.txt: build/shift_check/inputs.sha256
	$(call LAYOUT,check_constraints,build/detail_place/detail_place.odb,,$(SDC_SHIFT))

flow-ci: build/detail_place/detail_place.odb build/shift_check/timing.txt check-floorplan check-floorplan-test

equiv-ci: build/detail_place/detail_place.odb
	$(call EQUIVALENCE,build/equiv,build/detail_place/detail_place.functional.v,build/synth/stages)

# The equivalence job must find a difference in a copy of the placed netlist with one AND gate made an OR, the one
# nearest the D pin of the register that each case names.
EQUIV_FAULT_pass := u_pass.stage1_ctrl[0]
EQUIV_FAULT_deframer := u_deframer.state_q[0]
EQUIV_FAULT_gfp := u_gfp.crc_q[0]

equiv-fault-%: build/detail_place/detail_place.odb
	@test -n '$(EQUIV_FAULT_$*)' || { echo "equivalence fault $*: no register named"; exit 1; }
	@mkdir -p build/equiv_test
	$(PYTHON) tests/cases/break_netlist_gate.py build/detail_place/detail_place.functional.v build/equiv_test/$*.v \
		--register '$(EQUIV_FAULT_$*)'
	$(call EQUIVALENCE_REFUSES,build/equiv_test/$*,build/equiv_test/$*.v,build/synth/stages)

equiv-test: equiv-fault-pass

# Faults next to registers of the deframer and the GFP delineator. The job never passes them, but it ends both with
# no answer when its budget runs out rather than with a difference, so this target fails and stays out of CI.
equiv-test-deep: equiv-fault-deframer equiv-fault-gfp

picture: build/detail_place/detail_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_IN=build/detail_place/detail_place.def FLOW_OUT=build/detail_place \
		openroad -exit -no_init flow/picture.tcl > build/detail_place/picture.log 2>&1

.PHONY: clock-report gray-report slvt-share backend-checks backend-checks-test
backend-checks: clock-report gray-report slvt-share handoff-check handoff-check-test

clock-report: $(VIEWS)/$(DESIGN).clock_report.txt
	cat $<

gray-report: $(VIEWS)/$(DESIGN).gray_report.txt
	cat $<

slvt-share: build/final/$(DESIGN).odb
	$(PYTHON) scripts/slvt_share.py build/final/$(DESIGN).def

# Each report must refuse a bound that no layout meets, and the share check a DEF that is mostly SLVT.
backend-checks-test: build/final/$(DESIGN).odb
	@mkdir -p build/final/test
	@CLOCK_MAX_SKEW_PS=1 $(call LAYOUT_REPORT,scripts/clock_report.tcl,build/final/test) > build/final/test/clock.log 2>&1; \
		status=$$?; if [ $$status -ne 1 ] || ! grep -q 'rows miss a bound' build/final/test/clock.log; then \
		echo "clock report: exit $$status with a 1 ps skew bound, where it must refuse"; exit 1; fi; \
		echo "clock report: refused a 1 ps skew bound as it must"
	@CLOCK_MEAN_REFERENCE="core_clk slow 100.0" $(call LAYOUT_REPORT,scripts/clock_report.tcl,build/final/test) \
		> build/final/test/clock_mean.log 2>&1; status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q '^core_clk  slow .* 100.0  FAIL' build/final/test/clock_mean.log; then \
		echo "clock report: exit $$status with a mean insertion reference of 100 ps, where it must refuse"; exit 1; fi; \
		echo "clock report: refused a mean insertion reference of 100 ps as it must"
	@GRAY_MAX_SKEW_PS=1 $(call LAYOUT_REPORT,scripts/gray_report.tcl,build/final/test) > build/final/test/gray.log 2>&1; \
		status=$$?; if [ $$status -ne 1 ] || ! grep -q '^gray_report: [0-9]* misses' build/final/test/gray.log; then \
		echo "gray report: exit $$status with a 1 ps skew bound, where it must refuse"; exit 1; fi; \
		echo "gray report: refused a 1 ps skew bound as it must"
	@$(PYTHON) scripts/slvt_share.py tests/cases/slvt_over.def > build/final/test/slvt.log 2>&1; \
		status=$$?; if [ $$status -ne 1 ] || ! grep -q '^FAIL' build/final/test/slvt.log; then \
		echo "slvt share: exit $$status on a DEF with half its cells in SLVT, where it must refuse"; exit 1; fi; \
		echo "slvt share: refused tests/cases/slvt_over.def as it must"

# hand-off checks
# Each session of OpenSTA reads only the kit's libraries of one corner, a netlist, its parasitics and one SDC. A
# constraint that names nothing is only a warning there, so the session fails on it.
# $(call PORT_TIMING,corner,sdc,netlist,top,figures,other settings)
PORT_TIMING = mkdir -p $(dir $(5)) && TIMING_CORNER=$(1) TIMING_SDC=$(2) TIMING_NETLIST=$(3) TIMING_TOP=$(4) TIMING_OUT=$(5) \
	$(6) sta -no_init -threads $(VIEW_THREADS) -exit scripts/port_timing.tcl > $(5:.txt=.log) 2>&1 \
	|| { tail -20 $(5:.txt=.log); exit 1; }; \
	if grep -E 'Warning[ 0-9]*: .*\.sdc line' $(5:.txt=.log); then echo "$(5): a constraint was not taken"; exit 1; fi

# $(call FLAT_TIMING,corner,sdc,figures,other settings)
FLAT_TIMING = $(call PORT_TIMING,$(1),$(2),build/final/$(DESIGN).v,$(DESIGN),$(3),TIMING_SPEF=build/final/$(DESIGN).$(1).spef $(4))

HANDOFF_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift,$(corner)/$(mode)))
HANDOFF_CHECK := build/handoff_check$(VIEW_GRADE)
MODEL_CHECK := build/timing_model$(VIEW_GRADE)
# Both SDCs count each budget from the register nearest the mean clock arrival, as two different timers find it.
# Register arrivals near the mean lie in clusters a leaf buffer apart (1.3 ps at SS on this layout), so the two can
# take neighbouring clusters; 2 ps allows for that and no more.
HANDOFF_TOLERANCE_PS := 2

$(HANDOFF_CHECK)/%.project.txt: $$(VIEW_SDC_$$(*F)) build/final/$(DESIGN).odb scripts/port_timing.tcl
	$(call FLAT_TIMING,$(*D),$<,$@,TIMING_PROJECT_SDC=1)

$(HANDOFF_CHECK)/%.handoff.txt: $(VIEWS)/$(VIEW_NAME).$$(*F).$$(*D).sdc build/final/$(DESIGN).odb scripts/port_timing.tcl
	$(call FLAT_TIMING,$(*D),$<,$@)

.PHONY: handoff-check handoff-check-test timing-model-check timing-model-check-test
handoff-check: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/$(run).project.txt $(HANDOFF_CHECK)/$(run).handoff.txt)
	@failed=0; for run in $(HANDOFF_RUNS); do \
		$(PYTHON) scripts/compare_timing.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) --label $$run --names project,handoff \
			$(HANDOFF_CHECK)/$$run.project.txt $(HANDOFF_CHECK)/$$run.handoff.txt \
			> $(HANDOFF_CHECK)/$$run.compare.txt || failed=1; \
		grep -E 'slacks,| all |within|differ' $(HANDOFF_CHECK)/$$run.compare.txt; \
	done; exit $$failed

# The check must refuse a hand-off SDC whose pass-through input budget has been raised by 10 ps.
handoff-check-test: $(HANDOFF_CHECK)/slow/func.project.txt $(VIEWS)/$(VIEW_NAME).func.slow.sdc
	@mkdir -p $(HANDOFF_CHECK)/test
	@sed -f tests/cases/handoff_budget.sed $(VIEWS)/$(VIEW_NAME).func.slow.sdc > $(HANDOFF_CHECK)/test/budget.sdc
	@test "$$(diff $(VIEWS)/$(VIEW_NAME).func.slow.sdc $(HANDOFF_CHECK)/test/budget.sdc | grep -c '^>')" = 1 \
		|| { echo "handoff-check-test: tests/cases/handoff_budget.sed must change exactly one line"; exit 1; }
	$(call FLAT_TIMING,slow,$(HANDOFF_CHECK)/test/budget.sdc,$(HANDOFF_CHECK)/test/budget.txt)
	@$(PYTHON) scripts/compare_timing.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) --label slow/func --names project,budget \
		$(HANDOFF_CHECK)/slow/func.project.txt $(HANDOFF_CHECK)/test/budget.txt > $(HANDOFF_CHECK)/test/compare.txt; \
		status=$$?; grep FAIL $(HANDOFF_CHECK)/test/compare.txt | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q 'setup  pt_in .*FAIL' $(HANDOFF_CHECK)/test/compare.txt; then \
			echo "handoff-check-test: exit $$status, where the check must refuse the raised pt_in budget with 1"; exit 1; \
		fi; \
		echo "handoff-check-test: refused the raised budget as it must"

# The timing model alone in a wrapper, under the hand-off constraints of its mode and corner, against the flat block at
# every port. A port may read lower than the flat block by 2% of the functional period of its clock, which is the band
# in which sign-off takes a slack as unchanged, and higher by no more than 2 ps. The resets must have no timing in the
# model, because the block synchronizes them.
MODEL_PESSIMISM_PCT := 2
MODEL_OPTIMISM_PS := 2
MODEL_RUNS := $(HANDOFF_RUNS)

.PRECIOUS: $(MODEL_CHECK)/%/wrapper.sdc
$(MODEL_CHECK)/%/wrapper.sdc: $(VIEWS)/$(VIEW_NAME).$$(*F).$$(*D).sdc $(HANDOFF_CHECK)/%.handoff.txt scripts/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_wrapper.py --netlist build/final/$(DESIGN).v --design $(DESIGN) --sdc $< \
		--arrivals $(HANDOFF_CHECK)/$*.handoff.txt --wrapper $(@D)/wrapper.v --out $@

# $(call MODEL_TIMING,corner,run,model,figures)
MODEL_TIMING = $(call PORT_TIMING,$(1),$(MODEL_CHECK)/$(2)/wrapper.sdc,$(MODEL_CHECK)/$(2)/wrapper.v,$(DESIGN)_wrapper,$(4),TIMING_MODEL=$(3) TIMING_NO_ENDPOINTS=1 TIMING_PORT_CLOCKS=1)

$(MODEL_CHECK)/%/model.txt: $(MODEL_CHECK)/%/wrapper.sdc $(VIEWS)/$$(call model_view,$$(*F),$$(*D)) \
		scripts/port_timing.tcl
	$(call MODEL_TIMING,$(*D),$*,$(VIEWS)/$(call model_view,$(*F),$(*D)),$@)

# $(call MODEL_COMPARE,run,corner,model figures,other settings), with the bands of the corner's functional clocks
MODEL_COMPARE = $(PYTHON) scripts/compare_timing.py --kinds group,port --shown group --unclocked resets --label $(1) \
	--pessimism-pct $(MODEL_PESSIMISM_PCT) --optimism-ps $(MODEL_OPTIMISM_PS) --names flat,model \
	--periods $(HANDOFF_CHECK)/$(2)/func.handoff.txt $(4) $(HANDOFF_CHECK)/$(1).handoff.txt $(3)

# A port that tb/pending names on its timing_model_ports row is a listed miss, and a row that no run needs must go.
timing-model-check: $(foreach run,$(MODEL_RUNS),$(MODEL_CHECK)/$(run)/model.txt)
	@failed=0; for run in $(MODEL_RUNS); do \
		$(call MODEL_COMPARE,$$run,$${run%/*},$(MODEL_CHECK)/$$run/model.txt,--refusals $(MODEL_CHECK)/$$run/refused.txt \
			--pending tb/pending) > $(MODEL_CHECK)/$$run/compare.txt || failed=1; \
		cat $(MODEL_CHECK)/$$run/compare.txt; \
	done; \
	if grep -q '^timing_model_ports ' tb/pending && ! cat $(foreach run,$(MODEL_RUNS),$(MODEL_CHECK)/$(run)/compare.txt) \
		| grep -q 'LISTED: '; then echo "timing-model-check: the timing_model_ports row of tb/pending names no miss"; \
		failed=1; fi; exit $$failed

# The check must refuse a copy of the slow functional model whose hold arc at one lane input is 60 ps shorter, more
# than the widest band, at that port and at no port that the model itself passes.
MODEL_TEST_PIN := rx_data0[5]

timing-model-check-test: $(MODEL_CHECK)/slow/func/model.txt
	@mkdir -p $(MODEL_CHECK)/test
	@rm -f $(MODEL_CHECK)/test/good.txt $(MODEL_CHECK)/test/refused.txt
	$(PYTHON) tests/cases/shift_model_arc.py $(VIEWS)/$(call model_view,func,slow) $(MODEL_CHECK)/test/model.lib \
		--pin '$(MODEL_TEST_PIN)' --type hold_rising --by -60
	$(call MODEL_TIMING,slow,slow/func,$(MODEL_CHECK)/test/model.lib,$(MODEL_CHECK)/test/model.txt)
	@$(call MODEL_COMPARE,slow/func,slow,$(MODEL_CHECK)/slow/func/model.txt,--refusals $(MODEL_CHECK)/test/good.txt) \
		> $(MODEL_CHECK)/test/good_compare.txt; \
		$(call MODEL_COMPARE,slow/func,slow,$(MODEL_CHECK)/test/model.txt,--refusals $(MODEL_CHECK)/test/refused.txt) \
		> $(MODEL_CHECK)/test/compare.txt; status=$$?; \
		grep -F '$(MODEL_TEST_PIN)' $(MODEL_CHECK)/test/compare.txt | sed 's/^/  /'; \
		added=$$(grep -v -x -F -f $(MODEL_CHECK)/test/good.txt $(MODEL_CHECK)/test/refused.txt); \
		if [ $$status -ne 1 ] || [ "$$added" != "hold lanes:$(MODEL_TEST_PIN)" ]; then \
			echo "timing-model-check-test: exit $$status, refused beyond the model's own misses: $${added:-nothing}"; \
			echo "timing-model-check-test: it must refuse hold lanes:$(MODEL_TEST_PIN) alone with 1"; exit 1; \
		fi; \
		echo "timing-model-check-test: refused the shortened hold arc of $(MODEL_TEST_PIN) as it must"
	@# The same refusals, all named on a pending row, are listed misses; without the row the shortened arc fails.
	@printf 'timing_model_ports %s\n' "$$(tr '\n' ' ' < $(MODEL_CHECK)/test/refused.txt)" > $(MODEL_CHECK)/test/pending; \
		$(call MODEL_COMPARE,slow/func,slow,$(MODEL_CHECK)/test/model.txt,--pending $(MODEL_CHECK)/test/pending) \
		> $(MODEL_CHECK)/test/listed.txt; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q -F 'LISTED: hold lanes:$(MODEL_TEST_PIN) ' $(MODEL_CHECK)/test/listed.txt; then \
			echo "timing-model-check-test: exit $$status, where the listed refusals must pass as listed misses"; exit 1; \
		fi; \
		echo "timing-model-check-test: the refusals on a pending row passed as listed misses, as they must"

# spare cells
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --chains $(FINAL_CHAINS)

.PHONY: check-spares check-spares-test
check-spares: build/final/$(DESIGN).odb
	$(CHECK_SPARES) build/final/$(DESIGN).v build/final/$(DESIGN).def

# The check must refuse a copy of the final netlist with one spare AOI22 taken out, and name that cell, and a copy of
# the final DEF with a spare flop of the ring clock moved 100 um east of the ring's registers.
check-spares-test: build/final/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)/check_spares_test
	@copy=$(CHECK_DIR)/check_spares_test/removed.v; log=$(CHECK_DIR)/check_spares_test/check.log; \
		removed=$$($(PYTHON) tests/cases/remove_spare.py build/final/$(DESIGN).v $$copy --kind aoi22x1) || exit 1; \
		$(CHECK_SPARES) $$copy build/final/$(DESIGN).def > $$log 2>&1; status=$$?; \
		grep '^check spares: ' $$log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q "^check spares: $$removed is missing from the netlist" $$log; then \
			echo "check-spares-test: exit $$status without $$removed, where the check must name it and exit 1"; exit 1; \
		fi; \
		echo "check-spares-test: $$removed removed, refused as it must be"
	@copy=$(CHECK_DIR)/check_spares_test/far_flop.def; log=$(CHECK_DIR)/check_spares_test/far_flop.log; \
		flop=$$(grep -o -m 1 'spare_c[0-9]*r[0-9]*_flop_ring_clk' build/final/$(DESIGN).def); \
		test -n "$$flop" || { echo "check-spares-test: no spare flop of ring_clk in the DEF"; exit 1; }; \
		$(PYTHON) tests/cases/move_port_buffer.py build/final/$(DESIGN).def $$copy --component $$flop --dx-um 100 || exit 1; \
		$(CHECK_SPARES) build/final/$(DESIGN).v $$copy > $$log 2>&1; status=$$?; \
		grep '^check spares: ' $$log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q "^check spares: $$flop: no register of ring_clk within" $$log; then \
			echo "check-spares-test: exit $$status with $$flop 100 um east, where the check must name it"; exit 1; \
		fi; \
		echo "check-spares-test: $$flop 100 um east of the ring's registers, refused as it must be"


# scan flush and four-state reset checks
CHECK_DIR ?= build/checks
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --simulator '$(call SIMULATE_NETLIST,scan_flush_tb)'
RESET_X = $(PYTHON) scripts/reset_x.py --simulator '$(call SIMULATE,reset_x_tb)'

.PHONY: scan-flush scan-flush-test reset-x reset-x-test
scan-flush: build/detail_place/detail_place.odb
	$(SCAN_FLUSH) --work $(CHECK_DIR)/scan_flush --flow-report build/scan_stitch/chains.txt build/detail_place/detail_place.v

# The check must refuse chain 7 with one flop's scan enable tied low (the simulation finds it), with two flops' scan
# inputs exchanged (the trace finds it), and a core reset pulse in the middle of shift (the reset monitor finds it).
scan-flush-test: build/detail_place/detail_place.odb
	@mkdir -p $(CHECK_DIR)/scan_flush_test
	@for fault in enable swap; do \
		case=$(CHECK_DIR)/scan_flush_test/$$fault; \
		$(PYTHON) tests/break_scan_chain.py build/detail_place/detail_place.v $$case.v --chain 7 --fault $$fault || exit 1; \
		$(SCAN_FLUSH) --work $$case --flow-report build/scan_stitch/chains.txt $$case.v > $$case.log 2>&1; status=$$?; \
		sed 's/^/  /' $$case.log; \
		if [ $$status -ne 1 ] || ! grep -q '^scan flush: chain 7: ' $$case.log; then \
			echo "$$fault: exit $$status, where the check must refuse chain 7 with 1"; exit 1; \
		fi; \
		echo "$$fault: refused as it must be"; \
	done
	@case=$(CHECK_DIR)/scan_flush_test/reset; \
		$(SCAN_FLUSH) --work $$case --flow-report build/scan_stitch/chains.txt --plusarg +reset_pulse_ns=200 \
		build/detail_place/detail_place.v > $$case.log 2>&1; status=$$?; sed 's/^/  /' $$case.log; \
		if [ $$status -ne 1 ] || ! grep -q '^scan flush: reset asserted during shift' $$case.log; then \
			echo "reset: exit $$status, where the check must refuse a reset pulse during shift with 1"; exit 1; \
		fi; \
		echo "reset: refused as it must be"

# The benches that have a core clock run at the core periods of both grades, and their faulty copies at the first.
BENCH_CORE_PERIODS := 0.8888 0.8

reset-x:
	@for period in $(BENCH_CORE_PERIODS); do \
		$(RESET_X) --work $(CHECK_DIR)/reset_x_$$period --period-ns $$period || exit 1; \
	done

# The check must find pkt_valid unknown in a copy of the RTL whose skid buffer level has lost its reset.
reset-x-test:
	@rm -rf $(CHECK_DIR)/reset_x_test && mkdir -p $(CHECK_DIR)/reset_x_test && cp -r rtl $(CHECK_DIR)/reset_x_test/
	@patch -s -p1 -d $(CHECK_DIR)/reset_x_test < tests/cases/reset_x_skid_level.patch
	@$(RESET_X) --work $(CHECK_DIR)/reset_x_test --rtl-root $(CHECK_DIR)/reset_x_test > $(CHECK_DIR)/reset_x_test/check.log 2>&1; \
		status=$$?; sed 's/^/  /' $(CHECK_DIR)/reset_x_test/check.log; \
		if [ $$status -ne 1 ] || ! grep -q '^reset x: pkt_valid: unknown' $(CHECK_DIR)/reset_x_test/check.log; then \
			echo "reset-x-test: exit $$status, where the check must find pkt_valid unknown and exit 1"; exit 1; \
		fi; \
		echo "reset-x-test: refused as it must be"

# lane FIFO handshake bench of one lane and the core
LANE_FIFO = $(PYTHON) scripts/lane_fifo.py --simulator '$(call SIMULATE,lane_fifo_tb)'

.PHONY: lane-fifo lane-fifo-test
lane-fifo:
	@for period in $(BENCH_CORE_PERIODS); do \
		$(LANE_FIFO) --work $(CHECK_DIR)/lane_fifo_$$period --period-ns $$period || exit 1; \
	done

# The bench must fail on each copy of the RTL with a deliberate fault, with the message that the patch names.
lane-fifo-test:
	@for case in tests/cases/lane_fifo_*.patch; do \
		name=$$(basename $$case .patch); work=$(CHECK_DIR)/lane_fifo_test/$$name; \
		expected=$$(sed -n 's/^Expected: //p' $$case); \
		test -n "$$expected" || { echo "$$case: no Expected line"; exit 1; }; \
		rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/ && patch -s -p1 -d $$work < $$case || exit 1; \
		$(LANE_FIFO) --work $$work --rtl-root $$work --seeds 1 > $$work/check.log 2>&1; status=$$?; \
		sed -n '1,8s/^/  /p' $$work/check.log; \
		if [ $$status -ne 1 ] || ! grep -q -F -- "$$expected" $$work/check.log; then \
			echo "$$name: exit $$status, where the bench must fail with: $$expected"; exit 1; \
		fi; \
		echo "$$name: failed as it must"; \
	done

# unit benches of the register file, the GFP counters, the queues, the lanes, the period boundary and the framer's
# timers, each driving its modules' ports
UNIT_BENCH = $(PYTHON) scripts/unit_bench.py --simulator '$(call SIMULATE,{top})'

.PHONY: unit-benches unit-benches-test
unit-benches:
	@for period in $(BENCH_CORE_PERIODS); do \
		$(UNIT_BENCH) --work $(CHECK_DIR)/unit_benches_$$period --period-ns $$period reg_file gfp_count queue lanes period framer \
			|| exit 1; \
	done

# Each bench must fail on a copy of the RTL with a deliberate fault, with the message that the patch names, at the core
# period of its Period line or else the first grade's.
unit-benches-test:
	@for case in tests/cases/unit_*.patch; do \
		name=$$(basename $$case .patch); work=$(CHECK_DIR)/unit_benches_test/$$name; \
		bench=$$(sed -n 's/^Bench: //p' $$case); expected=$$(sed -n 's/^Expected: //p' $$case); \
		period=$$(sed -n 's/^Period: //p' $$case); period=$${period:-$(firstword $(BENCH_CORE_PERIODS))}; \
		test -n "$$bench" -a -n "$$expected" || { echo "$$case: no Bench or Expected line"; exit 1; }; \
		rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/ && patch -s -p1 -d $$work < $$case || exit 1; \
		$(UNIT_BENCH) $$bench --work $$work --rtl-root $$work --seeds 1 --period-ns $$period > $$work/check.log 2>&1; \
		status=$$?; \
		grep '^unit bench: ' $$work/check.log | head -4 | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q -F -- "$$expected" $$work/check.log; then \
			echo "$$name: exit $$status, where the $$bench bench must fail with: $$expected"; exit 1; \
		fi; \
		echo "$$name: failed as it must"; \
	done

include tests/queues_lanes.mk

# The bench's reset runs again in four states, where an unknown output fails them. A run passes only with exit 0, a
# BENCH PASS line and no BENCH FAIL line: $(call RESET_RUN,rtl folder,run,log,more plusargs).
RESET_RUN_NAMES := lane_reset core_reset ring_reset
RESET_RUN_BENCH := tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_64x64.v tb/macros/fakeram_256x128.v \
	tb/macros/fakeram7_256x32.v tb/kemenche_tb_pkg.sv tb/kemenche_gdm_tb.sv
RESET_RUN = { timeout 300 $(call SIMULATE,kemenche_gdm_tb) $(addprefix $(1)/,$(notdir $(RTL_FILES))) $(RESET_RUN_BENCH) \
	+test=$(2) $(4) > $(3) 2>&1 && grep -qx 'BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3); }

.PHONY: reset-runs reset-runs-test
reset-runs:
	@mkdir -p $(CHECK_DIR)/reset_runs
	@for period in $(BENCH_CORE_PERIODS); do \
		for run in $(RESET_RUN_NAMES); do \
			log=$(CHECK_DIR)/reset_runs/$${run}_$$period.log; \
			if ! $(call RESET_RUN,rtl,$$run,$$log,+period_ns=$$period); then \
				grep 'BENCH FAIL' $$log | head -5; echo "reset run $$run at $$period ns failed, log $$log"; exit 1; \
			fi; \
			echo "reset run $$run at $$period ns: pass in four states"; \
		done; \
	done

# The runs must fail on a copy of the RTL whose skid buffer level resets to one, which presents unknown flags.
reset-runs-test:
	@rm -rf $(CHECK_DIR)/reset_runs_test && mkdir -p $(CHECK_DIR)/reset_runs_test && cp -r rtl $(CHECK_DIR)/reset_runs_test/
	@patch -s -p1 -d $(CHECK_DIR)/reset_runs_test < tests/cases/reset_runs_skid_unknown.patch
	@log=$(CHECK_DIR)/reset_runs_test/ring_reset.log; \
		if $(call RESET_RUN,$(CHECK_DIR)/reset_runs_test/rtl,ring_reset,$$log); then \
			echo "reset-runs-test: ring_reset passed, where an unknown output must fail it"; exit 1; \
		fi; \
		grep 'BENCH FAIL' $$log | head -3 | sed 's/^/  /'; \
		if ! grep -q 'BENCH FAIL core output unknown' $$log; then \
			echo "reset-runs-test: ring_reset failed without finding the unknown output"; exit 1; \
		fi; \
		echo "reset-runs-test: refused as it must be"

include tests/interface_runs.mk
include flow/grade.mk
include flow/release_layout.mk

.PHONY: FORCE
FORCE:

# trial top
# Three instances of the block on the chip's supply grid, every signal pin on a port of the top, built from the hand-off
# views alone with the kit's libraries, routed by the router and timed in OpenSTA with the timing models under
# constraints written from the hand-off SDCs. Everything goes to build/trial_top/.
# The third instance stands on the next row east of the mirrored second. With TRIAL_ARRANGEMENT=stacked it stands above
# the first instance as in run 20's first arrangement, and everything goes to build/trial_top_stacked/.
TRIAL_ARRANGEMENT := diagonal
TRIAL := build/trial_top$(VIEW_GRADE)$(if $(filter-out diagonal,$(TRIAL_ARRANGEMENT)),_$(TRIAL_ARRANGEMENT))
TRIAL_TOP := kemenche_trial_top
TRIAL_THREADS := 4
TRIAL_INSTANCES := gdm0 gdm1 gdm2
TRIAL_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode).$(corner)))
TRIAL_SPEF := $(TRIAL)/route/$(TRIAL_TOP).spef

# A shift-mode model is taken where the views list one, else the functional model of the corner: $(call
# TRIAL_MODEL,mode,corner)
TRIAL_MODEL = $(or $(filter %/$(VIEW_NAME)_$(1)_$(2).lib,$(VIEW_FILES)),$(VIEWS)/$(VIEW_NAME)_$(2).lib)

.PHONY: trial-top trial-top-test
.PRECIOUS: $(TRIAL)/timing/%.arrivals $(TRIAL)/timing/%.sdc
$(TRIAL)/top.v: $(VIEWS)/$(DESIGN).lef trial_top/top_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) trial_top/top_netlist.py $< --macro $(DESIGN) --top $(TRIAL_TOP) --instances $(TRIAL_INSTANCES) -o $@

TRIAL_LAYOUT_INPUTS := flow/trial_top.tcl flow/trial_top_settings.tcl flow/settings.tcl $(ROUTE_CHECKS)
TRIAL_LEF = $(VIEWS)/$(DESIGN).lef
TRIAL_LAYOUT = TOP_LEF=$(TRIAL_LEF) TOP_NETLIST=$(TRIAL)/top.v TOP_ARRANGEMENT=$(TRIAL_ARRANGEMENT) \
	ROUTE_CHECKS=$(ROUTE_CHECKS) FLOW_THREADS=$(TRIAL_THREADS) $(call LAYOUT,trial_top,$(1),$(2))

$(TRIAL)/plan/plan.odb: $(TRIAL)/top.v $(VIEWS)/$(DESIGN).lef $(TRIAL_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	$(call TRIAL_LAYOUT,,plan)

$(TRIAL_SPEF): $(TRIAL)/plan/plan.odb $(TRIAL_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	$(call TRIAL_LAYOUT,$<,route)

# The same top with repeaters on its nets, in build/trial_top/repeaters/: the cells' grid and rows outside the
# instances, and the router's repair at the slow corner under the top's functional constraints.
TRIAL_REPEATERS := $(TRIAL)/repeaters
$(TRIAL_REPEATERS)/plan/plan.odb: $(TRIAL)/top.v $(VIEWS)/$(DESIGN).lef $(TRIAL_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	TOP_REPEATERS=1 $(call TRIAL_LAYOUT,,plan)

$(TRIAL_REPEATERS)/repair/repair.odb: $(TRIAL_REPEATERS)/plan/plan.odb $(TRIAL)/timing/func.slow.sdc \
		$(VIEWS)/$(VIEW_NAME)_slow.lib $(TRIAL_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	TOP_SDC=$(TRIAL)/timing/func.slow.sdc TOP_MODEL=$(VIEWS)/$(VIEW_NAME)_slow.lib $(call TRIAL_LAYOUT,$<,repair)

$(TRIAL_REPEATERS)/route/$(TRIAL_TOP).spef: $(TRIAL_REPEATERS)/repair/repair.odb $(TRIAL_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	$(call TRIAL_LAYOUT,$<,route)

# Each budget counts from a register inside the block, whose clock arrival behind the block's clock pin is read from
# the hand-off netlist and parasitics in a session of one corner.
$(TRIAL)/timing/%.arrivals: $(VIEWS)/$(VIEW_NAME).%.sdc $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).slow.spef \
		$(VIEWS)/$(DESIGN).fast.spef trial_top/arrivals.tcl
	@mkdir -p $(@D)
	TIMING_CORNER=$(subst .,,$(suffix $*)) TIMING_NETLIST=$(VIEWS)/$(DESIGN).v \
		TIMING_SPEF=$(VIEWS)/$(DESIGN)$(suffix $*).spef TIMING_SDC=$< TIMING_OUT=$@ \
		sta -no_init -threads $(TRIAL_THREADS) -exit trial_top/arrivals.tcl > $(@:.arrivals=.arrivals.log) 2>&1 \
		|| { tail -20 $(@:.arrivals=.arrivals.log); exit 1; }

$(TRIAL)/timing/%.sdc: $(VIEWS)/$(VIEW_NAME).%.sdc $(TRIAL)/timing/%.arrivals trial_top/top_constraints.py
	$(PYTHON) trial_top/top_constraints.py --sdc $< --arrivals $(TRIAL)/timing/$*.arrivals \
		--instances $(TRIAL_INSTANCES) --out $@ \
		--header "Generated by make trial-top from $(notdir $<) (trial_top/top_constraints.py). Do not edit."

# $(call TRIAL_TIMING,mode.corner,figures,netlist,parasitics or nothing)
TRIAL_TIMING = TIMING_CORNER=$(subst .,,$(suffix $(1))) \
	TIMING_MODEL=$(call TRIAL_MODEL,$(basename $(1)),$(subst .,,$(suffix $(1)))) TIMING_NETLIST=$(3) \
	TIMING_SDC=$(TRIAL)/timing/$(1).sdc TIMING_OUT=$(2) $(if $(4),TIMING_SPEF=$(4)) \
	sta -no_init -threads $(TRIAL_THREADS) -exit trial_top/timing.tcl > $(2:.txt=.log) 2>&1 \
	|| { tail -20 $(2:.txt=.log); exit 1; }; \
	if grep -E 'Warning[ 0-9]*: .*\.sdc line' $(2:.txt=.log); then echo "$(2): a constraint was not taken"; exit 1; fi

TRIAL_TIMING_INPUTS = $(TRIAL)/timing/%.sdc $$(call TRIAL_MODEL,$$(basename $$*),$$(subst .,,$$(suffix $$*))) \
	trial_top/timing.tcl flow/trial_top_settings.tcl

$(TRIAL)/timing/%.txt: $(TRIAL_TIMING_INPUTS) $(TRIAL_SPEF)
	$(call TRIAL_TIMING,$*,$@,$(TRIAL)/route/$(TRIAL_TOP).v,$(TRIAL_SPEF))

# the same without the top's wires, which shows what they cost
$(TRIAL)/timing/%.unwired.txt: $(TRIAL_TIMING_INPUTS) $(TRIAL)/top.v
	$(call TRIAL_TIMING,$*,$@,$(TRIAL)/top.v,)

$(TRIAL_REPEATERS)/timing/%.txt: $(TRIAL_TIMING_INPUTS) $(TRIAL_REPEATERS)/route/$(TRIAL_TOP).spef
	@mkdir -p $(@D)
	$(call TRIAL_TIMING,$*,$@,$(TRIAL_REPEATERS)/route/$(TRIAL_TOP).v,$(TRIAL_REPEATERS)/route/$(TRIAL_TOP).spef)

trial-top: $(foreach run,$(TRIAL_RUNS),$(TRIAL)/timing/$(run).txt $(TRIAL)/timing/$(run).unwired.txt)
	@cat $(TRIAL)/route/route.txt
	@printf '%-12s %-36s %12s %12s %12s %12s\n' run model setup hold "setup, no wires" "hold, no wires"
	@for run in $(TRIAL_RUNS); do \
		printf '%-12s %-36s %12s %12s %12s %12s\n' $$run \
			"$$(sed -n 's/^model\t//p' $(TRIAL)/timing/$$run.txt | xargs basename)" \
			$$(sed -n 's/^worst\tsetup\tall\t//p' $(TRIAL)/timing/$$run.txt) \
			$$(sed -n 's/^worst\thold\tall\t//p' $(TRIAL)/timing/$$run.txt) \
			$$(sed -n 's/^worst\tsetup\tall\t//p' $(TRIAL)/timing/$$run.unwired.txt) \
			$$(sed -n 's/^worst\thold\tall\t//p' $(TRIAL)/timing/$$run.unwired.txt); \
	done | tee $(TRIAL)/summary.txt

# The routed top with repeaters does not yet pass the router's checks (run 20), so this target is a listed miss.
.PHONY: trial-top-repeaters
trial-top-repeaters: $(foreach run,$(TRIAL_RUNS),$(TRIAL_REPEATERS)/timing/$(run).txt)
	@cat $(TRIAL_REPEATERS)/repair/repair.txt $(TRIAL_REPEATERS)/route/route.txt
	@for run in $(TRIAL_RUNS); do \
		printf '%-12s %12s %12s\n' $$run $$(sed -n 's/^worst\tsetup\tall\t//p' $(TRIAL_REPEATERS)/timing/$$run.txt) \
			$$(sed -n 's/^worst\thold\tall\t//p' $(TRIAL_REPEATERS)/timing/$$run.txt); \
	done

# The plan must refuse the chip's straps moved 20 um off the notes' rows, and an abstract whose west pins lie off the
# M4 tracks. The constraint writer must refuse a hand-off SDC with a command that it does not know.
TRIAL_STRAP_SHIFT := 0
$(TRIAL)/test/straps/refused: TRIAL_STRAP_SHIFT := 20
$(TRIAL)/test/straps/refused: TRIAL_EXPECTED := the supply grid breaks the strap rows
$(TRIAL)/test/pins/refused: TRIAL_LEF = $(TRIAL)/test/pins/off_track.lef
$(TRIAL)/test/pins/refused: TRIAL_EXPECTED := instance pins off their layer's tracks

$(TRIAL)/test/%/refused: $(TRIAL)/top.v $(VIEWS)/$(DESIGN).lef $(TRIAL_LAYOUT_INPUTS) \
		tests/cases/trial_top_pins_off_track.awk FORCE
	@rm -f $@ && mkdir -p $(@D)
	@awk -f tests/cases/trial_top_pins_off_track.awk $(VIEWS)/$(DESIGN).lef > $(@D)/off_track.lef
	@if ( TOP_STRAP_SHIFT=$(TRIAL_STRAP_SHIFT) $(call TRIAL_LAYOUT,,plan) ) > $(@D)/make.log 2>&1; then \
		echo "$*: the plan passed, where it must be refused"; exit 1; fi
	@grep '^layout: ' $(@D)/log | tail -2 | sed 's/^/  /'
	@grep -q -F "$(TRIAL_EXPECTED)" $(@D)/log || { echo "$*: refused, but not with: $(TRIAL_EXPECTED)"; exit 1; }
	@echo "$*: refused as it must be" | tee $@

trial-top-test: $(TRIAL)/test/straps/refused $(TRIAL)/test/pins/refused $(TRIAL)/timing/func.slow.arrivals
	@sed '$$a set_input_transition 20 [all_inputs]' $(VIEWS)/$(VIEW_NAME).func.slow.sdc > $(TRIAL)/test/unknown.sdc
	@if $(PYTHON) trial_top/top_constraints.py --sdc $(TRIAL)/test/unknown.sdc --arrivals $(TRIAL)/timing/func.slow.arrivals \
		--instances $(TRIAL_INSTANCES) --header test --out $(TRIAL)/test/unknown.top.sdc > $(TRIAL)/test/unknown.log 2>&1; \
		then echo "constraints: an unknown command was taken, where it must be refused"; exit 1; fi
	@sed 's/^/  /' $(TRIAL)/test/unknown.log
	@grep -q 'set_input_transition is not understood' $(TRIAL)/test/unknown.log \
		|| { echo "constraints: refused, but not for the unknown command"; exit 1; }
	@echo "constraints: refused as it must be"

