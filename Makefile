PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cauca_vse.toml

.PHONY: all ci cases test-model bench mutants early check-floorplan model signoff own-checks feed-points \
  check-floorplan-final fill-timing-final density-report-final clean layout-image cell-count correlation \
  power-breakdown clock-report-filled liberty-diff check-drop-in

all: final

# the views, sign-off and the checks below read the layout that build/flow builds; a later
# metal-only change (eco/) reads it as its start
RELEASE_BUILD = build/flow

include flow/Makefile.inc
include flow/views.mk
include flow/checks.mk
include tb/gate/gate.mk
include tb/row/row.mk
include tb/drop_count.mk
include eco/eco.mk

cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,faults

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb

model:
	$(MAKE) -C model

ci: test-model mutants row-sim place early check-floorplan

# the whole sign-off from a clean checkout: layout to GDS, views, the sign-off command, then the
# project's own checks, each run even when another fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-floorplan-final scan-shift four-state check-pins check-current-density clock-report-final \
  check-ports row-timing fill-timing-final clock-report-filled density-report-final drop-count-rtl drop-count-gate \
  check-drop-in

# The row simulation of the final netlist runs beside the sign-off command, since it takes half an
# hour on one thread.
signoff: final views feed-points
	@mkdir -p $(ROW_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory row-sim-gate > $(ROW_BUILD)/row_sim_gate.log 2>&1 & row=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if wait $$row; then echo "row-sim-gate: PASS"; else tail -n 20 $(ROW_BUILD)/row_sim_gate.log; \
	  echo "row-sim-gate: FAIL"; status=1; fi; \
	exit $$status

own-checks: $(OWN_CHECKS)

# the routed layout against the floorplan and scan targets
check-floorplan-final: final
	FLOW_DB=$(RELEASE_BUILD)/6_final.odb UTILIZATION_TOLERANCE=0.5 $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/check_floorplan.tcl

# fill timing and density of the released layout
fill-timing-final density-report-final: %-final: final
	$(MAKE) --no-print-directory $* FLOW_BUILD=$(RELEASE_BUILD)

# the clock report again on fill-timing's extraction, with the metal fill grounded
clock-report-filled:
	@mkdir -p $(RELEASE_BUILD)/reports/filled
	$(MAKE) --no-print-directory clock-report-final CLOCK_SPEF=$(RELEASE_BUILD)/6_final_filled \
	  CLOCK_REPORT_DIR=$(RELEASE_BUILD)/reports/filled

# feed points of the drop analysis, written into the sign-off configuration
feed-points: final
	FLOW_DB=$(RELEASE_BUILD)/6_final.odb FEED_POINTS=signoff/feed_points.toml $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/feed_points.tcl

clean:
	rm -rf build/flow build/eco build/signoff build/views build/views_work build/gate build/row build/drop

# runs/layout.png from the routed layout: SRAMs, pins and the cells coloured by unit, without wires
LAYOUT_IMAGE ?= runs/layout.png
layout-image: final
	LAYOUT_DB=$(RELEASE_BUILD)/6_final.odb LAYOUT_UNITS=$(RELEASE_BUILD)/reports/layout_units.csv \
	  $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/layout_units.tcl
	klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py -rd units=$(RELEASE_BUILD)/reports/layout_units.csv \
	  -rd png=$(LAYOUT_IMAGE)

# power by class of cell and the clock network's by unit, on the bench's workload activity that
# sign-off wrote; POWER_SPEF= estimates the wires of a placed stage (POWER_DB=build/flow/4_cts.odb)
POWER_DB ?= build/flow/6_final.odb
POWER_SPEF ?= build/signoff/cauca_vse/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= build/signoff/cauca_vse/activity/activity.tcl
POWER_REPORT ?= build/flow/reports/power_breakdown.txt
power-breakdown:
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(POWER_REPORT) \
	  $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/power_breakdown.tcl

# placed cells by what added them, after placement, clock tree and on the final layout
CELL_COUNT_STAGES ?= 3_place 4_cts 6_final
cell-count: final
	for stage in $(CELL_COUNT_STAGES); do \
	  CELL_COUNT_DB=$(FLOW_BUILD)/$$stage.odb CELL_COUNT_SYNTH=$(FLOW_BUILD)/1_synth.odb \
	  CELL_COUNT_REPORT=$(FLOW_BUILD)/reports/cell_count_$$stage.txt \
	  $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/cell_count.tcl || exit 1; \
	done

# the views of build/views against a release's (RELEASE_BEFORE, a git revision): the largest change
# of each kind of Liberty arc at each corner, and the abstract and pin order, which a drop-in keeps
RELEASE_BEFORE ?= 9f26dae
liberty-diff:
	@mkdir -p $(VIEWS_WORK)
	@for corner in slow typ fast; do \
	  git show $(RELEASE_BEFORE):views/cauca_vse_$$corner.lib > $(VIEWS_WORK)/before_$$corner.lib || exit 1; \
	  echo "$$corner:"; \
	  $(PYTHON) $(FLOW_DIR)/scripts/liberty_diff.py $(VIEWS_WORK)/before_$$corner.lib $(VIEWS_DIR)/cauca_vse_$$corner.lib || exit 1; \
	done

check-drop-in:
	@mkdir -p $(VIEWS_WORK)
	@git show $(RELEASE_BEFORE):views/cauca_vse.lef > $(VIEWS_WORK)/before.lef
	@git show $(RELEASE_BEFORE):views/pin_order.cfg > $(VIEWS_WORK)/before_pin_order.cfg
	@test -s $(VIEWS_DIR)/cauca_vse.lef -a -s $(VIEWS_DIR)/pin_order.cfg || { echo "check-drop-in: FAIL, no views"; exit 1; }
	@status=0; \
	cmp -s $(VIEWS_WORK)/before_pin_order.cfg $(VIEWS_DIR)/pin_order.cfg || { echo "check-drop-in: FAIL, the pin order differs"; status=1; }; \
	lines=$$(diff $(VIEWS_WORK)/before.lef $(VIEWS_DIR)/cauca_vse.lef | grep -c '^[<>]'); \
	other=$$(diff $(VIEWS_WORK)/before.lef $(VIEWS_DIR)/cauca_vse.lef | grep '^[<>]' | grep -vc ANTENNADIFFAREA); \
	if [ $$lines -gt 0 ]; then \
	  echo "check-drop-in: FAIL, $$lines LEF lines differ from $(RELEASE_BEFORE)'s, $$other of them other than ANTENNADIFFAREA"; status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "check-drop-in: PASS, LEF and pin order equal $(RELEASE_BEFORE)'s"; fi; \
	exit $$status
