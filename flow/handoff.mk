# Views, GDS, hand-off and sign-off of both levels

.PHONY: handoff signoff $(foreach level,$(LEVELS),$(level)-views $(level)-gds)

# Hardened blocks of each level, which it reads as views and merges in as GDS
BLOCKS_ulp_top = ulp_port

# Views
# Abstract LEF and one Liberty file per corner, each corner in a session of its own.
# The partition's views come from the stage that VIEW_SOURCE names and serve the top's
# layout. The top's come from its own route and serve the hand-off.
VIEW_CORNERS = slow fast typical
view_libs_slow = $(SLOW_LIBS)
view_libs_fast = $(FAST_LIBS)
view_libs_typical = $(TYPICAL_LIBS)
VIEW_SOURCE_ulp_port = $(VIEW_SOURCE)
VIEW_SOURCE_ulp_top = eco
# Parasitics of each level's last routed stage: the top is repaired once more after routing
ROUTED_SPEF_ulp_port = eco.spef
ROUTED_SPEF_ulp_top = eco.spef
view_spef = $(if $(filter route eco final,$(VIEW_SOURCE_$(1))),$(abspath $(BUILD)/$(1)/$(ROUTED_SPEF_$(1))))
block_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block)_$(2).lib)

define view_rules
$(1)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
$(BUILD)/$(1)/views/view.stamp: $(BUILD)/$(1)/$(VIEW_SOURCE_$(1)).odb \
  $(foreach corner,$(VIEW_CORNERS),$(call block_libs,$(1),$(corner))) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^) $(call view_spef,$(1)) constraints/$(1).func.sdc \
	  flow/$(1)/settings.tcl flow/common/abstract.tcl flow/common/timing_view.tcl,$(VIEW_SOURCE_$(1)))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/view.stamp
	$$(call run_pnr,flow/common/abstract.tcl,$(BUILD)/$(1)/views/abstract.log,$$(call layout_env,$(1)) \
	  STAGE_IN=$$(abspath $(BUILD)/$(1)/$(VIEW_SOURCE_$(1))) VIEW_LEF=$$(abspath $$@))
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/view.stamp
	$$(call run_pnr,flow/common/timing_view.tcl,$(BUILD)/$(1)/views/$$*.log,$$(call layout_env,$(1)) \
	  STAGE_IN=$$(abspath $(BUILD)/$(1)/$(VIEW_SOURCE_$(1))) SDC=$$(abspath constraints/$(1).func.sdc) \
	  VIEW_SPEF=$(call view_spef,$(1)) VIEW_LIBS="$$(view_libs_$$*)" \
	  MACRO_LIBS="$$(call macro_libs,$(1)) $$(abspath $$(call block_libs,$(1),$$*))" \
	  VIEW_CORNER=$$* VIEW_LIB=$$(abspath $$@))
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# GDS
# The kit's cells, the macros whose layout the platform has, and the level's hardened
# blocks are merged into the final DEF. A level's GDS also waits for its blocks' views
# at every corner, which its sign-off reads. A macro with no layout stays an empty cell, which
# sign-off takes as a black box drawn as its LEF pins.
KIT_GDS_DIR = $(PLATFORM_DIR)/gds
CELL_GDS = $(foreach vt,R L SL,$(KIT_GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
macro_gds = $(wildcard $(foreach macro,$(MACROS_$(1)),$(KIT_GDS_DIR)/$(macro).gds))
no_gds = $(filter-out $(basename $(notdir $(call macro_gds,$(1)))),$(MACROS_$(1)))
block_gds = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/final/$(block).gds)

define gds_rules
$(1)-gds: $(BUILD)/$(1)/final/$(1).gds
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb $(call block_gds,$(1)) $(LEVEL_LEFS_$(1)) flow/common/gds.py \
  $(foreach corner,$(VIEW_CORNERS),$(call block_libs,$(1),$(corner)))
	@echo "gds: $(1)"
	@python3 flow/common/gds.py --def $(BUILD)/$(1)/final/$(1).def --technology $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(LEVEL_LEFS_$(1)) \
	  --cell-gds $(CELL_GDS) --block-gds $(call macro_gds,$(1)) $(call block_gds,$(1)) \
	  --allow-empty $(foreach level,$(1) $(BLOCKS_$(1)),$(call no_gds,$(level))) \
	  --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || (grep -v '^Warning' $(BUILD)/$(1)/gds.log | tail -20; false)
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Hand-off
# GDS, abstract, Liberty by corner, netlist, SPEF and the constraints of each mode as timed
# on the routed layout, with every port budget resolved against its clock tree, the pin
# order and scan chains of each level, and the top's trunk plan as built
HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  .v .spef $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) .pins.txt .scan.txt .spares.tsv $(HANDOFF_TEXT_$(1)))
HANDOFF_TEXT_ulp_top = .trunk.txt
# The trunk plan takes its arrivals from the clock session of the final top, which the
# measurement rules run
HANDOFF_CLOCKS = $(BUILD)/ulp_top/measure/final/clocks

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D) && cp $$< $$@
$(addprefix $(HANDOFF)/$(1)/$(1),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)): $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D) && cp $(BUILD)/$(1)/final/$(1).v $$@
$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D) && cp $(BUILD)/$(1)/$(ROUTED_SPEF_$(1)) $$@
$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/final/$(1).odb $(call sdc_inputs,$(1)) flow/common/sdc_view.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/views
	$$(call run_pnr,flow/common/sdc_view.tcl,$(BUILD)/$(1)/views/$$*.sdc.log,$$(call layout_env,$(1)) \
	  VIEW_LIBS="$$(SLOW_LIBS)" SDC="$$(abspath constraints/$(1).$$*.sdc constraints/drive.sdc)" STAGE_IN=$$(abspath $(BUILD)/$(1)/final/$(1)) \
	  VIEW_SPEF=$$(abspath $(BUILD)/$(1)/$(ROUTED_SPEF_$(1))) VIEW_SDC=$$(abspath $$@))
