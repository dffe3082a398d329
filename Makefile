# Lanarkite-ULP build: synthesis and layout of ulp_port and ulp_top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

include flow/common/kit.mk
include tools/tools.mk

LEVELS = ulp_port ulp_top
STAGES = floorplan pdn place groute

RTL_SHARED = rtl/lib/ulp_clock_gate.sv rtl/lib/ulp_reset_sync.sv rtl/lib/ulp_sync_bit.sv rtl/lib/ulp_checks_on.sv \
             rtl/mem/ulp_fifo_ram_64x64.sv rtl/mem/ulp_ram_128x64.sv rtl/mem/ulp_ram_256x128.sv
rtl_files = $(sort $(filter %_pkg.sv,$(wildcard $(1)))) $(sort $(filter-out %_pkg.sv,$(wildcard $(1))))
RTL_ulp_port ?= $(RTL_SHARED) $(call rtl_files,rtl/port/*.sv)
RTL_ulp_top  ?= $(RTL_SHARED) $(call rtl_files,rtl/port/*.sv) $(call rtl_files,rtl/top/*.sv)
SDC_ulp_port ?= constraints/ulp_port.func.sdc constraints/drive.sdc
SDC_ulp_top  ?= constraints/ulp_top.func.sdc constraints/drive.sdc
SDC_HELPERS  ?= /opt/signoff
BLACKBOX_ulp_top = ulp_port
sdc_inputs = $(SDC_$(1)) $(wildcard constraints/$(1).*.sdc)

.PHONY: all synth floorplan pdn place groute ci signoff sim handoff ulp_port-cts ulp_port-hold ulp_port-route ulp_port-eco ulp_port-final \
  ulp_top-cts ulp_top-hold ulp_top-route ulp_top-eco ulp_top-final FORCE
all: ulp_port-groute ulp_top-groute

# Stamps hold a hash of their inputs' content and are rewritten only when it changes,
# so a stage is redone when an input changed, not when it was merely touched.
# stamp FILE INPUTS WORDS
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sed 's|  .*/| |' | sha256sum > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

# Partition views for the top, from the partition stage that VIEW_SOURCE names
# (rules in flow/handoff.mk)
VIEWS = $(BUILD)/ulp_port/views
VIEW_SOURCE ?= eco
LEVEL_LEFS_ulp_top = $(VIEWS)/ulp_port.lef
LEVEL_LIBS_ulp_top = $(VIEWS)/ulp_port_slow.lib

# Variables that every layout stage reads
layout_env = LEVEL=$(1) FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$(1)) $(abspath $(LEVEL_LEFS_$(1)))" \
  SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(call macro_libs,$(1)) $(abspath $(LEVEL_LIBS_$(1)))" DONT_USE="$(DONT_USE)" \
  SDC="$(abspath $(SDC_$(1)))" NETLIST=$(abspath $(BUILD)/$(1)/synth/netlist.v) \
  LAYOUT_HOOKS="$(abspath $(LAYOUT_HOOKS_$(1)))"

FLOW_COMMON = flow/common/libs.tcl flow/common/open.tcl flow/common/report.tcl \
              flow/common/scan.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
              flow/common/gate.tcl flow/common/scan_order.tcl flow/common/spares.tcl flow/common/spare_clocks.tcl flow/common/leaf_reach.tcl \
              flow/ulp_top/full_tiles.tcl

