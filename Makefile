SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
STEER_SOURCES ?= 4
TILE_SDC ?= constraints/brezice_tile_flow.sdc

BUILD ?= build
export FLOW_HOME

TILE := $(BUILD)/brezice_tile
CLUSTER := $(BUILD)/brezice_cluster
STAMPS := $(BUILD)/flow/stamps
CASES := $(BUILD)/flow/cases
CI := $(BUILD)/ci
MODES := func shift capture

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads 4 -exit

tile_rtl := $(shell python3 scripts/rtl_files.py brezice_tile)
cluster_rtl := $(shell python3 scripts/rtl_files.py brezice_cluster)
platform := $(FLOW_HOME)/platforms/asap7
gate_liberty := $(addprefix build/flow/liberty/,$(notdir \
  $(wildcard $(platform)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_*.lib)))
# The repair procedures serve only the stages on the routed database, so a
# change to them leaves the earlier stages as they are.
eco_procs := flow/common/eco.tcl
common := $(filter-out $(eco_procs),$(wildcard flow/common/*.tcl)) $(gate_liberty)
constraints := $(wildcard constraints/brezice_tile_*.sdc)
kit_files := $(wildcard $(platform)/lef/asap7_tech_1x_201209.lef \
  $(platform)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(platform)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_[0-9]*.lib* \
  $(platform)/setRC.tcl $(platform)/liberty_suppressions.tcl \
  $(platform)/openRoad/make_tracks.tcl)

.PHONY: all ci tile-synth tile-floorplan tile-place tile-report tile-picture tile-early \
  tile-function cluster-function cluster-early tile-place-figures tile-ir xcheck-tile xcheck-cluster \
  cluster-synth flow-check flow-cases signoff tile-signoff cluster-signoff clean FORCE

all: tile-report

# content stamps
# A stamp holds the hash of its files' content and of the named variables. It
# is rewritten only when that hash changes, so the stage behind it reruns on new
# content and never on a new date alone. The hash goes to a file named after the
# shell first, since the two makes of a CI run share the kit's stamp.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$(1)); $(foreach v,$(2),echo '$(v)=$($(v))';) } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "changed: $(@F)"; fi
endef

# $(call openroad,design dir,script,log name,sdc,more variables)
define openroad
	@mkdir -p $(1)/logs $(1)/reports
	@echo "openroad $(2) $(5)"
	@DESIGN_DIR=$(1) SDC_FILE=$(4) $(5) $(OPENROAD) $(2) > $(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

# $(call signoff,configuration,output folder,arguments)
SIGNOFF_JOBS ?= 4
define signoff
	@mkdir -p $(dir $(2))
	@echo "signoff run $(1) $(3)"
	@signoff run $(1) -j $(SIGNOFF_JOBS) $(3) --out $(2) > $(2).log 2>&1 || { cat $(2).log; exit 1; }
	@grep -E '^(FAIL|ERROR) |^SIGNOFF ' $(2).log
endef

$(STAMPS)/kit: FORCE
	$(call stamp,$(kit_files),FLOW_HOME)

# sequential cells for timing
# The ICG cells lose the condition on their falling clock arc, see
# flow/common/corners.tcl.
build/flow/liberty/%.lib: $(platform)/lib/NLDM/%.lib flow/common/gate_arcs.awk
	@mkdir -p $(@D)
	@awk -v gates=$$(grep -c '^ *cell (ICG' $<) -f flow/common/gate_arcs.awk $< > $@.$$$$; \
	  mv $@.$$$$ $@

# tile synthesis
tile-synth: $(TILE)/1_synth.v

$(STAMPS)/tile_synth: FORCE $(tile_rtl) flow/tile/1_synth.tcl $(common) $(STAMPS)/kit
	$(call stamp,$^,STEER_SOURCES tile_rtl)

$(TILE)/1_synth.v: $(STAMPS)/tile_synth
	@mkdir -p $(TILE)/logs
	@echo "yosys flow/tile/1_synth.tcl, STEER_SOURCES=$(STEER_SOURCES)"
	@RTL_FILES="$(tile_rtl)" STEER_SOURCES=$(STEER_SOURCES) OUT_DIR=$(TILE) \
	  $(YOSYS) -l $(TILE)/logs/1_synth.log -c flow/tile/1_synth.tcl > /dev/null
	@grep -E 'cells$$|Chip area' $(TILE)/reports/1_synth_stat.txt

# tile floorplan, pins and grid
tile-floorplan: $(TILE)/2_3_pdn.odb

$(STAMPS)/tile_floorplan: FORCE $(TILE)/1_synth.v flow/tile/2_floorplan.tcl $(common) \
    $(TILE_SDC) $(constraints) flow/scan_swap.tcl $(STAMPS)/kit
	$(call stamp,$^ $(TILE)/1_synth.kit_cells,TILE_SDC)

$(TILE)/2_1_floorplan.odb: $(STAMPS)/tile_floorplan
	$(call openroad,$(TILE),flow/tile/2_floorplan.tcl,2_1_floorplan,$(TILE_SDC))

$(STAMPS)/tile_pins: FORCE $(TILE)/2_1_floorplan.odb flow/tile/2_pins.tcl $(common)
	$(call stamp,$^)

$(TILE)/2_2_pins.odb: $(STAMPS)/tile_pins
	$(call openroad,$(TILE),flow/tile/2_pins.tcl,2_2_pins,)

$(STAMPS)/tile_pdn: FORCE $(TILE)/2_2_pins.odb flow/tile/2_pdn.tcl $(common)
	$(call stamp,$^)

$(TILE)/2_3_pdn.odb: $(STAMPS)/tile_pdn
	$(call openroad,$(TILE),flow/tile/2_pdn.tcl,2_3_pdn,)

$(TILE)/brezice_tile.lef: $(TILE)/2_3_pdn.odb

# tile placement
tile-place: $(TILE)/3_place.odb

$(STAMPS)/tile_place: FORCE $(TILE)/2_3_pdn.odb flow/tile/3_place.tcl $(common) \
    $(TILE_SDC) $(constraints) $(wildcard flow/scan_stitch.tcl)
	$(call stamp,$^,TILE_SDC)

$(TILE)/3_place.odb: $(STAMPS)/tile_place
	$(call openroad,$(TILE),flow/tile/3_place.tcl,3_place,$(TILE_SDC))

# reports, one session a mode
tile-report: $(foreach mode,flow $(MODES),$(TILE)/reports/3_place_$(mode).txt)

$(STAMPS)/tile_report_%: FORCE $(TILE)/3_place.odb flow/tile/report.tcl $(common) constraints/brezice_tile_%.sdc $(constraints)
	$(call stamp,$^)

$(TILE)/reports/3_place_%.txt: $(STAMPS)/tile_report_%
	$(call openroad,$(TILE),flow/tile/report.tcl,report_$*,constraints/brezice_tile_$*.sdc,MODE=$*)
	@cat $@

# checks
# check_placed holds the placed tile to the floorplan and scan targets, and
# check_flow fails on unconstrained endpoints, unmatched constraints, ports
# without delays and loose supply pins, in every mode. Each writes its report
# only when it passes.
flow-check: $(TILE)/reports/check_placed.txt \
  $(foreach mode,flow $(MODES),$(TILE)/reports/check_flow_$(mode).txt) flow-cases

$(STAMPS)/check_placed: FORCE $(TILE)/3_place.odb scripts/check_placed.tcl $(common)
	$(call stamp,$^)

$(TILE)/reports/check_placed.txt: $(STAMPS)/check_placed
	$(call openroad,$(TILE),scripts/check_placed.tcl,check_placed,)
	@cp $(TILE)/logs/check_placed.log $@

$(STAMPS)/check_flow_%: FORCE $(TILE)/3_place.odb scripts/check_flow.tcl $(common) constraints/brezice_tile_%.sdc $(constraints)
	$(call stamp,$^)

$(TILE)/reports/check_flow_%.txt: $(STAMPS)/check_flow_%
	$(call openroad,$(TILE),scripts/check_flow.tcl,check_flow_$*,constraints/brezice_tile_$*.sdc)
	@cp $(TILE)/logs/check_flow_$*.log $@

# figures before the clock tree
# Insertion delay and skew need a tree, so only utilization and the SLVT share
# are measured here.
tile-place-figures: $(TILE)/reports/measure_placed.txt

$(STAMPS)/measure_placed: FORCE $(TILE)/3_place.odb scripts/measure_tile.tcl flow/common/platform.tcl
	$(call stamp,$^)

$(TILE)/reports/measure_placed.txt: $(STAMPS)/measure_placed
	@echo "openroad scripts/measure_tile.tcl utilization slvt"
	@ODB=$(TILE)/3_place.odb FIGURES="utilization slvt" $(OPENROAD) scripts/measure_tile.tcl \
	  > $(TILE)/logs/measure_placed.log 2>&1 || { cat $(TILE)/logs/measure_placed.log; exit 1; }
	@grep '^FIGURE' $(TILE)/logs/measure_placed.log > $@
	@cat $@

# early drop on the tile's grid
tile-ir: $(TILE)/reports/ir_early.txt

$(STAMPS)/ir_early: FORCE $(TILE)/2_3_pdn.odb flow/tile/ir_early.tcl flow/common/platform.tcl
	$(call stamp,$^)

$(TILE)/reports/ir_early.txt: $(STAMPS)/ir_early
	@echo "openroad flow/tile/ir_early.tcl"
	@DESIGN_DIR=$(TILE) $(OPENROAD) flow/tile/ir_early.tcl > $(TILE)/logs/ir_early.log 2>&1 \
	  || { cat $(TILE)/logs/ir_early.log; exit 1; }
	@grep '^ir_early:' $(TILE)/logs/ir_early.log > $@
	@tail -1 $@

# four-state reset check
xcheck-tile xcheck-cluster: xcheck-%:
	@mkdir -p $(BUILD)/flow
	@scripts/xcheck.sh $* > $(BUILD)/flow/xcheck_$*.log 2>&1 || { cat $(BUILD)/flow/xcheck_$*.log; exit 1; }
	@tail -1 $(BUILD)/flow/xcheck_$*.log

# bad inputs
# Each case must make its check fail with the named finding. A crash or a
# missing file does not count as the expected failure.
flow-cases: $(foreach case,pipe_pin_north tile_unstitched unmatched_port floating_supply ir_sparse_straps \
  tile_tiny_core bifurcation_no_reset eco_swap_moves_cell,$(CASES)/$(case).txt)

$(STAMPS)/case_pipe_pin_north: FORCE tests/cases/pipe_pin_north.tcl scripts/check_placed.tcl $(TILE)/3_place.odb
	$(call stamp,$^)

$(CASES)/pipe_pin_north.txt: $(STAMPS)/case_pipe_pin_north
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) CHECK_EDIT=tests/cases/pipe_pin_north.tcl $(OPENROAD) scripts/check_placed.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL pins' $@.log && grep '^FAIL' $@.log > $@
	@echo "case pipe_pin_north: $$(head -1 $@)"

$(STAMPS)/case_tile_unstitched: FORCE tests/cases/tile_unstitched.tcl scripts/check_placed.tcl $(TILE)/3_place.odb
	$(call stamp,$^)

$(CASES)/tile_unstitched.txt: $(STAMPS)/case_tile_unstitched
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) CHECK_EDIT=tests/cases/tile_unstitched.tcl $(OPENROAD) scripts/check_placed.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL chains: no lockup latch' $@.log && grep '^FAIL' $@.log > $@
	@echo "case tile_unstitched: $$(head -1 $@)"

$(STAMPS)/case_unmatched_port: FORCE tests/cases/unmatched_port.sdc scripts/check_flow.tcl $(common) $(TILE)/3_place.odb
	$(call stamp,$^)

$(CASES)/unmatched_port.txt: $(STAMPS)/case_unmatched_port
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) SDC_FILE=tests/cases/unmatched_port.sdc $(OPENROAD) scripts/check_flow.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL sdc' $@.log && grep -q '^FAIL unconstrained' $@.log \
	  && grep -q '^FAIL ports' $@.log && grep '^FAIL' $@.log > $@
	@echo "case unmatched_port: $$(head -1 $@)"

$(STAMPS)/case_floating_supply: FORCE tests/cases/floating_supply.tcl scripts/check_flow.tcl $(common) \
    $(TILE)/3_place.odb $(TILE_SDC) $(constraints)
	$(call stamp,$^)

$(CASES)/floating_supply.txt: $(STAMPS)/case_floating_supply
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) SDC_FILE=$(TILE_SDC) CHECK_EDIT=tests/cases/floating_supply.tcl \
	  $(OPENROAD) scripts/check_flow.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL supply' $@.log && grep '^FAIL' $@.log > $@
	@echo "case floating_supply: $$(head -1 $@)"

$(STAMPS)/case_ir_sparse_straps: FORCE tests/cases/ir_sparse_straps.tcl flow/tile/ir_early.tcl $(TILE)/2_3_pdn.odb
	$(call stamp,$^)

$(CASES)/ir_sparse_straps.txt: $(STAMPS)/case_ir_sparse_straps
	@mkdir -p $(@D)/ir_sparse_straps
	@DESIGN_DIR=$(TILE) OUT_DB=$(@D)/ir_sparse_straps.odb $(OPENROAD) tests/cases/ir_sparse_straps.tcl > $@.log 2>&1
	@DESIGN_DIR=$(TILE) IR_DB=$(@D)/ir_sparse_straps.odb REPORT_DIR=$(@D)/ir_sparse_straps \
	  $(OPENROAD) flow/tile/ir_early.tcl >> $@.log 2>&1; \
	  test $$? -ne 0 && grep '^ir_early: worst .* against' $@.log > $@
	@rm -f $(@D)/ir_sparse_straps.odb
	@echo "case ir_sparse_straps: $$(head -1 $@)"

$(STAMPS)/case_tile_tiny_core: FORCE tests/cases/tile_tiny_core.tcl scripts/measure_tile.tcl $(TILE)/2_3_pdn.odb
	$(call stamp,$^)

$(CASES)/tile_tiny_core.txt: $(STAMPS)/case_tile_tiny_core
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) OUT_DB=$(@D)/tile_tiny_core.odb $(OPENROAD) tests/cases/tile_tiny_core.tcl > $@.log 2>&1
	@ODB=$(@D)/tile_tiny_core.odb FIGURES=utilization $(OPENROAD) scripts/measure_tile.tcl >> $@.log 2>&1; \
	  test $$? -eq 1 && grep '^measure_tile: utilization_pct .* over the limit' $@.log > $@
	@rm -f $(@D)/tile_tiny_core.odb
	@echo "case tile_tiny_core: $$(head -1 $@)"

$(STAMPS)/case_eco_swap_moves_cell: FORCE tests/cases/eco_swap_moves_cell.tcl flow/common/eco.tcl $(TILE)/3_place.odb
	$(call stamp,$^)

$(CASES)/eco_swap_moves_cell.txt: $(STAMPS)/case_eco_swap_moves_cell
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) $(OPENROAD) tests/cases/eco_swap_moves_cell.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^resized ' $@.log && grep 'changed size in a swap' $@.log > $@
	@echo "case eco_swap_moves_cell: $$(head -1 $@)"

$(CASES)/bifurcation_no_reset.txt: FORCE
	@mkdir -p $(@D)
	@scripts/xcheck.sh tile tests/cases/bifurcation_no_reset.patch > $@.log 2>&1; \
	  test $$? -eq 1 && grep -q '^xcheck tile: simulating' $@.log && grep '^xcheck: FAIL' $@.log > $@
	@echo "case bifurcation_no_reset: $$(head -1 $@)"

# sign-off's early checks
# Constraints and taps of the placed tile, and the cluster's constraints on its
# synthesized netlist.
tile-early: $(TILE)/3_place.odb
	$(call signoff,signoff/brezice_tile.toml,$(CI)/tile_early,--early $<)

cluster-early: $(CLUSTER)/1_synth.v
	$(call signoff,signoff/brezice_cluster.toml,$(CI)/cluster_early,--early $<)

# sign-off's function checks
comma := ,

tile-function:
	$(call signoff,signoff/brezice_tile.toml,$(CI)/tile_function,--only lock$(comma)design$(comma)bench$(comma)coverage)

cluster-function:
	$(call signoff,signoff/brezice_cluster.toml,$(CI)/cluster_function,--only lock$(comma)design$(comma)bench$(comma)coverage)

tile-mutants:
	$(call signoff,signoff/brezice_tile.toml,$(CI)/tile_mutants,--only mutants)

cluster-mutants:
	$(call signoff,signoff/brezice_cluster.toml,$(CI)/cluster_mutants,--only mutants)

# continuous integration
# After synthesis four jobs run side by side: the two mutant draws,
# placement followed by the checks on the placed tile, and the function
# checks, two at a time. The cluster's draw sets the time.
ci_side := tile-function cluster-function cluster-early xcheck-tile xcheck-cluster crossing-check crossing-cases
ci_placed := flow-check tile-report tile-place-figures tile-ir tile-early

ci:
	@$(MAKE) --no-print-directory -j 2 $(TILE)/1_synth.v $(CLUSTER)/1_synth.v
	@$(MAKE) --no-print-directory cluster-mutants & cluster=$$!; \
	  $(MAKE) --no-print-directory tile-mutants & tile=$$!; \
	  { $(MAKE) --no-print-directory $(TILE)/3_place.odb && $(MAKE) --no-print-directory -j 2 $(ci_placed); } & placed=$$!; \
	  $(MAKE) --no-print-directory -j 2 $(ci_side); side=$$?; \
	  wait $$cluster; caught=$$?; wait $$tile; tile_caught=$$?; wait $$placed; checked=$$?; \
	  test $$side -eq 0 && test $$caught -eq 0 && test $$tile_caught -eq 0 && test $$checked -eq 0

# full sign-off
# Both levels are rebuilt to GDS. The tile's sign-off and own checks run
# beside the cluster's build, and the cluster's sign-off, which reads the
# tile's run in its levels check, beside the cluster's own checks. Every step
# runs even after a failure, each prints the time it ended, and the target
# fails at the end if any step failed. It takes hours and runs outside CI.
tile_steps := tile-signoff tile-measure tile-scan-shift tile-ir-shift xcheck-tile
cluster_steps := cluster-scan-shift case-scan-shift flat-timing cluster-measure cluster-ir-shift xcheck-cluster

define run_steps
	{ failed=; for step in $(1); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "make signoff: $$step ended $$(date -u +%T)"; \
	done; echo "$$failed"; }
endef

signoff:
	@echo "make signoff: started $$(date -u +%T)"
	@$(MAKE) --no-print-directory tile-gds tile-views
	@echo "make signoff: tile built $$(date -u +%T)"
	@mkdir -p $(BUILD)/signoff
	@$(call run_steps,$(tile_steps)) > $(BUILD)/signoff/tile_steps.out 2>&1 & tile=$$!; \
	  $(MAKE) --no-print-directory cluster-gds; built=$$?; \
	  echo "make signoff: cluster built $$(date -u +%T)"; \
	  wait $$tile; cat $(BUILD)/signoff/tile_steps.out; \
	  failed="$$(tail -1 $(BUILD)/signoff/tile_steps.out)"; \
	  test $$built -eq 0 || { echo "make signoff: failed:$$failed cluster-gds"; exit 1; }; \
	  { $(MAKE) --no-print-directory cluster-signoff SIGNOFF_JOBS=8 || echo " cluster-signoff"; } \
	    > $(BUILD)/signoff/cluster_signoff.out 2>&1 & cluster=$$!; \
	  own="$$($(call run_steps,$(cluster_steps)) | tee /dev/stderr | tail -1)"; \
	  wait $$cluster; cat $(BUILD)/signoff/cluster_signoff.out; \
	  echo "make signoff: cluster-signoff ended $$(date -u +%T)"; \
	  failed="$$failed$$own$$(grep '^ cluster-signoff$$' $(BUILD)/signoff/cluster_signoff.out)"; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	  echo "make signoff: every step passed"

# Only SIGNOFF PASS passes here. OPEN, with the misses in signoff/pending,
# fails the step.
tile-signoff: $(TILE)/6_final.gds
	$(call signoff,signoff/brezice_tile.toml,build/signoff/brezice_tile,)
	@grep -q '^SIGNOFF PASS' build/signoff/brezice_tile.log

cluster-signoff: $(CLUSTER)/6_final.gds
	$(call signoff,signoff/brezice_cluster.toml,build/signoff/brezice_cluster,)
	@grep -q '^SIGNOFF PASS' build/signoff/brezice_cluster.log

# pictures
tile-picture: $(TILE)/3_place.png

$(STAMPS)/tile_picture: FORCE $(TILE)/3_place.odb scripts/layout_picture.py scripts/write_def.tcl
	$(call stamp,$^)

$(TILE)/3_place.png: $(STAMPS)/tile_picture
	@ODB=$(TILE)/3_place.odb DEF=$(TILE)/3_place.def $(OPENROAD) scripts/write_def.tcl > $(TILE)/logs/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(TILE)/3_place.def $@

# cluster
cluster-synth: $(CLUSTER)/1_synth.v

$(STAMPS)/cluster_synth: FORCE $(cluster_rtl) flow/cluster/1_synth.tcl $(common) $(STAMPS)/kit
	$(call stamp,$^,STEER_SOURCES cluster_rtl)

$(CLUSTER)/1_synth.v: $(STAMPS)/cluster_synth
	@mkdir -p $(CLUSTER)/logs
	@echo "yosys flow/cluster/1_synth.tcl"
	@RTL_FILES="$(cluster_rtl)" STEER_SOURCES=$(STEER_SOURCES) OUT_DIR=$(CLUSTER) \
	  $(YOSYS) -l $(CLUSTER)/logs/1_synth.log -c flow/cluster/1_synth.tcl > /dev/null
	@cat $(CLUSTER)/reports/1_synth_cells.txt

clean:
	rm -rf $(TILE) $(CLUSTER) $(STAMPS) $(CASES) $(CI) build/flow/liberty

# clock tree, routing and views
-include flow/backend.mk

# cluster layout
-include flow/cluster.mk

# own checks
-include flow/checks.mk
-include flow/measure.mk
-include flow/handoff.mk
-include flow/crossing.mk
