.PHONY: handoff tile-handoff cluster-handoff cluster-views handoff-check handoff-cases

HANDOFF := $(BUILD)/handoff
view_corners := slow typical fast
process_slow := SS
process_typical := TT
process_fast := FF

# The final databases, netlists, parasitics and tile views are targets of the
# flow's own stages. As in the cluster's stages they are hashed into the stamps
# below but never named as prerequisites, so the hand-off never starts a
# stage of the flow. A file that is missing fails its stamp.
corner_liberty = $(wildcard $(platform)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_$(process_$(1))_nldm_[0-9]*.lib*)
tile_final := $(TILE)/6_final.odb $(TILE)/6_final.spef
cluster_final := $(CLUSTER)/6_final.odb $(CLUSTER)/6_final.spef
sdc_procs := /opt/signoff/sdc.tcl flow/common/platform.tcl flow/common/corners.tcl $(gate_liberty)

# $(call deliver,source)
define deliver
	@mkdir -p $(@D)
	@cp $(1) $@.$$$$ && mv $@.$$$$ $@
endef

handoff: tile-handoff cluster-handoff

# cluster views
# The abstract and one timing view a corner, each in its own openroad session.
CLUSTER_VIEWS := $(CLUSTER)/views
cluster_views_sdc := constraints/handoff/brezice_cluster_views.sdc

cluster-views: $(CLUSTER_VIEWS)/brezice_cluster.lef \
  $(foreach corner,$(view_corners),$(CLUSTER_VIEWS)/brezice_cluster_$(corner).lib)

$(STAMPS)/handoff_cluster_abstract: FORCE flow/cluster/7_views.tcl flow/common/platform.tcl
	$(call stamp,$^ $(CLUSTER)/6_final.odb)

$(CLUSTER_VIEWS)/brezice_cluster.lef: $(STAMPS)/handoff_cluster_abstract
	$(call openroad,$(CLUSTER),flow/cluster/7_views.tcl,7_views_abstract,,VIEW=abstract VIEW_DIR=$(CLUSTER_VIEWS))
	@grep '^abstract:' $(CLUSTER)/logs/7_views_abstract.log

$(STAMPS)/handoff_cluster_views_%: FORCE flow/cluster/7_views.tcl flow/common/platform.tcl $(cluster_views_sdc)
	$(call stamp,$^ $(cluster_final) $(TILE_VIEWS)/brezice_tile_$*.lib $(call corner_liberty,$*))

# Each session holds the whole cluster, so the corners run one after another.
$(CLUSTER_VIEWS)/brezice_cluster_%.lib: $(STAMPS)/handoff_cluster_views_%
	@mkdir -p $(CLUSTER)/logs
	@echo "openroad flow/cluster/7_views.tcl CORNER=$*"
	@start=$$(date +%s); \
	  DESIGN_DIR=$(CLUSTER) SDC_FILE=$(cluster_views_sdc) VIEW=liberty CORNER=$* VIEW_DIR=$(CLUSTER_VIEWS) \
	  TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) flow/cluster/7_views.tcl > $(CLUSTER)/logs/7_views_$*.log 2>&1 \
	  || { tail -20 $(CLUSTER)/logs/7_views_$*.log; exit 1; }; \
	  echo "cluster view $*: $$(( $$(date +%s) - start )) s"

$(CLUSTER_VIEWS)/brezice_cluster_typical.lib: | $(CLUSTER_VIEWS)/brezice_cluster_slow.lib
$(CLUSTER_VIEWS)/brezice_cluster_fast.lib: | $(CLUSTER_VIEWS)/brezice_cluster_typical.lib

# constraints at the ports, one openroad session a mode
$(STAMPS)/handoff_tile_sdc_%: FORCE flow/handoff_sdc.tcl constraints/brezice_tile_%.sdc $(constraints)
	$(call stamp,$^ $(tile_final) $(sdc_procs))

$(HANDOFF)/brezice_tile/brezice_tile_%.sdc: $(STAMPS)/handoff_tile_sdc_%
	@mkdir -p $(@D)
	$(call openroad,$(TILE),flow/handoff_sdc.tcl,handoff_sdc_$*,,LEVEL=tile MODE=$* OUT_SDC=$@)
	@grep '^handoff_sdc:' $(TILE)/logs/handoff_sdc_$*.log

$(STAMPS)/handoff_cluster_sdc_%: FORCE flow/handoff_sdc.tcl constraints/brezice_cluster_%.sdc $(cluster_constraints) \
    flow/cluster/views.tcl
	$(call stamp,$^ $(cluster_final) $(sdc_procs) $(tile_views),TILE_VIEWS)

$(HANDOFF)/brezice_cluster/brezice_cluster_%.sdc: $(STAMPS)/handoff_cluster_sdc_%
	@mkdir -p $(@D)
	$(call openroad,$(CLUSTER),flow/handoff_sdc.tcl,handoff_sdc_$*,,LEVEL=cluster MODE=$* OUT_SDC=$@ $(cluster_env))
	@grep '^handoff_sdc:' $(CLUSTER)/logs/handoff_sdc_$*.log

# tile, from the flow's own views
tile_handoff := $(HANDOFF)/brezice_tile
tile_delivered := $(TILE)/6_final.gds $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/views/brezice_tile.lef \
  $(foreach corner,$(view_corners),$(TILE)/views/brezice_tile_$(corner).lib)