define level_rules
$(1)-synth: $(BUILD)/$(1)/synth/netlist.v
$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call stamp,$$@,$$(RTL_$(1)) $$(call sdc_inputs,$(1)) tools/synth.tcl tools/tools.mk,$$(DONT_USE) $$(SLOW_LIBS))
$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth.stamp
	$$(call run_synth,$(BUILD)/$(1)/synth,$(1),$$(abspath $$(SDC_$(1))),$$(abspath $$(RTL_$(1))))

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/netlist.v $(LEVEL_LEFS_$(1)) $(LEVEL_LIBS_$(1)) FORCE
	$$(call stamp,$$@,$$< $$(call sdc_inputs,$(1)) $$(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl \
	  flow/$(1)/frozen_pins.tcl flow/common/pins.tcl $(LEVEL_LEFS_$(1)))
$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call stamp,$$@,$$< flow/$(1)/settings.tcl flow/$(1)/pdn.tcl)
$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/pdn.odb FORCE
	$$(call stamp,$$@,$$< $$(call sdc_inputs,$(1)) $$(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/place.tcl $(LEVEL_LIBS_$(1)) $(LAYOUT_HOOK_INPUTS_$(1)))
$(BUILD)/$(1)/groute.stamp: $(BUILD)/$(1)/place.odb FORCE
	$$(call stamp,$$@,$$< $$(call sdc_inputs,$(1)) $$(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/groute.tcl $(LEVEL_LIBS_$(1)) $(LAYOUT_HOOK_INPUTS_$(1)))

$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.stamp
	$$(call run_pnr,flow/$(1)/$$*.tcl,$(BUILD)/$(1)/$$*.log,$$(call layout_env,$(1)) \
	  STAGE_IN=$$(abspath $(BUILD)/$(1)/$$(PREVIOUS_$$*)) STAGE_OUT=$$(abspath $(BUILD)/$(1)/$$*))

$(foreach stage,$(STAGES),$(1)-$(stage): $(BUILD)/$(1)/$(stage).odb
)
endef
PREVIOUS_pdn = floorplan
PREVIOUS_place = pdn
PREVIOUS_groute = place

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition clock trees, routing and the final layout, which the sign-off configuration reads
PORT_FINAL = $(BUILD)/ulp_port/final/ulp_port
PREVIOUS_cts = place
PREVIOUS_hold = cts
PREVIOUS_route = hold
$(BUILD)/ulp_port/cts.stamp: $(BUILD)/ulp_port/place.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_port) $(FLOW_COMMON) flow/common/macro_clock.tcl flow/common/clock_pad.tcl flow/ulp_port/settings.tcl flow/ulp_port/cts.tcl $(LAYOUT_HOOK_INPUTS_ulp_port))
$(BUILD)/ulp_port/hold.stamp: $(BUILD)/ulp_port/cts.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_port) flow/ulp_port/settings.tcl flow/common/hold.tcl $(LAYOUT_HOOK_INPUTS_ulp_port),$(FAST_LIBS))
$(BUILD)/ulp_port/hold.odb: $(BUILD)/ulp_port/hold.stamp
	$(call run_pnr,flow/common/hold.tcl,$(BUILD)/ulp_port/hold.log,$(call layout_env,ulp_port) FAST_LIBS="$(FAST_LIBS)" \
	  STAGE_IN=$(abspath $(BUILD)/ulp_port/cts) STAGE_OUT=$(abspath $(BUILD)/ulp_port/hold))
$(BUILD)/ulp_port/route.stamp: $(BUILD)/ulp_port/hold.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_port) $(FLOW_COMMON) flow/ulp_port/settings.tcl flow/ulp_port/route.tcl $(LAYOUT_HOOK_INPUTS_ulp_port))
$(BUILD)/ulp_port/eco.stamp: $(BUILD)/ulp_port/route.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_port) $(FLOW_COMMON) flow/ulp_port/settings.tcl flow/common/eco.tcl $(LAYOUT_HOOK_INPUTS_ulp_port),$(FAST_LIBS))
$(BUILD)/ulp_port/eco.odb: $(BUILD)/ulp_port/eco.stamp
	$(call run_pnr,flow/common/eco.tcl,$(BUILD)/ulp_port/eco.log,$(call layout_env,ulp_port) FAST_LIBS="$(FAST_LIBS)" \
	  FAST_MACRO_LIBS="$(call macro_libs,ulp_port)" \
	  STAGE_IN=$(abspath $(BUILD)/ulp_port/route) STAGE_OUT=$(abspath $(BUILD)/ulp_port/eco))
$(BUILD)/ulp_port/final.stamp: $(BUILD)/ulp_port/eco.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_port) $(FLOW_COMMON) flow/ulp_port/settings.tcl flow/ulp_port/final.tcl $(LAYOUT_HOOK_INPUTS_ulp_port))
$(PORT_FINAL).odb: $(BUILD)/ulp_port/final.stamp
	@mkdir -p $(dir $@)
	$(call run_pnr,flow/ulp_port/final.tcl,$(BUILD)/ulp_port/final.log,$(call layout_env,ulp_port) \
	  STAGE_IN=$(abspath $(BUILD)/ulp_port/eco) STAGE_OUT=$(abspath $(PORT_FINAL)))
