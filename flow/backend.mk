.PHONY: tile-cts tile-grt tile-route tile-eco tile-swap tile-final tile-gds tile-views tile-measure tile-stage-report \
  tile-routed-picture

views_sdc := constraints/brezice_tile_views.sdc

# hold margin in ps
HOLD_MARGIN ?= 5

# Global-route capacity held back on each signal layer. With 8 steering
# sources the kit's 0.25 overflowed in the crossbar band's centre, and 0.10
# converged but left the detailed router 82,042 violations after its first
# pass. With 4 sources the trial route of the placed tile converges at 0.25.
LAYER_ADJUSTMENT ?= 0.25

# clock tree
tile-cts: $(TILE)/4_cts.odb

$(STAMPS)/tile_tree: FORCE $(TILE)/3_place.odb flow/tile/4_1_cts.tcl $(common) $(TILE_SDC) $(constraints)
	$(call stamp,$^,TILE_SDC)

$(TILE)/4_1_cts.odb: $(STAMPS)/tile_tree
	$(call openroad,$(TILE),flow/tile/4_1_cts.tcl,4_1_cts,$(TILE_SDC))

# group balance, in functional mode where all four groups carry pclk
$(STAMPS)/tile_balance: FORCE $(TILE)/4_1_cts.odb flow/tile/4_2_balance.tcl $(common) $(constraints)
	$(call stamp,$^)

$(TILE)/4_2_balance.odb: $(STAMPS)/tile_balance
	$(call openroad,$(TILE),flow/tile/4_2_balance.tcl,4_2_balance,constraints/brezice_tile_func.sdc)
	@grep '^balance pass' $(TILE)/logs/4_2_balance.log

# setup and hold repair on the tree
$(STAMPS)/tile_cts: FORCE $(TILE)/4_2_balance.odb flow/tile/4_3_repair.tcl $(common) $(TILE_SDC) $(constraints)
	$(call stamp,$^,TILE_SDC HOLD_MARGIN)

$(TILE)/4_cts.odb: $(STAMPS)/tile_cts
	$(call openroad,$(TILE),flow/tile/4_3_repair.tcl,4_3_repair,$(TILE_SDC),HOLD_MARGIN=$(HOLD_MARGIN))

# global route
# The stage fails on overflow, so that detailed routing never starts on a
# congested guide.
tile-grt: $(TILE)/5_1_grt.odb

$(STAMPS)/tile_grt: FORCE $(TILE)/4_cts.odb flow/tile/5_1_grt.tcl $(common) $(TILE_SDC) $(constraints)
	$(call stamp,$^,TILE_SDC HOLD_MARGIN LAYER_ADJUSTMENT)

$(TILE)/5_1_grt.odb: $(STAMPS)/tile_grt
	$(call openroad,$(TILE),flow/tile/5_1_grt.tcl,5_1_grt,$(TILE_SDC),HOLD_MARGIN=$(HOLD_MARGIN) LAYER_ADJUSTMENT=$(LAYER_ADJUSTMENT))
	@grep -E 'GRT-0096|total overflow|Total' $(TILE)/logs/5_1_grt.log | tail -4

# detailed route
# TILE_ROUTE_PASSES is the router's last iteration, counted from 0. The thread
# count is pinned, because the route repeats exactly only at a fixed count.
TILE_ROUTE_PASSES ?= 64
TILE_ROUTE_THREADS ?= 12
TILE_FIRST_ROUTE_PASSES ?= $(if $(filter 1,$(TILE_ECO)),1,$(TILE_ROUTE_PASSES))
tile-route: $(TILE)/5_2_route.odb

$(STAMPS)/tile_route: FORCE $(TILE)/5_1_grt.odb flow/tile/5_2_route.tcl $(common) $(TILE_SDC)
	$(call stamp,$^,TILE_SDC TILE_FIRST_ROUTE_PASSES TILE_ROUTE_THREADS)

$(TILE)/5_2_route.odb: $(STAMPS)/tile_route
	$(call openroad,$(TILE),flow/tile/5_2_route.tcl,5_2_route,$(TILE_SDC),ROUTE_PASSES=$(TILE_FIRST_ROUTE_PASSES) \
	  ROUTE_THREADS=$(TILE_ROUTE_THREADS))
	@grep '^detailed route:' $(TILE)/logs/5_2_route.log

# repair on the routed tile
# Slew, setup and hold are repaired on extracted parasitics, the inputs get
# their port buffers, and the tile is routed again from its guides.
tile-eco: $(TILE)/5_3_eco.odb

$(STAMPS)/tile_eco: FORCE $(TILE)/5_2_route.odb flow/tile/5_3_eco.tcl $(common) $(eco_procs) $(TILE_SDC) $(constraints)
	$(call stamp,$^,TILE_SDC HOLD_MARGIN TILE_ROUTE_PASSES TILE_ROUTE_THREADS)

$(TILE)/5_3_eco.odb: $(STAMPS)/tile_eco
	$(call openroad,$(TILE),flow/tile/5_3_eco.tcl,5_3_eco,$(TILE_SDC),HOLD_MARGIN=$(HOLD_MARGIN) \
	  ROUTE_PASSES=$(TILE_ROUTE_PASSES) ROUTE_THREADS=$(TILE_ROUTE_THREADS))
	@grep -E '^(before|after|eco):' $(TILE)/logs/5_3_eco.log