$(STAMPS)/handoff_tile_files: FORCE
	$(call stamp,$(tile_delivered))

$(tile_handoff)/brezice_tile.gds $(tile_handoff)/brezice_tile.v $(tile_handoff)/brezice_tile.spef: \
    $(tile_handoff)/brezice_tile.%: $(STAMPS)/handoff_tile_files
	$(call deliver,$(TILE)/6_final.$*)

$(tile_handoff)/brezice_tile.lef: $(STAMPS)/handoff_tile_files
	$(call deliver,$(TILE)/views/brezice_tile.lef)

$(tile_handoff)/brezice_tile_%.lib: $(STAMPS)/handoff_tile_files
	$(call deliver,$(TILE)/views/brezice_tile_$*.lib)

# cluster
cluster_handoff := $(HANDOFF)/brezice_cluster
cluster_delivered := $(CLUSTER)/6_final.gds $(CLUSTER)/6_final.v $(CLUSTER)/6_final.spef

$(STAMPS)/handoff_cluster_files: FORCE
	$(call stamp,$(cluster_delivered))

$(cluster_handoff)/brezice_cluster.gds $(cluster_handoff)/brezice_cluster.v $(cluster_handoff)/brezice_cluster.spef: \
    $(cluster_handoff)/brezice_cluster.%: $(STAMPS)/handoff_cluster_files
	$(call deliver,$(CLUSTER)/6_final.$*)

$(cluster_handoff)/brezice_cluster.lef: $(CLUSTER_VIEWS)/brezice_cluster.lef
	$(call deliver,$<)

$(cluster_handoff)/brezice_cluster_%.lib: $(CLUSTER_VIEWS)/brezice_cluster_%.lib
	$(call deliver,$<)

# file lists
# Size, sha256 and name of every file, and the commit of the checkout that
# wrote the list, marked where the checkout had changes.
handoff_files = $(foreach suffix,.gds .lef $(foreach corner,$(view_corners),_$(corner).lib) .v .spef \
  $(foreach mode,$(MODES),_$(mode).sdc),$(HANDOFF)/brezice_$(1)/brezice_$(1)$(suffix))

tile-handoff: $(tile_handoff)/files.txt
cluster-handoff: $(cluster_handoff)/files.txt

define file_list
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	  test -z "$$(git status --porcelain)" || commit="$$commit+changes"; \
	  ( echo "brezice_$(1) hand-off, commit $$commit"; \
	    echo "bytes sha256 file"; \
	    cd $(@D) || exit 1; \
	    for file in $(notdir $^); do \
	      size=$$(stat -c %s $$file) && sum=$$(sha256sum $$file) || exit 1; \
	      echo "$$size $${sum%% *} $$file"; \
	    done ) > $@.$$$$ && mv $@.$$$$ $@
	@cat $@
endef

$(tile_handoff)/files.txt: $(call handoff_files,tile)
	$(call file_list,tile)

$(cluster_handoff)/files.txt: $(call handoff_files,cluster)
	$(call file_list,cluster)

# own check of the hand-off
# Each level is read back as integration reads it. The report is written only
# when every item passes.
handoff-check: $(HANDOFF)/check_tile.txt $(HANDOFF)/check_cluster.txt

$(STAMPS)/handoff_check_tile: FORCE $(tile_handoff)/files.txt scripts/check_handoff.tcl flow/common/platform.tcl
	$(call stamp,$^ $(gate_liberty))

$(STAMPS)/handoff_check_cluster: FORCE $(cluster_handoff)/files.txt $(tile_handoff)/files.txt scripts/check_handoff.tcl \
    flow/common/platform.tcl
	$(call stamp,$^ $(gate_liberty))

$(HANDOFF)/check_%.txt: $(STAMPS)/handoff_check_%
	@echo "openroad scripts/check_handoff.tcl $*"
	@LEVEL=$* HANDOFF_DIR=$(HANDOFF) $(OPENROAD) scripts/check_handoff.tcl > $@.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_handoff:)' $@.log; \
	  test $$status -eq 0 && ! grep -q '^FAIL' $@.log && grep -E '^(PASS|FAIL|check_handoff:)' $@.log > $@

# bad input
# The func SDC of the tile loses one port to a misspelt name. The check must
# fail on exactly that port, so that a crash or a missing file does not pass.
handoff-cases: $(CASES)/handoff_renamed_port.txt

$(STAMPS)/case_handoff_renamed_port: FORCE tests/cases/handoff_renamed_port.sh scripts/check_handoff.tcl \
    $(tile_handoff)/files.txt
	$(call stamp,$^)

$(CASES)/handoff_renamed_port.txt: $(STAMPS)/case_handoff_renamed_port
	@mkdir -p $(@D)
	@tests/cases/handoff_renamed_port.sh $(tile_handoff) $(@D)/handoff_renamed_port > $@.log 2>&1 || exit 1; \
	  LEVEL=tile HANDOFF_DIR=$(@D)/handoff_renamed_port $(OPENROAD) scripts/check_handoff.tcl >> $@.log 2>&1; \
	  test $$? -ne 0 && grep -q "^FAIL sdc func: ll_rx_valid\[3\] has no delay or clock" $@.log \
	  && grep -q "^FAIL sdc func: ll_rx_vlaid\[3\] is not a port" $@.log && grep '^FAIL' $@.log > $@
	@rm -rf $(@D)/handoff_renamed_port
	@echo "case handoff_renamed_port: $$(head -1 $@)"
