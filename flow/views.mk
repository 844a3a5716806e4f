VIEWS_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_DIR ?= build/views
VIEWS_ODB ?= build/flow/6_final.odb
# empty to estimate the parasitics from placement, which makes every figure an estimate
VIEWS_SPEF ?= build/flow/6_final.spef
VIEWS_SETTINGS ?= build/flow/settings.tcl
VIEWS_GDS ?= build/flow/6_final.gds
VIEWS_PIN_ORDER ?= $(VIEWS_FLOW_DIR)/pin_order.cfg
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_THREADS ?= 4

# the specification's limits on the abutted edge
PORT_INSIDE_LIMIT ?= 3.3
PORT_TOLERANCE ?= 0.25
ROW_INSTANCES ?= 4
ROW_SKEW ?= 0.4

VIEWS_CORNERS = slow typ fast
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cauca_vse_$(corner).lib)
VIEWS_SCRIPTS = $(VIEWS_FLOW_DIR)/scripts
VIEWS_INPUTS = $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/settings.tcl $(VIEWS_FLOW_DIR)/sdc/func.sdc \
  $(VIEWS_FLOW_DIR)/sdc/views.sdc $(VIEWS_SCRIPTS)/common.tcl $(VIEWS_SCRIPTS)/view_session.tcl
VIEWS_ENV = FLOW_BUILD=$(VIEWS_WORK) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF="$(VIEWS_SPEF)" \
  VIEWS_SDC=$(VIEWS_FLOW_DIR)/sdc/views.sdc VIEWS_FUNC_SDC=$(VIEWS_FLOW_DIR)/sdc/func.sdc
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -exit

# views_run: log name, command; the log is shown only when the command fails
define views_run
	@mkdir -p $(VIEWS_WORK)/logs
	@if ! ( $(2) ) > $(VIEWS_WORK)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(VIEWS_WORK)/logs/$(1).log; \
	  echo "$(1): failed, see $(VIEWS_WORK)/logs/$(1).log"; \
	  exit 1; \
	fi
	@grep -h '^note:' $(VIEWS_WORK)/logs/$(1).log | sort -u || true
endef

.PHONY: views check-ports row-timing

views: $(addprefix $(VIEWS_DIR)/,cauca_vse.lef cauca_vse.v cauca_vse.sdc cauca_vse.spef cauca_vse.gds pin_order.cfg) \
  $(VIEWS_LIBERTY)

$(VIEWS_WORK)/settings.tcl: $(VIEWS_SETTINGS)
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)
	cp $< $@

# each corner in a session of its own
$(VIEWS_DIR)/cauca_vse_%.lib: $(VIEWS_INPUTS) $(VIEWS_SCRIPTS)/view_liberty.tcl
	$(call views_run,liberty_$*,$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/view_liberty.tcl)
	@echo "views: $@"

VIEWS_ABSTRACT = $(addprefix $(VIEWS_DIR)/,cauca_vse.lef cauca_vse.v cauca_vse.sdc)
ifeq ($(strip $(VIEWS_SPEF)),)
VIEWS_ABSTRACT += $(VIEWS_DIR)/cauca_vse.spef
else
$(VIEWS_DIR)/cauca_vse.spef: $(VIEWS_SPEF) $(VIEWS_WORK)/settings.tcl
	cp $< $@
endif

$(VIEWS_ABSTRACT) &: $(VIEWS_INPUTS) $(VIEWS_SCRIPTS)/view_abstract.tcl
	$(call views_run,abstract,$(VIEWS_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/view_abstract.tcl)
	@echo "views: $(VIEWS_ABSTRACT)"

$(VIEWS_DIR)/cauca_vse.gds: $(VIEWS_GDS) $(VIEWS_WORK)/settings.tcl
	cp $< $@

$(VIEWS_DIR)/pin_order.cfg: $(VIEWS_PIN_ORDER) $(VIEWS_WORK)/settings.tcl
	cp $< $@

# every west and east port at each corner: the inside delay against its limit, and the
# Liberty model against the macro
PORT_ENV = $(VIEWS_ENV) VIEWS_CORNER=$$corner PORT_WORK=$(VIEWS_WORK) PORT_SDC=$(VIEWS_FLOW_DIR)/sdc/func.sdc \
  PORT_LIBERTY=$(VIEWS_DIR)/cauca_vse_$$corner.lib PORT_INSIDE_LIMIT=$(PORT_INSIDE_LIMIT) PORT_TOLERANCE=$(PORT_TOLERANCE)

check-ports: $(VIEWS_LIBERTY) $(VIEWS_INPUTS) $(VIEWS_SCRIPTS)/port_timing.tcl $(VIEWS_SCRIPTS)/row_netlist.tcl
	@mkdir -p $(VIEWS_WORK)/logs
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  for step in inside layout; do \
	    if ! $(PORT_ENV) PORT_STEP=$$step $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/port_timing.tcl \
	      > $(VIEWS_WORK)/logs/port_$${step}_$$corner.log 2>&1; then \
	      tail -n 20 $(VIEWS_WORK)/logs/port_$${step}_$$corner.log; \
	      echo "port timing $$corner: FAIL, the $$step step did not finish"; \
	      status=1; \
	      continue 2; \
	    fi; \
	  done; \
	  grep -h '^note:\|^port .* inside delays against' $(VIEWS_WORK)/logs/port_inside_$$corner.log; \
	  $(PORT_ENV) PORT_STEP=model sta -no_init -exit $(VIEWS_SCRIPTS)/port_timing.tcl \
	    > $(VIEWS_WORK)/logs/port_model_$$corner.log 2>&1 || status=1; \
	  grep '^port \|^group \|^Error' $(VIEWS_WORK)/logs/port_model_$$corner.log \
	    || { echo "port timing $$corner: FAIL, no figures"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-ports: FAIL"; exit 1; fi; \
	echo "check-ports: PASS"

# four instances abutted, timed from the Liberty models alone
row-timing: $(VIEWS_DIR)/cauca_vse_slow.lib $(VIEWS_DIR)/cauca_vse_fast.lib $(VIEWS_FLOW_DIR)/sdc/views.sdc \
  $(VIEWS_FLOW_DIR)/sdc/func.sdc $(VIEWS_SCRIPTS)/row_timing.tcl $(VIEWS_SCRIPTS)/row_netlist.tcl
	@mkdir -p $(VIEWS_WORK)/logs
	@status=0; \
	for corner in slow fast; do \
	  rm -f $(VIEWS_WORK)/row_$${corner}_paths.txt; \
	  VIEWS_CORNER=$$corner ROW_WORK=$(VIEWS_WORK) ROW_LIBERTY=$(VIEWS_DIR)/cauca_vse_$$corner.lib \
	    ROW_INSTANCES=$(ROW_INSTANCES) ROW_SKEW=$(ROW_SKEW) VIEWS_SDC=$(VIEWS_FLOW_DIR)/sdc/views.sdc \
	    sta -no_init -exit $(VIEWS_SCRIPTS)/row_timing.tcl > $(VIEWS_WORK)/logs/row_$$corner.log 2>&1 || status=1; \
	  grep '^row \|^Error' $(VIEWS_WORK)/logs/row_$$corner.log || { echo "row timing $$corner: FAIL, no figures"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "row-timing: FAIL"; exit 1; fi; \
	echo "row-timing: PASS"