# threshold swaps on the repaired route
# The scan enable tree and the setup paths change flavour in place, so no
# wire moves and the extracted parasitics still hold.
tile-swap: $(TILE)/5_4_swap.odb

$(STAMPS)/tile_swap: FORCE $(TILE)/5_3_eco.odb flow/tile/5_4_swap.tcl flow/clock_swap.tcl $(common) $(eco_procs) $(TILE_SDC) $(constraints)
	$(call stamp,$^,TILE_SDC)

$(TILE)/5_4_swap.odb: $(STAMPS)/tile_swap
	$(call openroad,$(TILE),flow/tile/5_4_swap.tcl,5_4_swap,$(TILE_SDC))
	@grep -E '^(before|after|eco|clock swap):' $(TILE)/logs/5_4_swap.log

# fill, final database, abstract, netlist and parasitics
# The finish reads the repaired database, or with TILE_ECO=0 the routed one.
TILE_ECO ?= 1
tile_routed := $(if $(filter 1,$(TILE_ECO)),$(TILE)/5_4_swap.odb,$(TILE)/5_2_route.odb)

tile-final: $(TILE)/6_final.odb

$(STAMPS)/tile_final: FORCE $(tile_routed) flow/tile/6_finish.tcl $(common)
	$(call stamp,$^,TILE_ECO)

$(TILE)/6_final.odb: $(STAMPS)/tile_final
	$(call openroad,$(TILE),flow/tile/6_finish.tcl,6_finish,,ROUTED_DB=$(tile_routed))

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/views/brezice_tile.lef \
  $(TILE)/views/brezice_tile.v: $(TILE)/6_final.odb

# stream out
# The technology file names its LEFs relative to the DEF's folder, and a DEF
# streamed with the wrong paths loses its vias with only a warning.
tile-gds: $(TILE)/6_final.gds

cell_lefs := $(foreach vt,L R SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_gds := $(foreach vt,L R SL,$(platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/6_final.gds: $(TILE)/6_final.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --reference-dir $(TILE) \
	  --lef-files $(platform)/lef/asap7_tech_1x_201209.lef $(cell_lefs)
	@klayout -zz -rd design_name=brezice_tile -rd in_def=$< -rd in_files="$(cell_gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TILE)/logs/6_gds.log; exit 1; }
	@grep -E 'ERROR|All LEF cells' $(TILE)/logs/6_gds.log

# timing views, one openroad session a corner
tile-views: $(foreach corner,slow typical fast,$(TILE)/views/brezice_tile_$(corner).lib)

$(STAMPS)/tile_views: FORCE $(TILE)/6_final.odb $(TILE)/6_final.spef flow/tile/7_views.tcl $(common) $(views_sdc)
	$(call stamp,$^)

$(TILE)/views/brezice_tile_%.lib: $(STAMPS)/tile_views
	$(call openroad,$(TILE),flow/tile/7_views.tcl,7_views_$*,$(views_sdc),CORNER=$*)

# timing by mode after the tree and at the end
tile-stage-report: $(foreach stage,4_cts 6_final,$(foreach mode,$(MODES),$(TILE)/reports/$(stage)_$(mode).txt))

$(STAMPS)/tile_report_4_cts_%: FORCE $(TILE)/4_cts.odb flow/tile/stage_report.tcl $(common) $(constraints)
	$(call stamp,$^)

$(STAMPS)/tile_report_6_final_%: FORCE $(TILE)/6_final.odb $(TILE)/6_final.spef flow/tile/stage_report.tcl $(common) $(constraints)
	$(call stamp,$^)

$(TILE)/reports/4_cts_%.txt: $(STAMPS)/tile_report_4_cts_%
	$(call openroad,$(TILE),flow/tile/stage_report.tcl,report_4_cts_$*,constraints/brezice_tile_$*.sdc,STAGE=4_cts MODE=$*)
	@cat $@

$(TILE)/reports/6_final_%.txt: $(STAMPS)/tile_report_6_final_%
	$(call openroad,$(TILE),flow/tile/stage_report.tcl,report_6_final_$*,constraints/brezice_tile_$*.sdc,STAGE=6_final MODE=$*)
	@cat $@

# insertion, skew, SLVT, hold buffers and utilization
# The script exits non-zero on a figure over its limit or not measured. Its
# whole output stays in the log beside the report.
tile-measure: $(TILE)/reports/measure_4_cts.txt $(TILE)/reports/measure_6_final.txt

$(TILE)/reports/measure_4_cts.txt: $(TILE)/4_cts.odb $(TILE)/reports/4_cts_func.txt scripts/measure_tile.tcl constraints/brezice_tile_func.sdc
	@ODB=$< SPEF_FILE=$(TILE)/4_cts_func.estimate_slow.spef $(OPENROAD) scripts/measure_tile.tcl > $@.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|measure_tile)' $@.log | tee $@.new; mv $@.new $@; exit $$status

$(TILE)/reports/measure_6_final.txt: $(TILE)/6_final.odb $(TILE)/6_final.spef scripts/measure_tile.tcl constraints/brezice_tile_func.sdc
	@ODB=$< SPEF_FILE=$(TILE)/6_final.spef $(OPENROAD) scripts/measure_tile.tcl > $@.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|measure_tile)' $@.log | tee $@.new; mv $@.new $@; exit $$status

# picture of the routed tile
tile-routed-picture: $(TILE)/6_final.png

$(TILE)/6_final.png: $(TILE)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@