ulp_port-cts: $(BUILD)/ulp_port/cts.odb
ulp_port-hold: $(BUILD)/ulp_port/hold.odb
ulp_port-route: $(BUILD)/ulp_port/route.odb
ulp_port-eco: $(BUILD)/ulp_port/eco.odb
ulp_port-final: $(PORT_FINAL).odb

# Top clock trees, routing and the final layout. Hold repair reads the partition's
# fast view in place of its slow one.
TOP_FINAL = $(BUILD)/ulp_top/final/ulp_top
$(BUILD)/ulp_top/cts.stamp: $(BUILD)/ulp_top/place.odb $(LEVEL_LIBS_ulp_top) $(BUILD)/ulp_top/gate_delays.tcl FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) $(FLOW_COMMON) flow/common/macro_clock.tcl flow/ulp_top/settings.tcl flow/ulp_top/cts.tcl flow/ulp_top/clock_procs.tcl $(LEVEL_LIBS_ulp_top) $(LAYOUT_HOOK_INPUTS_ulp_top) $(BUILD)/ulp_top/gate_delays.tcl)
$(BUILD)/ulp_top/cts.odb: $(BUILD)/ulp_top/cts.stamp
	$(call run_pnr,flow/ulp_top/cts.tcl,$(BUILD)/ulp_top/cts.log,$(call layout_env,ulp_top) \
	  GATE_DELAYS=$(abspath $(BUILD)/ulp_top/gate_delays.tcl) \
	  STAGE_IN=$(abspath $(BUILD)/ulp_top/place) STAGE_OUT=$(abspath $(BUILD)/ulp_top/cts))
$(BUILD)/ulp_top/hold.stamp: $(BUILD)/ulp_top/cts.odb $(VIEWS)/ulp_port_fast.lib FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) flow/ulp_top/settings.tcl flow/common/hold.tcl $(VIEWS)/ulp_port_fast.lib $(LAYOUT_HOOK_INPUTS_ulp_top),$(FAST_LIBS))
$(BUILD)/ulp_top/hold.odb: $(BUILD)/ulp_top/hold.stamp
	$(call run_pnr,flow/common/hold.tcl,$(BUILD)/ulp_top/hold.log,$(call layout_env,ulp_top) FAST_LIBS="$(FAST_LIBS)" \
	  MACRO_LIBS="$(call macro_libs,ulp_top) $(abspath $(VIEWS)/ulp_port_fast.lib)" \
	  STAGE_IN=$(abspath $(BUILD)/ulp_top/cts) STAGE_OUT=$(abspath $(BUILD)/ulp_top/hold))
$(BUILD)/ulp_top/route.stamp: $(BUILD)/ulp_top/hold.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) $(FLOW_COMMON) flow/ulp_top/settings.tcl flow/ulp_top/route.tcl $(LAYOUT_HOOK_INPUTS_ulp_top))
$(BUILD)/ulp_top/eco.stamp: $(BUILD)/ulp_top/route.odb $(VIEWS)/ulp_port_fast.lib FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) flow/ulp_top/settings.tcl flow/common/eco.tcl $(VIEWS)/ulp_port_fast.lib $(LAYOUT_HOOK_INPUTS_ulp_top),$(FAST_LIBS))
$(BUILD)/ulp_top/eco.odb: $(BUILD)/ulp_top/eco.stamp
	$(call run_pnr,flow/common/eco.tcl,$(BUILD)/ulp_top/eco.log,$(call layout_env,ulp_top) FAST_LIBS="$(FAST_LIBS)" \
	  FAST_MACRO_LIBS="$(call macro_libs,ulp_top) $(abspath $(VIEWS)/ulp_port_fast.lib)" \
	  STAGE_IN=$(abspath $(BUILD)/ulp_top/route) STAGE_OUT=$(abspath $(BUILD)/ulp_top/eco))
$(BUILD)/ulp_top/final.stamp: $(BUILD)/ulp_top/eco.odb FORCE
	$(call stamp,$@,$< $(call sdc_inputs,ulp_top) $(FLOW_COMMON) flow/ulp_top/settings.tcl flow/ulp_top/final.tcl $(LAYOUT_HOOK_INPUTS_ulp_top))
