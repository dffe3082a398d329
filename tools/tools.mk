# Tools of the flow: synthesis gatesyn, place and route laypnr, simulation poppy, equivalence eqcheck

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad

# Synthesis
SYNTH_DONT_USE = $(DONT_USE)
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_BITS = 1

# run_synth OUT TOP SDC RTL
define run_synth
	@mkdir -p $(1)
	@echo "synthesis: $(2)"
	@SYNTH_OUT=$(abspath $(1)) SYNTH_TOP=$(2) SYNTH_SDC="$(3)" SYNTH_SDC_DIR=$(SDC_HELPERS) SYNTH_RTL="$(4)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(call macro_libs,$(2))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="$(BLACKBOX_$(2))" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; false)
	@grep -h 'FLOW-040' $(1)/synth.log
endef

# Settings and procedures of the router's own, by level, which the layout stages source
# after the constraints. The top's file sources the procedures that both levels share.
# LAYOUT_HOOK_INPUTS lists every file behind a level's hook, for the stages' stamps.
LAYOUT_HOOKS_ulp_port = tools/layout_procs.tcl
LAYOUT_HOOKS_ulp_top = tools/ulp_top.layout.tcl
LAYOUT_HOOK_INPUTS_ulp_port = tools/layout_procs.tcl
LAYOUT_HOOK_INPUTS_ulp_top = tools/ulp_top.layout.tcl tools/layout_procs.tcl

# Layout stages: run_pnr SCRIPT LOG VARIABLES. The messages below are the timer's for a name
# in the constraints that matches no port, pin, instance, net, clock or library cell.
PNR_UNMATCHED = STA-03(49|51|54|61|63|66)
define run_pnr
	@echo "layout: $(1)"
	@$(3) $(LAYPNR) -exit -no_splash -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || (tail -40 $(2); false)
	@! grep -E '$(PNR_UNMATCHED)' $(2) || (echo "a constraint matches nothing"; false)
endef

# Pictures come from the open tool, which reads the layout as DEF since the router draws none.
# save_image failed under -gui without a display, so it runs in batch mode.
# run_picture SCRIPT LOG VARIABLES
define run_picture
	@$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# Equivalence of a layout netlist against the RTL: run_equivalence FOLDER TOP NETLIST RTL CLOCKS RESETS.
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. The scan outputs are taken off both sides and scan_en is held at 0.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(foreach lib,$(SLOW_LIBS) $(call macro_libs,$(2)),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
	cp -r $(BUILD)/$(2)/synth/hints $(1)/in/hints
	python3 tools/equivalence.py --folder $(1) --top $(2) --netlist $(3) --remove-port scan_out \
	  $(foreach clock,$(5),--clock $(clock)) $(foreach reset,$(6),--reset $(reset)) --reset-cycles 8 \
	  --constant scan_en=0 --threads $(THREADS) \
	  $(foreach lib,$(SLOW_LIBS) $(call macro_libs,$(2)),--lib $(lib))
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
endef

# Testbench in Verilator through the simulator: run_sim FOLDER TOP FILES
define run_sim
	@mkdir -p $(1)
	@echo "simulator: building $(2)"
	@$(POPPY) verilate --binary --timing -Wno-fatal -j $(THREADS) -Mdir $(1) --top-module $(2) $(3) \
	  > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; false)
endef

# Four-state runs for the project's checks, as commands whose {top} and {files} (a file list)
# the check fills in. Netlists run without the cells' specify blocks, so with zero delay.
SIM4_COMMAND = $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps --top {top} -f {files}
GATE_SIM4_COMMAND = $(POPPY) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps --top {top} -f {files}
