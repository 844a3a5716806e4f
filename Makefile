PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cauca_vse.toml

.PHONY: all ci cases test-model bench mutants early check-floorplan model signoff own-checks feed-points \
  check-floorplan-final fill-timing-final density-report-final clean layout-image cell-count correlation

all: eco-final

# Release 1.3 is a change on the layout of release 1.2, whose RTL, benches and flow stay frozen
# and build it in build/flow. The change (eco/) builds in build/eco, from patched copies of the
# RTL and benches, and the views, sign-off and the checks below read its layout.
RELEASE_BUILD = build/eco
ECO_COPY = $(RELEASE_BUILD)/src
VIEWS_ODB = $(RELEASE_BUILD)/6_final.odb
VIEWS_SPEF = $(RELEASE_BUILD)/6_final
VIEWS_SETTINGS = $(RELEASE_BUILD)/settings.tcl
VIEWS_GDS = $(RELEASE_BUILD)/6_final.gds
PINS_DEF = $(RELEASE_BUILD)/6_final.def
CLOCK_DB = $(RELEASE_BUILD)/6_final.odb
CLOCK_SPEF = $(RELEASE_BUILD)/6_final
CLOCK_REPORT_DIR = $(RELEASE_BUILD)/reports
FILL_DB = $(RELEASE_BUILD)/6_final.odb
GATE_NETLIST = $(RELEASE_BUILD)/6_final.v
ROW_NETLIST = $(RELEASE_BUILD)/6_final.v
override GATE_DIR := $(ECO_COPY)/tb/gate
override ROW_DIR := $(ECO_COPY)/tb/row
override ROW_RTL_FILES := $(addprefix $(ECO_COPY)/,$(shell jq -r '.files[]' design.json))

include flow/Makefile.inc
include flow/views.mk
include flow/checks.mk
include tb/gate/gate.mk
include tb/row/row.mk
include eco/eco.mk
include eco/bench.mk

cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

bench: eco-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants: eco-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb

model:
	$(MAKE) -C model

ci: eco-src test-model mutants row-sim place early check-floorplan

# the whole sign-off from a clean checkout: layout to GDS, views, the sign-off command, then the
# project's own checks, each run even when another fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-start check-change-list check-floorplan-final scan-shift four-state check-pins check-current-density \
  clock-report-final check-ports row-timing fill-timing-final density-report-final drop-count-rtl drop-count-gate \
  mask-list

# The row simulation of the final netlist runs beside the sign-off command, since it takes half an
# hour on one thread.
signoff: eco-synth eco-final views feed-points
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
check-floorplan-final: eco-final
	FLOW_DB=$(RELEASE_BUILD)/6_final.odb UTILIZATION_TOLERANCE=0.5 $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/check_floorplan.tcl

# fill timing and density of the released layout
fill-timing-final density-report-final: %-final: eco-final
	$(MAKE) --no-print-directory $* FLOW_BUILD=$(RELEASE_BUILD)

# feed points of the drop analysis, written into the sign-off configuration
feed-points: eco-final
	FLOW_DB=$(RELEASE_BUILD)/6_final.odb FEED_POINTS=signoff/feed_points.toml $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/feed_points.tcl

clean:
	rm -rf build/flow build/eco build/signoff build/views build/views_work build/gate build/row

# runs/layout.png from the routed layout: SRAMs, pins and the cells coloured by unit, without wires
LAYOUT_IMAGE ?= runs/layout.png
layout-image: eco-final
	LAYOUT_DB=$(RELEASE_BUILD)/6_final.odb LAYOUT_UNITS=$(RELEASE_BUILD)/reports/layout_units.csv \
	  $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/layout_units.tcl
	klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py -rd units=$(RELEASE_BUILD)/reports/layout_units.csv \
	  -rd png=$(LAYOUT_IMAGE)

# placed cells by what added them, after placement, clock tree and on the final layout
CELL_COUNT_STAGES ?= 3_place 4_cts 6_final
cell-count: final
	for stage in $(CELL_COUNT_STAGES); do \
	  CELL_COUNT_DB=$(FLOW_BUILD)/$$stage.odb CELL_COUNT_SYNTH=$(FLOW_BUILD)/1_synth.odb \
	  CELL_COUNT_REPORT=$(FLOW_BUILD)/reports/cell_count_$$stage.txt \
	  $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/cell_count.tcl || exit 1; \
	done