$(TOP_FINAL).odb: $(BUILD)/ulp_top/final.stamp
	@mkdir -p $(dir $@)
	$(call run_pnr,flow/ulp_top/final.tcl,$(BUILD)/ulp_top/final.log,$(call layout_env,ulp_top) \
	  STAGE_IN=$(abspath $(BUILD)/ulp_top/eco) STAGE_OUT=$(abspath $(TOP_FINAL)))
ulp_top-cts: $(BUILD)/ulp_top/cts.odb
ulp_top-hold: $(BUILD)/ulp_top/hold.odb
ulp_top-route: $(BUILD)/ulp_top/route.odb
ulp_top-eco: $(BUILD)/ulp_top/eco.odb
ulp_top-final: $(TOP_FINAL).odb

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan pdn place groute: %: $(foreach level,$(LEVELS),$(level)-%)

FORCE:

# Equivalence of the placed netlist against the RTL
CLOCKS_ulp_port = core_clk port_clk
CLOCKS_ulp_top  = core_clk port_clk0 port_clk1 port_clk2 port_clk3 ring_clk
RESETS_ulp_port = core_rst_n=0 port_rst_n=0
RESETS_ulp_top  = core_rst_n=0 port_rst0_n=0 port_rst1_n=0 port_rst2_n=0 port_rst3_n=0 ring_rst_n=0
$(foreach level,$(LEVELS),$(eval $(level)-equivalence: $(BUILD)/$(level)/place.odb ; \
  $$(call run_equivalence,$(BUILD)/$(level)/equivalence,$(level),$(BUILD)/$(level)/place.v,$$(abspath $$(RTL_$(level))),$$(CLOCKS_$(level)),$$(RESETS_$(level)))))

# Layout pictures from the DEF of each stage. Below about 1,600 pixels across the top
# the rows are thinner than a pixel and the cells are not drawn.
level_of = $(notdir $(patsubst %/,%,$(dir $(1))))
picture_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(call macro_lefs,$(1)) $(abspath $(LEVEL_LEFS_$(1)))" PICTURE_WIDTH=2000
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	$(call run_picture,flow/common/picture.tcl,$(BUILD)/$*.picture.log,$(call picture_env,$(call level_of,$*)) \
	  PICTURE_DEF=$(realpath $<) PICTURE_OUT=$(realpath $(dir $<))/$(notdir $@))

# Floorplan pictures in runs/, from the final DEFs. The clock nets that PICTURE_NETS names
# are drawn alone in a second picture, which is thickened and laid over the first in one
# colour, because their wires are thinner than a pixel: the top's trunk with its taps'
# nets to the regional gates, and the partition's two trees down to their leaf nets.
PICTURES = $(BUILD)/pictures
PICTURE_NETS_ulp_top = core_clk|clknet_0_core_clk|clk_trunk_net_[0-9]+|clk_gate_net_[0-9]+
PICTURE_NETS_ulp_port = core_clk|port_clk|(core|port)_clk_pad_net[0-9]+|clknet_[0-9_]+(_|__f_)(core|port)_clk
PICTURE_COLOUR = \#ffd400
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level).png)
define picture_rules
$(PICTURES)/$(1).png: $(BUILD)/$(1)/final/$(1).odb flow/common/picture.tcl
	@mkdir -p $(PICTURES)
	$$(call run_picture,flow/common/picture.tcl,$(PICTURES)/$(1).log,$$(call picture_env,$(1)) \
	  PICTURE_DEF=$$(abspath $(BUILD)/$(1)/final/$(1).def) PICTURE_OUT=$$(abspath $$@) \
	  PICTURE_NETS='$(PICTURE_NETS_$(1))' PICTURE_NETS_OUT=$$(abspath $(PICTURES)/$(1).nets.png))
