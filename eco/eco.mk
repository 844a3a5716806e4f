ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
# a later change on the released layout brings its own patches of the RTL and benches, its
# change list, the start's checksums and a sign-off configuration with a [frozen] table
ECO_PATCHES = $(wildcard $(ECO_DIR)/*.patch)
ECO_CHANGE_LIST ?= $(ECO_DIR)/change_list.txt
ECO_START_SUMS ?= $(ECO_DIR)/start.sha256

.PHONY: eco-src

# the frozen RTL and benches, copied and patched; a file is replaced only when its text changes,
# so that the stages behind it see the same inputs
eco-src:
	@rm -rf $(ECO_BUILD)/src.new
	@mkdir -p $(ECO_BUILD)/src.new
	@cp -r rtl tb $(ECO_BUILD)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC)
	@cd $(ECO_BUILD)/src.new && find . -type f | while read file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; echo "eco-src: $$file"; }; \
	done
	@rm -rf $(ECO_BUILD)/src.new

# the changed RTL, synthesized by the flow's own synthesis stage: sign-off's equivalence check
# proves the changed layout against this netlist
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell jq -r '.files[]' design.json))

.PHONY: eco-synth

eco-synth: eco-src
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD)/synth FLOW_RTL="$(ECO_RTL)"

.PHONY: eco-change eco-final

# eco_stage: name, input files, command; as flow_stage, in the change's own build folder
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@sum=$$( sha256sum $(2) | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_BUILD)/$(1).odb ] && [ "$$(cat $(ECO_BUILD)/$(1).sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(ECO_BUILD)/$(1).sum; \
	  echo "$(1): running, log in $(ECO_BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(3) ) > $(ECO_BUILD)/logs/$(1).log 2>&1; then \
	    echo "$$sum" > $(ECO_BUILD)/$(1).sum; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(ECO_BUILD)/logs/$(1).log; \
	    echo "$(1): failed, see $(ECO_BUILD)/logs/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) openroad -threads $(FLOW_ROUTE_THREADS) -no_init -exit

# the change on the released final database: spare cells connected, the changed nets routed,
# the metal fill drawn again; saved as the filled database that the final stage reads
eco-change: final
	@mkdir -p $(ECO_BUILD)
	@cmp -s $(FLOW_BUILD)/settings.tcl $(ECO_BUILD)/settings.tcl || cp $(FLOW_BUILD)/settings.tcl $(ECO_BUILD)/
	$(call eco_stage,5_5_fill,$(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/settings.tcl $(FLOW_COMMON) \
	  $(ECO_DIR)/change.tcl $(ECO_DIR)/apply_change.tcl $(ECO_CHANGE_LIST) $(FLOW_DIR)/fill/metal_fill.json,\
	  ECO_START=$(FLOW_BUILD)/6_final.odb ECO_CHANGE_LIST=$(ECO_CHANGE_LIST) $(ECO_OPENROAD) $(ECO_DIR)/change.tcl)

# DEF, netlist, SPEF and GDS of the changed layout, by the flow's own final stage
eco-final: eco-change
	$(call eco_stage,6_final,$(ECO_BUILD)/5_5_fill.odb $(FLOW_COMMON) $(FLOW_DIR)/scripts/final.tcl $(FLOW_ROUTED) \
	  $(FLOW_DIR)/scripts/fill_front_end.py,\
	  $(call final_commands,$(ECO_BUILD)))

# the start is the released final layout: its DEF and database equal those of the release's
# record run
.PHONY: check-start

check-start: final
	@sha256sum --check --strict $(ECO_START_SUMS) || \
	  { echo "check-start: FAIL, the start is not the released layout"; exit 1; }
	@echo "check-start: PASS"

# the mask list for the chip: each layer of the changed GDS against the released one, by XOR; fails
# where a layer other than Metal1 to Metal5 and Via1 to Via4 differs
.PHONY: mask-list

mask-list: eco-final
	@mkdir -p $(ECO_BUILD)/reports
	klayout -zz -r $(ECO_DIR)/mask_list.py -rd before=$(FLOW_BUILD)/6_final.gds -rd after=$(ECO_BUILD)/6_final.gds \
	  -rd out=$(ECO_BUILD)/reports/mask_list.txt