$(HANDOFF)/$(1)/$(1).pins.txt: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/views/$(1).lef flow/handoff/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/handoff/pin_order.py --def $(BUILD)/$(1)/final/$(1).def --lef $(BUILD)/$(1)/views/$(1).lef --out $$@
$(HANDOFF)/$(1)/$(1).scan.txt: $(BUILD)/$(1)/final/$(1).odb $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/final/$(block).odb) \
  flow/handoff/scan_chains.py checks/scan_shift.py checks/netlist.py
	@mkdir -p $$(@D)
	python3 flow/handoff/scan_chains.py --top $(1) --netlist $(BUILD)/$(1)/final/$(1).v \
	  $(foreach block,$(BLOCKS_$(1)),--block $(BUILD)/$(block)/final/$(block).v) $$(addprefix --clock ,$$(CLOCKS_$(1))) --out $$@
$(HANDOFF)/$(1)/$(1).spares.tsv: $(BUILD)/$(1)/final/$(1).odb flow/measure/spares.py
	@mkdir -p $$(@D) $(BUILD)/$(1)/handoff-spares
	$$(call spare_check,$(1),$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/handoff-spares) > /dev/null
	cp $(BUILD)/$(1)/handoff-spares/spares.tsv $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/ulp_top/ulp_top.trunk.txt: $(TOP_FINAL).odb $(HANDOFF_CLOCKS).metrics flow/handoff/trunk_plan.py flow/check_layout.py
	@mkdir -p $(@D)
	python3 flow/handoff/trunk_plan.py --def $(TOP_FINAL).def --session $(HANDOFF_CLOCKS) \
	  --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) --out $@

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
  ifeq ($(call view_spef,ulp_port),)
    $(error the hand-off takes the partition's views from its route, not from VIEW_SOURCE=$(VIEW_SOURCE))
  endif
  ifneq ($(filter-out final,$(TOP_SOURCE)),)
    $(error the hand-off's trunk plan takes the clock session of the final top, not TOP_SOURCE=$(TOP_SOURCE))
  endif
endif

# Sign-off
# Every level is rebuilt to GDS and run through the sign-off command, partition first, then
# the project's own checks and the hand-off. Each level's layout is built while the level
# before it is in sign-off, so only one sign-off runs at a time. Each step runs even when an
# earlier one failed, and the target fails if any did. ECO configurations append their
# names to SIGNOFF_LEVELS, each with a NAME-gds target, and include files append their
# check targets to OWN_CHECKS. SIGNOFF_FLAGS passes options to every sign-off run, such as
# --release --record for a release.
SIGNOFF_LEVELS = $(LEVELS)
OWN_CHECKS ?=
SIGNOFF_STEPS = $(BUILD)/signoff-steps
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=

# The top's bump feed points follow its grid, so they are written again with it
signoff/ulp_top.bumps.toml: $(BUILD)/ulp_top/pdn.odb flow/ulp_top/bumps.py flow/ulp_top/settings.tcl
	python3 flow/ulp_top/bumps.py $(BUILD)/ulp_top/pdn.def --settings flow/ulp_top/settings.tcl --out $@

signoff: signoff/ulp_top.bumps.toml
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS); passed=0; failed=0; \
	report() { if [ $$2 -eq 0 ]; then echo "PASS $$1"; passed=$$((passed + 1)); \
	  else echo "FAIL $$1"; tail -20 $(SIGNOFF_STEPS)/$$1.log; failed=$$((failed + 1)); fi; }; \
	step() { name=$$1; shift; echo "== $$name $$(date +%H:%M)"; "$$@" > $(SIGNOFF_STEPS)/$$name.log 2>&1; report $$name $$?; }; \
	judge() { step $$1-signoff signoff run signoff/$$1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); }; \
	previous=; for level in $(SIGNOFF_LEVELS); do \
	  if [ -z "$$previous" ]; then step $$level-gds $(MAKE) --no-print-directory $$level-gds; \
	  else echo "== $$level-gds $$(date +%H:%M), beside $$previous-signoff"; \
	    $(MAKE) --no-print-directory $$level-gds > $(SIGNOFF_STEPS)/$$level-gds.log 2>&1 & build=$$!; \
	    judge $$previous; wait $$build; report $$level-gds $$?; fi; \
	  previous=$$level; done; \
	judge $$previous; \
	for check in $(OWN_CHECKS) handoff; do step $$check $(MAKE) --no-print-directory $$check; done; \
	echo "$$passed passed, $$failed failed $$(date +%H:%M)"; [ $$failed -eq 0 ]

