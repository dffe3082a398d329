# Measurements on the routed layouts: flat timing, clocks and layout figures

# Measuring never rebuilds a stage. The rules depend on the netlists, parasitics and
# DEFs that the stages leave behind, so a missing one stops the target instead.

MEASURE_LIBS_slow = $(SLOW_LIBS)
MEASURE_LIBS_fast = $(FAST_LIBS)
MEASURE_MACRO_LIBS = $(call macro_libs,ulp_port) $(call macro_libs,ulp_top)
MEASURE_LEFS = $(CELL_LEFS) $(call macro_lefs,ulp_port) $(call macro_lefs,ulp_top) $(LEVEL_LEFS_ulp_top)
MEASURE_SDC = $(wildcard constraints/*.sdc)
REGION_GATES = u_clock_ctrl\.g_(part|group)_gate\[[0-9]\]

# Partition, from its final layout and its extracted parasitics
PORT_NETLIST = $(PORT_FINAL).v
PORT_SPEF = $(BUILD)/ulp_port/eco.spef
PORT_DEF = $(PORT_FINAL).def
PORT_MEASURE ?= $(BUILD)/ulp_port/measure

# Top, from its final layout. TOP_SOURCE=groute measures the global route instead,
# on parasitics estimated from its routes, with ideal clocks for flat timing since
# the top has no clock tree there. TOP_NETLIST and TOP_SPEF name other inputs.
TOP_SOURCE ?= final
ifeq ($(TOP_SOURCE),groute)
TOP_NETLIST ?= $(BUILD)/ulp_top/groute.v
TOP_SPEF ?= $(BUILD)/flat/ulp_top.groute.spef
TOP_DEF ?= $(BUILD)/ulp_top/groute.def
FLAT_CLOCKS ?= ideal
else
TOP_NETLIST ?= $(BUILD)/ulp_top/final/ulp_top.v
TOP_SPEF ?= $(BUILD)/ulp_top/eco.spef
TOP_DEF ?= $(BUILD)/ulp_top/final/ulp_top.def
FLAT_CLOCKS ?= propagated
endif
# The final stage writes the netlists as a side product of its database, so the
# sessions name the databases too, and make rebuilds them first.
LAYOUTS_$(TOP_SOURCE) = $(if $(filter final,$(TOP_SOURCE)),$(TOP_FINAL).odb) $(PORT_FINAL).odb
FLAT_OUT ?= $(BUILD)/flat/$(TOP_SOURCE)
TOP_MEASURE ?= $(BUILD)/ulp_top/measure/$(TOP_SOURCE)

# One timing session: measure_session OUT LEVEL NETLIST SPEF MODE CORNER CLOCKS DUMP [SDC]
define measure_session
	@mkdir -p $(dir $(1))
	$(call run_pnr,flow/measure/timing.tcl,$(1).log,DESIGN=$(2) NETLIST=$(abspath $(3)) SPEF=$(abspath $(4)) \
	  MODE=$(5) CORNER=$(6) CLOCKS=$(7) CLOCK_DUMP=$(8) MEASURE_OUT=$(abspath $(1)) \
	  CORNER_LIBS="$(MEASURE_LIBS_$(6))" MACRO_LIBS="$(MEASURE_MACRO_LIBS)" \
	  SDC="$(abspath $(or $(9),constraints/$(2).$(5).sdc constraints/drive.sdc))" REGION_GATES='$(REGION_GATES)' \
	  $(if $(filter ulp_top,$(2)),PARTITION_DESIGN=ulp_port PARTITION_NETLIST=$(abspath $(PORT_NETLIST)) \
	    PARTITION_SPEF=$(abspath $(PORT_SPEF)) PARTITION_CDC=$(abspath constraints/ulp_port.cdc.sdc)))
endef

$(BUILD)/flat/ulp_top.groute.spef: $(BUILD)/ulp_top/groute.v flow/measure/estimate_spef.tcl
	@mkdir -p $(dir $@)
	$(call run_pnr,flow/measure/estimate_spef.tcl,$@.log,$(call layout_env,ulp_top) \
	  STAGE_IN=$(abspath $(BUILD)/ulp_top/groute) SPEF_OUT=$(abspath $@))

# Port budgets of the routed top, resolved in a session of the top alone at each mode
# and corner. The top's sign-off and its hand-off constraints take the mean clock
# arrival over the top's own registers, with each partition a hardened block. In the
# flat session the partitions' registers would join that mean and move every budget
# (13 ps earlier at the fast corner on run top-43), so it reads these instead.
MEASURE_VIEW_fast = fast
MEASURE_VIEW_slow = slow
$(FLAT_OUT)/%.sdc: $(LAYOUTS_$(TOP_SOURCE)) $(TOP_SPEF) $(MEASURE_SDC) flow/common/sdc_view.tcl \
  $(foreach corner,slow fast,$(VIEWS)/ulp_port_$(corner).lib)
	@mkdir -p $(dir $@)
	$(call run_pnr,flow/common/sdc_view.tcl,$(FLAT_OUT)/$*.sdc.log,$(call layout_env,ulp_top) \
	  VIEW_LIBS="$(MEASURE_LIBS_$(word 2,$(subst ., ,$*)))" \
	  MACRO_LIBS="$(call macro_libs,ulp_top) $(abspath $(VIEWS)/ulp_port_$(MEASURE_VIEW_$(word 2,$(subst ., ,$*))).lib)" \
	  SDC="$(abspath constraints/ulp_top.$(word 1,$(subst ., ,$*)).sdc constraints/drive.sdc)" \
	  STAGE_IN=$(abspath $(TOP_FINAL)) VIEW_SPEF=$(abspath $(TOP_SPEF)) VIEW_SDC=$(abspath $@))

# Flat timing of the top in each mode and corner (MODE.CORNER.metrics). Before the
# trees the budgets have no reference pin, so the mode files serve as they are.
flat_sdc = $(if $(filter final,$(TOP_SOURCE)),$(FLAT_OUT)/$(1).sdc)
.SECONDEXPANSION:
$(FLAT_OUT)/%.metrics: $(LAYOUTS_$(TOP_SOURCE)) $(TOP_NETLIST) $(TOP_SPEF) $(PORT_NETLIST) $(PORT_SPEF) flow/measure/timing.tcl $(MEASURE_SDC) \
  $$(call flat_sdc,$$*)
	$(call measure_session,$(FLAT_OUT)/$*,ulp_top,$(TOP_NETLIST),$(TOP_SPEF),$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(FLAT_CLOCKS),0,$(call flat_sdc,$*))

# Clock sessions, functional mode at the slow corner
$(PORT_MEASURE)/clocks.metrics: $(PORT_FINAL).odb $(PORT_NETLIST) $(PORT_SPEF) flow/measure/timing.tcl $(MEASURE_SDC)
	$(call measure_session,$(PORT_MEASURE)/clocks,ulp_port,$(PORT_NETLIST),$(PORT_SPEF),func,slow,propagated,1)

$(TOP_MEASURE)/clocks.metrics: $(LAYOUTS_$(TOP_SOURCE)) $(TOP_NETLIST) $(TOP_SPEF) $(PORT_NETLIST) $(PORT_SPEF) flow/measure/timing.tcl $(MEASURE_SDC)
	$(call measure_session,$(TOP_MEASURE)/clocks,ulp_top,$(TOP_NETLIST),$(TOP_SPEF),func,slow,propagated,1)

.PHONY: ulp_port-measure ulp_top-measure flat-timing measure
measure: ulp_port-measure ulp_top-measure flat-timing

# Spare islands of a level against its placement's plan: spare_check LEVEL DEF OUT
spare_setting = $(shell sed -n 's/^set $(2) \([0-9.]*\)$$/\1/p' flow/$(1)/settings.tcl)
spare_mix = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/$(1)/settings.tcl | awk 'NF == 2 {print $$2}')
SPARE_REGIONS_ulp_port = core port
SPARE_REGIONS_ulp_top = ungated ring group0 group1 group2 group3
define spare_check
python3 flow/measure/spares.py --def $(2) --lef $(MEASURE_LEFS) --mix $(call spare_mix,$(1)) \
	  --plan $(BUILD)/$(1)/place.spares.tsv --regions $(SPARE_REGIONS_$(1)) \
	  --radius $(call spare_setting,$(1),spare_radius) --spare-file $(3)/spares.tsv | tee $(3)/spares.txt
endef

ulp_port-measure: $(PORT_MEASURE)/clocks.metrics $(PORT_DEF)
	@status=0; \
	python3 flow/measure/clocks.py --level ulp_port --session $(PORT_MEASURE)/clocks | tee $(PORT_MEASURE)/clocks.txt || status=1; \
	python3 flow/measure/layout.py --partition $(PORT_DEF) --lef $(MEASURE_LEFS) | tee $(PORT_MEASURE)/layout.txt || status=1; \
	$(call spare_check,ulp_port,$(PORT_DEF),$(PORT_MEASURE)) || status=1; \
	exit $$status

ulp_top-measure: $(TOP_MEASURE)/clocks.metrics $(PORT_DEF) $(TOP_DEF)
	@status=0; \
	python3 flow/measure/clocks.py --level ulp_top --session $(TOP_MEASURE)/clocks | tee $(TOP_MEASURE)/clocks.txt || status=1; \
	python3 flow/measure/layout.py --partition $(PORT_DEF) --top $(TOP_DEF) --lef $(MEASURE_LEFS) | tee $(TOP_MEASURE)/layout.txt || status=1; \
	$(call spare_check,ulp_top,$(TOP_DEF),$(TOP_MEASURE)) || status=1; \
	exit $$status

flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_OUT)/$(mode).$(corner).metrics))
	@python3 flow/measure/flat_timing.py --folder $(FLAT_OUT) --config signoff/ulp_top.toml | tee $(FLAT_OUT)/flat_timing.txt
OWN_CHECKS += ulp_port-measure ulp_top-measure flat-timing

# Power by class of each level, from the power table of its sign-off run and its final
# DEF. It needs a sign-off run of both levels first, so it stays out of OWN_CHECKS.
# POWER_SIGNOFF names the folder of another run.
POWER_SIGNOFF ?= $(BUILD)/signoff
.PHONY: power-split
power-split: $(PORT_FINAL).def $(TOP_FINAL).def
	@mkdir -p $(BUILD)/measure; status=0; \
	python3 flow/measure/power_split.py --tsv $(POWER_SIGNOFF)/ulp_port/power/instances.tsv --def $(PORT_FINAL).def \
	  --config signoff/ulp_port.toml > $(BUILD)/measure/power_split.txt || status=1; \
	echo >> $(BUILD)/measure/power_split.txt; \
	python3 flow/measure/power_split.py --tsv $(POWER_SIGNOFF)/ulp_top/power/instances.tsv --def $(TOP_FINAL).def \
	  --config signoff/ulp_top.toml --block ulp_port=$(POWER_SIGNOFF)/ulp_port/report.json \
	  >> $(BUILD)/measure/power_split.txt || status=1; \
	cat $(BUILD)/measure/power_split.txt; exit $$status
