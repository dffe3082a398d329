# Delay buffers at the top's regional gates, counted from a routed trial of its clock tree

# The trial runs the top's own cts, hold, route and eco scripts from its placement with
# no delay buffers, into a folder of its own, and is timed as the measurement times the
# final top. gate_delays.py reads that session and writes the counts that the real cts
# stage sources (the Makefile's cts rules name the same file).
GATE_TRIAL = $(BUILD)/ulp_top/trial
GATE_DELAYS = $(BUILD)/ulp_top/gate_delays.tcl
GATE_DELAYS_REPORT = $(BUILD)/ulp_top/gate_delays.rpt

.PHONY: ulp_top-gate-delays
ulp_top-gate-delays: $(GATE_DELAYS)

# Trial stages
$(GATE_TRIAL)/cts.stamp: $(BUILD)/ulp_top/place.odb $(LEVEL_LIBS_ulp_top) FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) $(FLOW_COMMON) flow/common/macro_clock.tcl flow/ulp_top/settings.tcl flow/ulp_top/cts.tcl flow/ulp_top/clock_procs.tcl $(LEVEL_LIBS_ulp_top) $(LAYOUT_HOOK_INPUTS_ulp_top),none)
$(GATE_TRIAL)/cts.odb: $(GATE_TRIAL)/cts.stamp
	$(call run_pnr,flow/ulp_top/cts.tcl,$(GATE_TRIAL)/cts.log,$(call layout_env,ulp_top) GATE_DELAYS=none \
	  STAGE_IN=$(abspath $(BUILD)/ulp_top/place) STAGE_OUT=$(abspath $(GATE_TRIAL)/cts))
$(GATE_TRIAL)/hold.stamp: $(GATE_TRIAL)/cts.odb $(VIEWS)/ulp_port_fast.lib FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) flow/ulp_top/settings.tcl flow/common/hold.tcl $(VIEWS)/ulp_port_fast.lib $(LAYOUT_HOOK_INPUTS_ulp_top),$(FAST_LIBS))
$(GATE_TRIAL)/hold.odb: $(GATE_TRIAL)/hold.stamp
	$(call run_pnr,flow/common/hold.tcl,$(GATE_TRIAL)/hold.log,$(call layout_env,ulp_top) FAST_LIBS="$(FAST_LIBS)" \
	  MACRO_LIBS="$(call macro_libs,ulp_top) $(abspath $(VIEWS)/ulp_port_fast.lib)" \
	  STAGE_IN=$(abspath $(GATE_TRIAL)/cts) STAGE_OUT=$(abspath $(GATE_TRIAL)/hold))
$(GATE_TRIAL)/route.stamp: $(GATE_TRIAL)/hold.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) $(FLOW_COMMON) flow/ulp_top/settings.tcl flow/ulp_top/route.tcl $(LAYOUT_HOOK_INPUTS_ulp_top))
$(GATE_TRIAL)/route.odb: $(GATE_TRIAL)/route.stamp
	$(call run_pnr,flow/ulp_top/route.tcl,$(GATE_TRIAL)/route.log,$(call layout_env,ulp_top) \
	  STAGE_IN=$(abspath $(GATE_TRIAL)/hold) STAGE_OUT=$(abspath $(GATE_TRIAL)/route))
$(GATE_TRIAL)/eco.stamp: $(GATE_TRIAL)/route.odb $(VIEWS)/ulp_port_fast.lib FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) flow/ulp_top/settings.tcl flow/common/eco.tcl $(VIEWS)/ulp_port_fast.lib $(LAYOUT_HOOK_INPUTS_ulp_top),$(FAST_LIBS))
$(GATE_TRIAL)/eco.odb: $(GATE_TRIAL)/eco.stamp
	$(call run_pnr,flow/common/eco.tcl,$(GATE_TRIAL)/eco.log,$(call layout_env,ulp_top) FAST_LIBS="$(FAST_LIBS)" \
	  FAST_MACRO_LIBS="$(call macro_libs,ulp_top) $(abspath $(VIEWS)/ulp_port_fast.lib)" \
	  STAGE_IN=$(abspath $(GATE_TRIAL)/route) STAGE_OUT=$(abspath $(GATE_TRIAL)/eco))

# Clock session of the trial, with the partition's final netlist and parasitics as in
# the measurement of the final top
$(GATE_TRIAL)/clocks.metrics: $(GATE_TRIAL)/eco.odb $(PORT_FINAL).odb $(PORT_NETLIST) $(PORT_SPEF) flow/measure/timing.tcl $(MEASURE_SDC)
	$(call measure_session,$(GATE_TRIAL)/clocks,ulp_top,$(GATE_TRIAL)/eco.v,$(GATE_TRIAL)/eco.spef,func,slow,propagated,1)

# Counts and their report
$(GATE_DELAYS) $(GATE_DELAYS_REPORT) &: $(GATE_TRIAL)/clocks.metrics flow/ulp_top/gate_delays.py flow/measure/clocks.py \
  flow/ulp_top/settings.tcl $(SDC_ulp_top)
	@echo "gate delays: ulp_top"
	@python3 flow/ulp_top/gate_delays.py --session $(GATE_TRIAL)/clocks --settings flow/ulp_top/settings.tcl \
	  --sdc $(SDC_ulp_top) --liberty $(SLOW_LIBS) --out $(GATE_DELAYS) --report $(GATE_DELAYS_REPORT)

# The trunk plan lists the counts against the trial, from the report beside the counts
$(HANDOFF)/ulp_top/ulp_top.trunk.txt: $(GATE_DELAYS_REPORT)
