PYTHON ?= python3
DROP_NETLIST ?= build/flow/6_final.v
DROP_BUILD ?= build/drop
DROP_CASE ?= tests/cases/drop
DROP_TIMEOUT ?= 1800

DROP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
DROP_RTL = $(shell jq -r '.files[]' design.json)
DROP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DROP_CELL_MODELS = $(addprefix $(DROP_KIT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
DROP_SRAM_MODELS = $(addprefix $(DROP_KIT)/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
DROP_MODELS = $(DROP_CELL_MODELS) $(DROP_SRAM_MODELS)
DROP_REGISTERS = u_axi_regs.plane_count u_axi_regs.cube_count u_axi_regs.drop_count u_axi_regs.vertex_count

# Icarus evaluates the right side of a force once, which is what a deposit wants, and says so for
# every forced pin. These lines and those of gate.mk's sorry are not shown.
DROP_IVERILOG = iverilog -g2012 -DFUNCTIONAL
DROP_SORRY = ifnone with an edge-sensitive path\|sorry: constant selects\|procedural continuous assignments

# drop_run: work folder, source files, extra iverilog options
define drop_run
	@for file in $(DROP_MODELS); do \
	  test -f $$file || { echo "DROP FAIL: missing $$file"; exit 1; }; \
	done
	@test -d $(DROP_CASE) || { echo "DROP FAIL: missing $(DROP_CASE)"; exit 1; }
	@mkdir -p $(1)
	@$(DROP_IVERILOG) $(3) -s drop_count_tb -o $(1)/drop_count_tb.vvp $(DROP_DIR)/drop_count_tb.sv $(2) $(DROP_MODELS) \
	  2> $(1)/compile.log; \
	status=$$?; \
	grep -v "$(DROP_SORRY)" $(1)/compile.log; \
	exit $$status
	@status=0; timeout $(DROP_TIMEOUT) vvp -n $(1)/drop_count_tb.vvp +case=$(DROP_CASE)/ > $(1)/drop_count.log 2>&1 || status=$$?; \
	grep -v '^FATAL\|^ *Time:' $(1)/drop_count.log; \
	verdict=$$(grep -E '^DROP (PASS|FAIL)' $(1)/drop_count.log | tail -n 1); \
	test "$$verdict" = "DROP PASS" || { test -n "$$verdict" || echo "DROP FAIL: no verdict, exit status $$status"; exit 1; }
endef

.PHONY: drop-count-rtl drop-count-gate

drop-count-rtl:
	$(call drop_run,$(DROP_BUILD)/rtl,$(DROP_RTL),)

drop-count-gate:
	@test -f $(DROP_NETLIST) || { echo "DROP FAIL: missing $(DROP_NETLIST)"; exit 1; }
	@mkdir -p $(DROP_BUILD)/gate
	$(PYTHON) $(DROP_DIR)/register_deposit.py $(DROP_NETLIST) $(DROP_BUILD)/gate/register_deposit.svh $(DROP_REGISTERS)
	$(call drop_run,$(DROP_BUILD)/gate,$(DROP_NETLIST),-DNETLIST -I $(DROP_BUILD)/gate)