runs/$(1).png: $(PICTURES)/$(1).png
	convert $$< \( +clone -fill '$(PICTURE_COLOUR)' -colorize 100 \) \
	  \( $(PICTURES)/$(1).nets.png -colorspace HSL -channel G -separate +channel -threshold 25% -morphology Dilate Disk:2 \) \
	  -composite -resize 1000x -colors 256 $$@
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# Floorplan and scan targets on the placed design. The top's clock domain counts the
# partition's flops, from the placed partition that its views come from.
CHECK_ARGS_ulp_top = --partition $(BUILD)/ulp_port/$(VIEW_SOURCE).def
$(foreach level,$(LEVELS),$(eval $(level)-check: $(BUILD)/$(level)/groute.odb ; \
  python3 flow/check_layout.py --level $(level) --settings flow/$(level)/settings.tcl \
    --floorplan $(BUILD)/$(level)/floorplan.def --placed $(BUILD)/$(level)/place.def \
    --guides $(BUILD)/$(level)/groute.guides $(CHECK_ARGS_$(level)) \
    --lef $(CELL_LEFS) $$(call macro_lefs,$(level)) $(LEVEL_LEFS_$(level))))

# Continuous integration. The top's run adds coverage and mutants, which draw over every
# module, the partition's included; the partition's run checks its own configuration.
CI_OUT = $(BUILD)/ci
CI_CHECKS_ulp_top = lock,design,bench,coverage,mutants
CI_CHECKS_ulp_port = lock,design,bench
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT); passed=0; failed=0; \
	step() { name=$$1; shift; echo "== $$name"; \
	  if "$$@" > $(CI_OUT)/$$name.log 2>&1; then echo "PASS $$name"; passed=$$((passed + 1)); \
	  else echo "FAIL $$name"; tail -20 $(CI_OUT)/$$name.log; failed=$$((failed + 1)); fi; }; \
	step ulp_top-function signoff run signoff/ulp_top.toml --only $(CI_CHECKS_ulp_top) --out $(CI_OUT)/ulp_top-function; \
	step ulp_port-function signoff run signoff/ulp_port.toml --only $(CI_CHECKS_ulp_port) --out $(CI_OUT)/ulp_port-function; \
	step model python3 -m pytest -q model; \
	step spare-check python3 -m pytest -q flow/measure/test_spares.py; \
	step ulp_port-place $(MAKE) --no-print-directory ulp_port-place; \
	step ulp_port-equivalence $(MAKE) --no-print-directory ulp_port-equivalence; \
	step ulp_port-early signoff run signoff/ulp_port.toml --early $(BUILD)/ulp_port/place.def --out $(CI_OUT)/ulp_port-early; \
	step ulp_port-check $(MAKE) --no-print-directory ulp_port-check; \
	step ulp_top-synth $(MAKE) --no-print-directory ulp_top-synth; \
	step ulp_top-early signoff run signoff/ulp_top.toml --early $(BUILD)/ulp_top/synth/netlist.v --out $(CI_OUT)/ulp_top-early; \
	step ulp_port-views $(MAKE) --no-print-directory ulp_port-views; \
	step ulp_top-place $(MAKE) --no-print-directory ulp_top-place; \
	step ulp_top-check $(MAKE) --no-print-directory ulp_top-check; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Testbench, with the files and runs that design.json names
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_TOP   = $(call design_field,d["bench"]["top"])
BENCH_FILES = $(wildcard rtl/macros/*.sv) $(call design_field," ".join(d["files"] + d["bench"]["files"]))
BENCH_RUNS  = $(call design_field," ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"]))
sim:
	$(call run_sim,$(BUILD)/sim,$(BENCH_TOP),$(BENCH_FILES))
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BUILD)/sim/V$(BENCH_TOP) $${run//,/ } +period_ns=1 > $(BUILD)/sim/$${run//[+=,]/_}.log 2>&1; \
	  if grep -qx "BENCH PASS" $(BUILD)/sim/$${run//[+=,]/_}.log; then echo "PASS $$run"; \
	  else echo "FAIL $$run"; failed=$$((failed + 1)); fi; done; [ $$failed -eq 0 ]

# Views, GDS, hand-off and sign-off
include flow/handoff.mk

# Scan shift and reset checks (kept last: their targets must not become the default goal)
include checks/checks.mk

# Measurements on the routed databases (kept last: they read PORT_FINAL and LEVEL_LEFS_ulp_top)
include flow/measure/measure.mk

# Delay buffers at the top's regional gates, from a trial of its clock tree (after the
# measurements, whose clock session it reuses)
include flow/ulp_top/gate_delays.mk