# Release: the whole sign-off with its figures recorded in runs/signoff.csv, then each
# level's sign-off again under the release bars, which compare every figure with that
# record and let nothing stay open. The sign-off command refuses both in one run.
.PHONY: release
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record; status=$$?; \
	for level in $(SIGNOFF_LEVELS); do echo "== $$level-release $$(date +%H:%M)"; \
	  if signoff run signoff/$$level.toml --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$level-release \
	    > $(SIGNOFF_STEPS)/$$level-release.log 2>&1; then echo "PASS $$level-release"; \
	  else echo "FAIL $$level-release"; tail -20 $(SIGNOFF_STEPS)/$$level-release.log; status=1; fi; done; \
	echo "release $$([ $$status -eq 0 ] && echo passed || echo failed) $$(date +%H:%M)"; exit $$status

ifneq ($(filter signoff release,$(MAKECMDGOALS)),)
  ifneq ($(BUILD),build)
    $(error make signoff and make release need BUILD=build, since the sign-off configurations read the layouts there)
  endif
endif

# Outline, ports, pins and pin order against an earlier release's final layouts, which
# are rebuilt from the commit FROZEN_FROM in a folder of their own at the same THREADS
FROZEN_FROM ?= fe8bf66
FROZEN_START = $(BUILD)/frozen-start
.PHONY: frozen-start frozen
frozen-start: $(FROZEN_START)/$(FROZEN_FROM).stamp
$(FROZEN_START)/$(FROZEN_FROM).stamp:
	rm -rf $(FROZEN_START) && mkdir -p $(FROZEN_START)/source
	git archive $(FROZEN_FROM) | tar -x -C $(FROZEN_START)/source
	$(MAKE) -C $(FROZEN_START)/source --no-print-directory THREADS=$(THREADS) ulp_port-final ulp_top-final \
	  > $(FROZEN_START)/build.log 2>&1 || (tail -20 $(FROZEN_START)/build.log; false)
	cp $(foreach level,$(LEVELS),$(FROZEN_START)/source/build/$(level)/final/$(level).def) $(FROZEN_START)/
	echo $(FROZEN_FROM) > $@

# The floorplans take their outline and pins from tables written from those layouts
.PHONY: frozen-pins
frozen-pins: frozen-start flow/common/frozen_pins.py
	for level in $(LEVELS); do python3 flow/common/frozen_pins.py --def $(FROZEN_START)/$$level.def \
	  --release "release 1.1 (commit $(FROZEN_FROM))" --out flow/$$level/frozen_pins.tcl || exit 1; done

frozen: frozen-start $(PORT_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(BUILD)/signoff; status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.frozen.toml --only frozen --out $(BUILD)/signoff/$$level-frozen \
	    > $(BUILD)/signoff/$$level-frozen.log 2>&1 || status=1; tail -3 $(BUILD)/signoff/$$level-frozen.log; done; \
	exit $$status
OWN_CHECKS += frozen
