.PHONY: flat-timing cluster-measure tile-ir-shift cluster-ir-shift measure-cases

MEASURE := $(BUILD)/measure
STA := sta -no_init -no_splash -threads 4 -exit

typical_liberty := $(addprefix build/flow/liberty/,$(notdir \
  $(wildcard $(platform)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib)))
flat_inputs := $(CLUSTER)/6_final.v $(CLUSTER)/6_final.spef $(TILE)/6_final.v $(TILE)/6_final.spef
flat_netlists := CLUSTER_NETLIST=$(CLUSTER)/6_final.v TILE_NETLIST=$(TILE)/6_final.v
flat_files := $(flat_netlists) CLUSTER_SPEF=$(CLUSTER)/6_final.spef TILE_SPEF=$(TILE)/6_final.spef

# $(call measured,tool,script,report,variables)
# The whole output stays in the log beside the report, which keeps the figures
# and the script's own lines. The script's exit status is the recipe's.
define measured
	@mkdir -p $(dir $(3))
	@echo "$(firstword $(1)) $(2) $(4)"
	@$(4) $(1) $(2) > $(3).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|$(basename $(notdir $(2))):)' $(3).log | tee $(3).new; mv $(3).new $(3); exit $$status
endef

# flat timing, one session a corner
flat-timing: $(MEASURE)/flat_timing_slow.txt $(MEASURE)/flat_timing_fast.txt

$(MEASURE)/flat_timing_%.txt: $(flat_inputs) scripts/flat_timing.tcl $(constraints) $(gate_liberty)
	$(call measured,$(STA),scripts/flat_timing.tcl,$@,$(flat_files) CORNER=$* REPORT_DIR=$(MEASURE)/flat_timing)

# SLVT share and hold-buffer area of the cluster
cluster-measure: $(MEASURE)/measure_cluster.txt

$(MEASURE)/measure_cluster.txt: $(CLUSTER)/6_final.odb $(TILE)/6_final.v scripts/measure_cluster.tcl
	$(call measured,$(OPENROAD),scripts/measure_cluster.tcl,$@,ODB=$< TILE_NETLIST=$(TILE)/6_final.v)

# static drop in scan shift
# The cluster run takes each tile's power from the tile run.
tile-ir-shift: $(MEASURE)/ir_shift_tile.txt

$(MEASURE)/ir_shift_tile.txt: $(TILE)/6_final.odb $(TILE)/6_final.spef scripts/ir_shift.tcl \
    $(constraints) $(typical_liberty)
	$(call measured,$(OPENROAD),scripts/ir_shift.tcl,$@,LEVEL=tile ODB=$< SPEF_FILE=$(TILE)/6_final.spef \
	  REPORT_DIR=$(MEASURE)/ir_shift_tile)

cluster-ir-shift: $(MEASURE)/ir_shift_cluster.txt

$(MEASURE)/ir_shift_cluster.txt: $(MEASURE)/ir_shift_tile.txt $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.spef \
    scripts/ir_shift.tcl signoff/brezice_cluster.toml $(constraints) $(typical_liberty)
	$(call measured,$(OPENROAD),scripts/ir_shift.tcl,$@,LEVEL=cluster ODB=$(CLUSTER)/6_final.odb \
	  SPEF_FILE=$(CLUSTER)/6_final.spef TILE_REPORT=$< REPORT_DIR=$(MEASURE)/ir_shift_cluster)

# bad inputs
# Each case must make its script fail with the named finding. A crash or a
# missing file does not count as the expected failure.
measure-cases: $(foreach case,flat_tight_pclk flat_slow_tile_branch spef_every_other_net tile_all_slvt \
  ir_shift_sparse_straps ir_shift_one_bump,$(MEASURE)/cases/$(case).txt)

$(MEASURE)/cases/flat_tight_pclk.txt: tests/cases/flat_tight_pclk.sdc scripts/flat_timing.tcl $(flat_inputs) \
    $(constraints) $(gate_liberty)
	@mkdir -p $(@D)
	@$(flat_files) CORNER=slow MODES=func SDC_FUNC=$< REPORT_DIR=$(@D)/flat_tight_pclk \
	  $(STA) scripts/flat_timing.tcl > $@.log 2>&1; \
	  test $$? -eq 1 && grep -q '^flat_timing: FAIL setup slack in func' $@.log && grep '^flat_timing: FAIL' $@.log > $@
	@echo "case flat_tight_pclk: $$(head -1 $@)"

