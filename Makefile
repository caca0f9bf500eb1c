SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
STEER_SOURCES ?= 8
TILE_SDC ?= constraints/brezice_tile_flow.sdc
export FLOW_HOME

TILE := build/brezice_tile
CLUSTER := build/brezice_cluster
STAMPS := build/flow/stamps
CASES := build/flow/cases
MODES := func shift capture

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads 4 -exit

tile_rtl := $(shell python3 scripts/rtl_files.py brezice_tile)
cluster_rtl := $(shell python3 scripts/rtl_files.py brezice_cluster)
common := $(wildcard flow/common/*.tcl)
constraints := $(wildcard constraints/*.sdc)
platform := $(FLOW_HOME)/platforms/asap7
kit_files := $(wildcard $(platform)/lef/asap7_tech_1x_201209.lef \
  $(platform)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(platform)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_[0-9]*.lib* \
  $(platform)/setRC.tcl $(platform)/liberty_suppressions.tcl \
  $(platform)/openRoad/make_tracks.tcl)

.PHONY: all ci tile-synth tile-floorplan tile-place tile-report tile-picture tile-early \
  cluster-synth cluster-floorplan cluster-picture flow-check flow-cases clean FORCE

all: tile-report

# content stamps
# A stamp holds the hash of its files' content and of the named variables. It
# is rewritten only when that hash changes, so the stage behind it reruns on new
# content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$(1)); $(foreach v,$(2),echo '$(v)=$($(v))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

# $(call openroad,design dir,script,log name,sdc,more variables)
define openroad
	@mkdir -p $(1)/logs $(1)/reports
	@echo "openroad $(2) $(5)"
	@DESIGN_DIR=$(1) SDC_FILE=$(4) $(5) $(OPENROAD) $(2) > $(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

$(STAMPS)/kit: FORCE
	$(call stamp,$(kit_files),FLOW_HOME)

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
    $(TILE_SDC) $(constraints) $(wildcard flow/scan_swap.tcl) $(STAMPS)/kit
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
# check_flow fails on unconstrained endpoints, unmatched constraints and loose
# supply pins, in every mode. Each writes its report only when it passes.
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

# bad inputs
# Each case must make its check fail with the named finding. A crash or a
# missing file does not count as the expected failure.
flow-cases: $(CASES)/pipe_pin_north.txt $(CASES)/unmatched_port.txt $(CASES)/floating_supply.txt

$(STAMPS)/case_pipe_pin_north: FORCE tests/cases/pipe_pin_north.tcl scripts/check_placed.tcl $(TILE)/3_place.odb
	$(call stamp,$^)

$(CASES)/pipe_pin_north.txt: $(STAMPS)/case_pipe_pin_north
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) CHECK_EDIT=tests/cases/pipe_pin_north.tcl $(OPENROAD) scripts/check_placed.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL pins' $@.log && grep '^FAIL' $@.log > $@

$(STAMPS)/case_unmatched_port: FORCE tests/cases/unmatched_port.sdc scripts/check_flow.tcl $(TILE)/3_place.odb
	$(call stamp,$^)

$(CASES)/unmatched_port.txt: $(STAMPS)/case_unmatched_port
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) SDC_FILE=tests/cases/unmatched_port.sdc $(OPENROAD) scripts/check_flow.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL sdc' $@.log && grep -q '^FAIL unconstrained' $@.log \
	  && grep '^FAIL' $@.log > $@

$(STAMPS)/case_floating_supply: FORCE tests/cases/floating_supply.tcl scripts/check_flow.tcl $(TILE)/3_place.odb $(TILE_SDC)
	$(call stamp,$^)

$(CASES)/floating_supply.txt: $(STAMPS)/case_floating_supply
	@mkdir -p $(@D)
	@DESIGN_DIR=$(TILE) SDC_FILE=$(TILE_SDC) CHECK_EDIT=tests/cases/floating_supply.tcl \
	  $(OPENROAD) scripts/check_flow.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL supply' $@.log && grep '^FAIL' $@.log > $@

# sign-off's early checks on the placed tile
tile-early: $(TILE)/3_place.odb
	signoff run signoff/brezice_tile.toml --early $<

# continuous integration
# Sign-off's function checks on both levels, the tile's flow through placement
# with its own checks, and the early constraint and tap checks on the placed
# tile and on the cluster's netlist.
ci: flow-check tile-early $(CLUSTER)/1_synth.v
	signoff run signoff/brezice_tile.toml --only lock,design,bench
	signoff run signoff/brezice_cluster.toml --only lock,design,bench
	signoff run signoff/brezice_cluster.toml --early $(CLUSTER)/1_synth.v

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

cluster-floorplan: $(CLUSTER)/2_1_floorplan.odb

$(STAMPS)/cluster_floorplan: FORCE $(CLUSTER)/1_synth.v $(TILE)/brezice_tile.lef \
    flow/cluster/2_floorplan.tcl $(common) $(STAMPS)/kit
	$(call stamp,$^ $(CLUSTER)/1_synth.kit_cells)

$(CLUSTER)/2_1_floorplan.odb: $(STAMPS)/cluster_floorplan
	$(call openroad,$(CLUSTER),flow/cluster/2_floorplan.tcl,2_1_floorplan,)

cluster-picture: $(CLUSTER)/2_1_floorplan.png

$(STAMPS)/cluster_picture: FORCE $(CLUSTER)/2_1_floorplan.odb scripts/layout_picture.py scripts/write_def.tcl
	$(call stamp,$^)

$(CLUSTER)/2_1_floorplan.png: $(STAMPS)/cluster_picture
	@ODB=$(CLUSTER)/2_1_floorplan.odb DEF=$(CLUSTER)/2_1_floorplan.def $(OPENROAD) scripts/write_def.tcl > $(CLUSTER)/logs/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(CLUSTER)/2_1_floorplan.def $@ $(TILE)/brezice_tile.lef

clean:
	rm -rf $(TILE) $(CLUSTER) build/flow/stamps build/flow/cases

# clock tree, routing and views
-include flow/backend.mk
