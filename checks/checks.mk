# Project checks beside the sign-off command: scan shift through every chain and unknown outputs after reset

CHECKS_OUT = $(BUILD)/checks
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.sv))

# Routed netlists of each level. The top's routed netlist comes with its final stage, so until
# then the check runs on an earlier one, given as LEVEL_NETLIST_ulp_top=build/ulp_top/place.v.
LEVEL_NETLIST_ulp_port ?= $(BUILD)/ulp_port/final/ulp_port.v
LEVEL_NETLIST_ulp_top ?= $(BUILD)/ulp_top/final/ulp_top.v
BLOCK_NETLISTS_ulp_top = $(LEVEL_NETLIST_ulp_port)

# Scan shift: scan_en and test_mode high, every clock pin of the level at 100 MHz
SCAN_LEVELS = ulp_port ulp_top
.PHONY: $(addprefix scan-shift-,$(SCAN_LEVELS)) reset-xcheck reset-xcheck-netlist
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	@python3 checks/scan_shift.py --top $* --netlist $(LEVEL_NETLIST_$*) \
	  $(addprefix --block ,$(BLOCK_NETLISTS_$*)) $(addprefix --clock ,$(CLOCKS_$*)) \
	  $(addprefix --reset ,$(RESETS_$*)) --set scan_en=1 --set test_mode=1 \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulator "$(GATE_SIM4_COMMAND)" --out $(CHECKS_OUT)/scan-shift-$*

# Unknown control outputs after reset, on the RTL and on the top's netlists
XCHECK_BENCH = tb/models/asap7_icg.sv checks/reset_xcheck_tb.sv
reset-xcheck:
	@python3 checks/run_bench.py --label reset-xcheck --top reset_xcheck_tb \
	  --sources $(MACRO_MODELS) $(RTL_ulp_top) $(XCHECK_BENCH) \
	  --simulator "$(SIM4_COMMAND)" --out $(CHECKS_OUT)/reset-xcheck

reset-xcheck-netlist:
	@python3 checks/run_bench.py --label reset-xcheck --top reset_xcheck_tb \
	  --cells $(CELL_MODELS) --netlist $(LEVEL_NETLIST_ulp_top) $(BLOCK_NETLISTS_ulp_top) \
	  --sources $(MACRO_MODELS) $(BLOCK_NETLISTS_ulp_top) $(LEVEL_NETLIST_ulp_top) checks/reset_xcheck_tb.sv \
	  --simulator "$(GATE_SIM4_COMMAND)" --out $(CHECKS_OUT)/reset-xcheck-netlist
OWN_CHECKS += scan-shift-ulp_port scan-shift-ulp_top reset-xcheck reset-xcheck-netlist
