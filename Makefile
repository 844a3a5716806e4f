PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cauca_vse.toml

.PHONY: all ci cases test-model bench mutants early check-floorplan model signoff clean layout-image

all: place

-include flow/Makefile.inc

cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb

model:
	$(MAKE) -C model

ci: test-model mutants place early check-floorplan

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/flow build/signoff

# runs/layout.png, drawn from the trial clock tree's database
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(subst $(eval) ,$(comma),$(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef))
comma := ,

layout-image: cts
	echo 'read_db build/flow/4_cts.odb; write_def build/flow/4_cts.def' | openroad -no_init -exit
	klayout -zz -r flow/scripts/layout_image.py -rd def=build/flow/4_cts.def -rd lefs=$(LAYOUT_LEFS) -rd png=runs/layout.png
