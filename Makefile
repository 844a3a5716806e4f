PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cauca_vse.toml

.PHONY: all ci cases test-model bench mutants early check-floorplan model signoff clean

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