$(MEASURE)/cases/flat_slow_tile_branch.txt: tests/cases/flat_slow_tile_branch.sdc scripts/flat_timing.tcl \
    $(flat_inputs) $(constraints) $(gate_liberty)
	@mkdir -p $(@D)
	@$(flat_files) CORNER=slow MODES=func SDC_FUNC=$< REPORT_DIR=$(@D)/flat_slow_tile_branch \
	  $(STA) scripts/flat_timing.tcl > $@.log 2>&1; \
	  test $$? -eq 1 && grep -q '^flat_timing: FAIL flat_pclk_skew_ps' $@.log && grep '^flat_timing: FAIL' $@.log > $@
	@echo "case flat_slow_tile_branch: $$(head -1 $@)"

$(MEASURE)/cases/spef_every_other_net.txt: tests/cases/spef_every_other_net.awk scripts/flat_timing.tcl \
    $(flat_inputs) $(gate_liberty)
	@mkdir -p $(@D)
	@awk -f $< $(TILE)/6_final.spef > $(@D)/spef_every_other_net.spef
	@$(flat_netlists) CLUSTER_SPEF=$(CLUSTER)/6_final.spef TILE_SPEF=$(@D)/spef_every_other_net.spef \
	  CORNER=slow MODES=func REPORT_DIR=$(@D)/spef_every_other_net \
	  $(STA) scripts/flat_timing.tcl > $@.log 2>&1; \
	  test $$? -eq 1 && grep -q '^flat_timing: FAIL .* lack parasitics' $@.log && grep '^flat_timing: FAIL' $@.log > $@
	@rm -f $(@D)/spef_every_other_net.spef
	@echo "case spef_every_other_net: $$(head -1 $@)"

$(MEASURE)/cases/tile_all_slvt.txt: tests/cases/tile_all_slvt.sed scripts/measure_cluster.tcl $(CLUSTER)/6_final.odb \
    $(TILE)/6_final.v
	@mkdir -p $(@D)
	@sed -f $< $(TILE)/6_final.v > $(@D)/tile_all_slvt.v
	@ODB=$(CLUSTER)/6_final.odb TILE_NETLIST=$(@D)/tile_all_slvt.v $(OPENROAD) scripts/measure_cluster.tcl > $@.log 2>&1; \
	  test $$? -eq 1 && grep '^measure_cluster: cluster_slvt_cell_pct .* over the limit' $@.log > $@
	@rm -f $(@D)/tile_all_slvt.v
	@echo "case tile_all_slvt: $$(head -1 $@)"

$(MEASURE)/cases/ir_shift_sparse_straps.txt: tests/cases/ir_shift_sparse_straps.tcl scripts/ir_shift.tcl \
    $(TILE)/6_final.odb $(TILE)/6_final.spef $(constraints) $(typical_liberty)
	@mkdir -p $(@D)
	@ODB=$(TILE)/6_final.odb OUT_DB=$(@D)/ir_shift_sparse_straps.odb $(OPENROAD) $< > $@.log 2>&1
	@LEVEL=tile ODB=$(@D)/ir_shift_sparse_straps.odb SPEF_FILE=$(TILE)/6_final.spef REPORT_DIR=$(@D)/ir_shift_sparse_straps \
	  $(OPENROAD) scripts/ir_shift.tcl >> $@.log 2>&1; \
	  test $$? -eq 1 && grep '^ir_shift: FAIL .* over the 0.4% share' $@.log > $@
	@rm -f $(@D)/ir_shift_sparse_straps.odb
	@echo "case ir_shift_sparse_straps: $$(head -1 $@)"

$(MEASURE)/cases/ir_shift_one_bump.txt: tests/cases/ir_shift_one_bump.toml scripts/ir_shift.tcl \
    $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.spef $(MEASURE)/ir_shift_tile.txt $(constraints) $(typical_liberty)
	@mkdir -p $(@D)
	@LEVEL=cluster ODB=$(CLUSTER)/6_final.odb SPEF_FILE=$(CLUSTER)/6_final.spef CONFIG=$< \
	  TILE_REPORT=$(MEASURE)/ir_shift_tile.txt REPORT_DIR=$(@D)/ir_shift_one_bump \
	  $(OPENROAD) scripts/ir_shift.tcl > $@.log 2>&1; \
	  test $$? -eq 1 && grep '^ir_shift: FAIL .* over the 2.0% share' $@.log > $@
	@echo "case ir_shift_one_bump: $$(head -1 $@)"
