# Apiary-SF build: RTL to GDS with Yosys and OpenROAD, then sign-off

DESIGN      := apiary_sf
BUILD       := build/$(DESIGN)
ECO         := build/$(DESIGN)_eco
HANDOFF     := build/handoff
THREADS     ?= 8
OPENROAD    = openroad -no_init -no_splash -threads $(THREADS) -exit
# Placement and routing results depend on the thread count, so the stages
# that decide the layout run at a fixed count whatever THREADS says.
PLACE_RUN   := THREADS=4 openroad -no_init -no_splash -threads 4 -exit
ROUTE_RUN   := THREADS=12 openroad -no_init -no_splash -threads 12 -exit
YOSYS       := yosys -q
SIGNOFF_CORES ?= 12
# extra flags of the sign-off runs, such as --record or --release
SIGNOFF_FLAGS ?=
# clocks of the two revisions (ps), and the ECO's last round
BASE_PERIOD := 1111.0
ECO_PERIOD  := 1066.7
ECO_LAST    := $(ECO)/round1
export DESIGN BUILD THREADS
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL         := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC    := constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl

.PHONY: FORCE all synth floorplan gpl place cts route final bumps views eco handoff signoff checks ci-flow model bench clean
.DELETE_ON_ERROR:

all: final

# A stage reruns when the content of its inputs changes, not their dates: each
# stage depends on a stamp holding the hash of its own scripts and sources.
stamp = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@
FORCE:
$(BUILD)/stamps/views: flow/macro_views.py FORCE ; $(stamp)
$(BUILD)/stamps/synth: $(RTL) flow/synth.tcl flow/settings.tcl FORCE ; $(stamp)
$(BUILD)/stamps/floorplan: flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/taps.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE ; $(stamp)
$(BUILD)/stamps/place: flow/place.tcl flow/pins.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE ; $(stamp)
$(BUILD)/stamps/cts: flow/cts.tcl flow/clone_gates.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE ; $(stamp)
$(BUILD)/stamps/route: flow/route.tcl $(FLOW_COMMON) $(SDC_FUNC) FORCE ; $(stamp)
$(BUILD)/stamps/final: flow/extract.tcl flow/repair.tcl flow/rounds.tcl flow/stream.py $(FLOW_COMMON) $(SDC_FUNC) FORCE ; $(stamp)
$(ECO)/stamps/round1: eco/common.tcl eco/round1.tcl flow/rounds.tcl flow/stream.py $(FLOW_COMMON) $(SDC_FUNC) FORCE ; $(stamp)
$(HANDOFF)/stamps/views: flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE ; $(stamp)

# stages, each leaving a checkpoint in $(BUILD)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds

$(BUILD)/views.done: $(BUILD)/stamps/views
	mkdir -p $(BUILD)/views
	python3 flow/macro_views.py $(BUILD)/views
	touch $@

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth $(BUILD)/views.done
	mkdir -p $(BUILD)/logs
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan $(BUILD)/1_synth.v
	$(PLACE_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/stamps/place $(BUILD)/2_floorplan.odb
	$(PLACE_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts $(BUILD)/3_place.odb
	$(PLACE_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

$(BUILD)/5_route.odb: $(BUILD)/stamps/route $(BUILD)/4_cts.odb
	$(ROUTE_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

# The final stage repairs setup, hold and slew once more on the routed
# database's own extraction, routes the changes and writes the views.
$(BUILD)/6_final.gds: $(BUILD)/stamps/final $(BUILD)/5_route.odb
	$(ROUTE_RUN) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/6_extract.log
	$(ROUTE_RUN) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

# timing ECO to 937.5 MHz: rounds on the routed 900 MHz database, each
# starting from the one before
eco: $(ECO_LAST).gds

$(ECO)/round1.gds: $(ECO)/stamps/round1 $(BUILD)/6_final.gds
	mkdir -p $(ECO)/logs
	ECO_BUILD=$(ECO) $(ROUTE_RUN) eco/round1.tcl 2>&1 | tee $(ECO)/logs/round1.log

# hand-off views of each revision: GDS, netlist, abstract LEF, the SDC of each
# mode, and SPEF and Liberty for each corner, one OpenROAD session a view
define handoff_views
mkdir -p $(HANDOFF)/$(1)/logs
cp $(2).gds $(HANDOFF)/$(1)/$(DESIGN).gds
cp $(2).v $(HANDOFF)/$(1)/$(DESIGN).v
for view in func shift slow fast; do \
  VIEW=$$view CHECKPOINT=$(2).odb PERIOD=$(3) OUT=$(HANDOFF)/$(1) \
    $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/$(1)/logs/$$view.log || exit 1; \
done
touch $@
endef

handoff: $(HANDOFF)/base/views.done $(HANDOFF)/eco/views.done

$(HANDOFF)/base/views.done: $(HANDOFF)/stamps/views $(BUILD)/6_final.gds
	$(call handoff_views,base,$(BUILD)/6_final,$(BASE_PERIOD))

$(HANDOFF)/eco/views.done: $(HANDOFF)/stamps/views $(ECO_LAST).gds
	$(call handoff_views,eco,$(ECO_LAST),$(ECO_PERIOD))

# global placement only, for CI: fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
gpl: $(BUILD)/3_gpl.odb
$(BUILD)/3_gpl.odb: $(BUILD)/stamps/place $(BUILD)/2_floorplan.odb
	STOP_AFTER=global_place $(PLACE_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_gpl.log

# supply feed points for signoff/$(DESIGN).common.toml, again whenever the outline changes
bumps: $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/bumps.tcl

# Both revisions are signed off, each at its own clock. The own checks, the
# drop maps and the layout pictures are made whatever the verdicts; the
# target's exit status fails on any miss.
signoff: final eco
	status=0; \
	for config in $(DESIGN) $(DESIGN)_eco; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  for rail in VDD:0.7 VSS:0; do \
	    python3 scripts/ir_map.py build/signoff/$$config/ir/$${rail%:*}.voltage.csv \
	      build/signoff/$$config/ir_$${rail%:*}.png $${rail#*:} 0.7 || status=1; \
	  done; \
	done; \
	$(MAKE) checks REVISION=base || status=1; \
	$(MAKE) checks REVISION=eco || status=1; \
	$$PYTHON_EXE scripts/layout_picture.py $(BUILD)/6_final.odb build/signoff/$(DESIGN)/layout.png || status=1; \
	$$PYTHON_EXE scripts/layout_picture.py $(ECO_LAST).odb build/signoff/$(DESIGN)_eco/layout.png || status=1; \
	exit $$status

# the project's own checks, which the command does not make, on one revision
# (REVISION=base or eco): scan shift on its netlist, four-state reset of the
# RTL, clock tree, Vt mix, the paths that the design review named, the
# floorplan and cells by kind
REVISION    ?= base
CHECK_DB     = $(if $(filter eco,$(REVISION)),$(ECO_LAST),$(BUILD)/6_final)
CHECK_PERIOD = $(if $(filter eco,$(REVISION)),$(ECO_PERIOD),$(BASE_PERIOD))
# Every check runs whatever the one before gave; the target fails if any did.
checks:
	status=0; \
	scripts/scan_shift.sh $(CHECK_DB).v $(BUILD)/scan_chains.txt || status=1; \
	scripts/four_state.sh || status=1; \
	CHECKPOINT=$(CHECK_DB).odb PERIOD=$(CHECK_PERIOD) $(OPENROAD) scripts/clock_report.tcl || status=1; \
	$(OPENROAD) -db $(CHECK_DB).odb scripts/vt_mix.tcl || status=1; \
	CHECKPOINT=$(CHECK_DB).odb PERIOD=$(CHECK_PERIOD) $(OPENROAD) scripts/review_paths.tcl || status=1; \
	$(OPENROAD) -db $(CHECK_DB).odb scripts/check_floorplan.tcl || status=1; \
	$(OPENROAD) -db $(CHECK_DB).odb scripts/cell_kinds.tcl || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# protocol models, outside CI
model:
	$(MAKE) -C model

# continuous integration: specification lock, design description, bench,
# coverage and mutants, the flow through global placement, early constraint
# checks and the floorplan and scan chain check
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) gpl
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_gpl.odb --out build/signoff_early
	$(OPENROAD) -db $(BUILD)/3_gpl.odb scripts/check_floorplan.tcl
	@echo "4 passed, 0 failed"
