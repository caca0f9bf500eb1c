.PHONY: cluster-floorplan cluster-place cluster-cases cluster-cts cluster-grt cluster-route cluster-eco cluster-swap cluster-final \
  cluster-gds cluster-picture

# tile views
# The routed tile's abstract and timing views by default. Early runs may point
# TILE_VIEWS at the views of the tile's clock-tree stage, or at a folder with
# a copy of its floorplan abstract alone, which leaves the tile without timing
# arcs.
#
# The views are targets of the tile's own stages, so they are hashed into the
# stamps below but never named as prerequisites, and the cluster's stages
# never start a tile stage. A view that is missing fails the stamp.
TILE_VIEWS ?= $(TILE)/views
CLUSTER_SDC ?= constraints/brezice_cluster_flow.sdc
cluster_constraints := $(wildcard constraints/brezice_cluster_*.sdc)
tile_lef := $(TILE_VIEWS)/brezice_tile.lef
tile_views := $(tile_lef) $(wildcard $(foreach corner,slow fast,$(TILE_VIEWS)/brezice_tile_$(corner).lib))
cluster_env := TILE_LEF=$(tile_lef) TILE_VIEWS=$(TILE_VIEWS)
# Every stage that times the design reads the views, so each of their stamps
# names them. The balance, repair, global and detailed route stamps once left
# them out, and on a new tile a build then kept the old balance and route.
cluster_common := flow/cluster/views.tcl flow/cluster/rc.tcl

# floorplan and grid
cluster-floorplan: $(CLUSTER)/2_2_pdn.odb

$(STAMPS)/cluster_floorplan: FORCE $(CLUSTER)/1_synth.v flow/cluster/2_floorplan.tcl \
    flow/scan_swap.tcl $(common) $(STAMPS)/kit
	$(call stamp,$^ $(CLUSTER)/1_synth.kit_cells $(tile_lef))

$(CLUSTER)/2_1_floorplan.odb: $(STAMPS)/cluster_floorplan
	$(call openroad,$(CLUSTER),flow/cluster/2_floorplan.tcl,2_1_floorplan,,$(cluster_env))
	@grep '^outline' $(CLUSTER)/logs/2_1_floorplan.log

$(STAMPS)/cluster_pdn: FORCE $(CLUSTER)/2_1_floorplan.odb flow/cluster/2_pdn.tcl $(common)
	$(call stamp,$^)

$(CLUSTER)/2_2_pdn.odb: $(STAMPS)/cluster_pdn
	$(call openroad,$(CLUSTER),flow/cluster/2_pdn.tcl,2_2_pdn,,$(cluster_env))

# placement
# The stage is checked in every mode: constraints that match nothing,
# unconstrained endpoints, ports without delays, illegal tiles and loose
# supply pins fail it. Each check writes its report only when it passes.
cluster-place: $(foreach mode,flow $(MODES),$(CLUSTER)/reports/check_place_$(mode).txt)

$(STAMPS)/cluster_place: FORCE $(CLUSTER)/2_2_pdn.odb flow/cluster/3_place.tcl $(cluster_common) \
    flow/cluster/trunk.tcl flow/scan_stitch.tcl $(common) $(CLUSTER_SDC) $(cluster_constraints)
	$(call stamp,$^ $(tile_views),CLUSTER_SDC)

$(CLUSTER)/3_place.odb: $(STAMPS)/cluster_place
	$(call openroad,$(CLUSTER),flow/cluster/3_place.tcl,3_place,$(CLUSTER_SDC),$(cluster_env))
	@grep -E '^scan stitch:|^worst slack|^tns|^Design area' $(CLUSTER)/logs/3_place.log

$(STAMPS)/cluster_check_%: FORCE $(CLUSTER)/3_place.odb flow/cluster/check_place.tcl $(cluster_common) \
    $(common) constraints/brezice_cluster_%.sdc $(cluster_constraints)
	$(call stamp,$^ $(tile_views))

$(CLUSTER)/reports/check_place_%.txt: $(STAMPS)/cluster_check_%
	$(call openroad,$(CLUSTER),flow/cluster/check_place.tcl,check_place_$*,constraints/brezice_cluster_$*.sdc,$(cluster_env))
	@cp $(CLUSTER)/logs/check_place_$*.log $@
	@tail -1 $@

# bad inputs for the placement check
# Each must make the check fail with the named finding. A crash or a missing
# file does not count as the expected failure.
cluster-cases: $(foreach case,tile_overlap unmatched_port floating_supply,$(CASES)/cluster_$(case).txt)

cluster_case_files := tests/cases/cluster_tile_overlap.tcl tests/cases/unmatched_port.sdc tests/cases/floating_supply.tcl

$(STAMPS)/case_cluster_%: FORCE $(CLUSTER)/3_place.odb flow/cluster/check_place.tcl $(common) $(cluster_constraints) \
    $(cluster_case_files)
	$(call stamp,$^)

$(CASES)/cluster_tile_overlap.txt: $(STAMPS)/case_cluster_tile_overlap
	@mkdir -p $(@D)
	@DESIGN_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) CHECK_EDIT=tests/cases/cluster_tile_overlap.tcl $(cluster_env) \
	  $(OPENROAD) flow/cluster/check_place.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL macros: u_tile.1. overlaps' $@.log && grep '^FAIL' $@.log > $@
	@echo "case cluster_tile_overlap: $$(head -1 $@)"

$(CASES)/cluster_unmatched_port.txt: $(STAMPS)/case_cluster_unmatched_port
	@mkdir -p $(@D)
	@DESIGN_DIR=$(CLUSTER) SDC_FILE=tests/cases/unmatched_port.sdc $(cluster_env) \
	  $(OPENROAD) flow/cluster/check_place.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL sdc' $@.log && grep -q '^FAIL unconstrained' $@.log \
	  && grep -q '^FAIL ports' $@.log && grep '^FAIL' $@.log > $@
	@echo "case cluster_unmatched_port: $$(head -1 $@)"

$(CASES)/cluster_floating_supply.txt: $(STAMPS)/case_cluster_floating_supply
	@mkdir -p $(@D)
	@DESIGN_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) CHECK_EDIT=tests/cases/floating_supply.tcl $(cluster_env) \
	  $(OPENROAD) flow/cluster/check_place.tcl > $@.log 2>&1; \
	  test $$? -ne 0 && grep -q '^FAIL supply' $@.log && grep '^FAIL' $@.log > $@
	@echo "case cluster_floating_supply: $$(head -1 $@)"

# clock trunks and trees
# The top's registers are brought to the trunk's arrival at the tiles plus the
# tile's own insertion delay, which is read from the slow view when it gives
# one and is otherwise the routed tile's measured figure.
TILE_CLOCK_LATENCY ?= 333

# How far the top's registers are set after the tiles' at the slow corner, in
# ps, on the placement estimate of the trunk. That estimate put the trunk
# 15 ps later at the tile pins than the extracted route of run
# cluster_route_4, where an offset of 16 left the top's registers 32 ps after
# the tiles' mean, and the skew across the cluster read 147.5 ps between the
# top and tile 7. Centred between the tiles' earliest and latest registers,
# the top's sit 34 ps earlier. They then run about 22 ps ahead of the tiles at
# the fast corner, and the tiles take the hold that this costs at their
# inputs (their minimum input delay is -40 ps).
TOP_CLOCK_OFFSET ?= -18

cluster-cts: $(CLUSTER)/4_cts.odb

$(STAMPS)/cluster_tree: FORCE $(CLUSTER)/3_place.odb flow/cluster/4_1_cts.tcl flow/cluster/trunk.tcl $(cluster_common) \
    $(common) $(CLUSTER_SDC) $(cluster_constraints)
	$(call stamp,$^ $(tile_views),CLUSTER_SDC)

$(CLUSTER)/4_1_cts.odb: $(STAMPS)/cluster_tree
	$(call openroad,$(CLUSTER),flow/cluster/4_1_cts.tcl,4_1_cts,$(CLUSTER_SDC),$(cluster_env))
	@grep -E '^trunk|^tree' $(CLUSTER)/logs/4_1_cts.log

$(STAMPS)/cluster_balance: FORCE $(CLUSTER)/4_1_cts.odb flow/cluster/4_2_balance.tcl $(cluster_common) $(common) $(cluster_constraints)
	$(call stamp,$^ $(tile_views),TILE_CLOCK_LATENCY TOP_CLOCK_OFFSET)

$(CLUSTER)/4_2_balance.odb: $(STAMPS)/cluster_balance
	$(call openroad,$(CLUSTER),flow/cluster/4_2_balance.tcl,4_2_balance,$(CLUSTER_SDC),$(cluster_env) TILE_CLOCK_LATENCY=$(TILE_CLOCK_LATENCY) \
	  TOP_CLOCK_OFFSET=$(TOP_CLOCK_OFFSET))
	@grep -E '^trunk|^target|pass' $(CLUSTER)/logs/4_2_balance.log

# The cluster repairs hold with 8 ps of margin against the tile's 5. With 5
# the fast-corner judge on a fresh global route left 1.3 ps in shift and
# capture, and 6.7 ps with 8, for about 1,060 more hold buffers (runs
# cluster_grt_4 and cluster_route_4). The cluster's routed hold has no repair
# that adds cells.
CLUSTER_HOLD_MARGIN ?= 8

$(STAMPS)/cluster_cts: FORCE $(CLUSTER)/4_2_balance.odb flow/cluster/4_3_repair.tcl flow/cluster/trunk_derate.tcl $(cluster_common) $(common) $(CLUSTER_SDC) $(cluster_constraints)
	$(call stamp,$^ $(tile_views),CLUSTER_SDC CLUSTER_HOLD_MARGIN)

$(CLUSTER)/4_cts.odb: $(STAMPS)/cluster_cts
	$(call openroad,$(CLUSTER),flow/cluster/4_3_repair.tcl,4_3_repair,$(CLUSTER_SDC),$(cluster_env) HOLD_MARGIN=$(CLUSTER_HOLD_MARGIN))
	@grep -E 'WNS' $(CLUSTER)/logs/4_3_repair.log

# global route
# The hold margin here is wider than the tree's. With 8 ps, fresh global
# routes of clean builds read 3.3 to 7.2 ps of hold at the fast corner (runs
# cluster_grt_3, cluster_grt_5, cluster_grt_6), and the last routed cluster
# came out 1.3 ps short (run cluster_route_3).
CLUSTER_GRT_HOLD_MARGIN ?= 12
cluster-grt: $(CLUSTER)/5_1_grt.odb

$(STAMPS)/cluster_grt: FORCE $(CLUSTER)/4_cts.odb flow/cluster/5_1_grt.tcl flow/cluster/trunk_derate.tcl $(cluster_common) $(common) $(CLUSTER_SDC) $(cluster_constraints)
	$(call stamp,$^ $(tile_views),CLUSTER_SDC CLUSTER_GRT_HOLD_MARGIN)

$(CLUSTER)/5_1_grt.odb: $(STAMPS)/cluster_grt
	$(call openroad,$(CLUSTER),flow/cluster/5_1_grt.tcl,5_1_grt,$(CLUSTER_SDC),$(cluster_env) HOLD_MARGIN=$(CLUSTER_GRT_HOLD_MARGIN))
	@grep -E 'GRT-0096|Total|WNS' $(CLUSTER)/logs/5_1_grt.log | tail -5

# detailed route
# CLUSTER_ROUTE_PASSES is the router's last iteration, counted from 0. The
# repair stage routes every net again from the guides, so with it the first
# route stops after two passes and serves only the repair's extraction.
CLUSTER_ROUTE_PASSES ?= 64
CLUSTER_ROUTE_THREADS ?= 12
CLUSTER_FIRST_ROUTE_PASSES ?= $(if $(filter 1,$(CLUSTER_ECO)),1,$(CLUSTER_ROUTE_PASSES))
cluster-route: $(CLUSTER)/5_2_route.odb

$(STAMPS)/cluster_route: FORCE $(CLUSTER)/5_1_grt.odb flow/cluster/5_2_route.tcl $(cluster_common) $(common) $(eco_procs) $(CLUSTER_SDC)
	$(call stamp,$^ $(tile_views),CLUSTER_SDC CLUSTER_FIRST_ROUTE_PASSES CLUSTER_ROUTE_THREADS)

$(CLUSTER)/5_2_route.odb: $(STAMPS)/cluster_route
	$(call openroad,$(CLUSTER),flow/cluster/5_2_route.tcl,5_2_route,$(CLUSTER_SDC),$(cluster_env) \
	  ROUTE_PASSES=$(CLUSTER_FIRST_ROUTE_PASSES) ROUTE_THREADS=$(CLUSTER_ROUTE_THREADS))
	@grep '^detailed route:' $(CLUSTER)/logs/5_2_route.log

# fill, final database, netlist and parasitics
cluster-final: $(CLUSTER)/6_final.odb

# repair on the routed cluster
# Slew, setup and hold are repaired on extracted parasitics, the nets of
# added, resized or moved cells get new guides, and the router finishes them
# together with whatever the route itself left.
#
# Its hold margin is wider than the flow's, since the tile's own repair put a
# buffer on its pclk port after the views that the cluster was built on.
#
# The stage is off by default. It routes the cluster twice (the capped first
# route took 1 h 45 min and the route from the guides 3 h 12 min on twelve
# threads), and its repair on the first route's parasitics did not hold on
# the second, which lays every wire anew. The flow instead repairs slew with
# a margin at global route, routes once to the end and swaps flavours in
# place on that route's parasitics.
CLUSTER_ECO ?= 0
CLUSTER_ECO_HOLD_MARGIN ?= 10
cluster-eco: $(CLUSTER)/5_3_eco.odb

$(STAMPS)/cluster_eco: FORCE $(CLUSTER)/5_2_route.odb flow/cluster/5_3_eco.tcl $(cluster_common) $(common) $(eco_procs) \
    $(CLUSTER_SDC) $(cluster_constraints)
	$(call stamp,$^ $(tile_views),CLUSTER_SDC CLUSTER_ECO_HOLD_MARGIN CLUSTER_ROUTE_PASSES CLUSTER_ROUTE_THREADS)

$(CLUSTER)/5_3_eco.odb: $(STAMPS)/cluster_eco
	$(call openroad,$(CLUSTER),flow/cluster/5_3_eco.tcl,5_3_eco,$(CLUSTER_SDC),$(cluster_env) HOLD_MARGIN=$(CLUSTER_ECO_HOLD_MARGIN) \
	  ROUTE_PASSES=$(CLUSTER_ROUTE_PASSES) ROUTE_THREADS=$(CLUSTER_ROUTE_THREADS))
	@grep -E '^(before|after|eco):' $(CLUSTER)/logs/5_3_eco.log

# threshold swaps on the repaired route
# The scan enable tree and the setup paths change flavour in place, so no
# wire moves and the extracted parasitics still hold.
cluster-swap: $(CLUSTER)/5_4_swap.odb
cluster_swap_input := $(if $(filter 1,$(CLUSTER_ECO)),$(CLUSTER)/5_3_eco,$(CLUSTER)/5_2_route)
cluster_swap_spef := $(if $(filter 1,$(CLUSTER_ECO)),$(CLUSTER)/5_3_eco_after.spef,$(CLUSTER)/5_2_route.spef)

$(STAMPS)/cluster_swap: FORCE $(cluster_swap_input).odb flow/cluster/5_4_swap.tcl flow/clock_swap.tcl $(cluster_common) $(common) $(eco_procs) \
    $(CLUSTER_SDC) $(cluster_constraints)
	$(call stamp,$^ $(tile_views),CLUSTER_SDC)

$(CLUSTER)/5_4_swap.odb: $(STAMPS)/cluster_swap
	$(call openroad,$(CLUSTER),flow/cluster/5_4_swap.tcl,5_4_swap,$(CLUSTER_SDC),$(cluster_env) \
	  ROUTED_DB=$(cluster_swap_input).odb ROUTED_SPEF=$(cluster_swap_spef))
	@grep -E '^(before|after|eco|clock swap):' $(CLUSTER)/logs/5_4_swap.log

cluster_routed := $(CLUSTER)/5_4_swap.odb

$(STAMPS)/cluster_final: FORCE $(cluster_routed) flow/cluster/6_finish.tcl $(common)
	$(call stamp,$^,CLUSTER_ECO)

$(CLUSTER)/6_final.odb: $(STAMPS)/cluster_final
	$(call openroad,$(CLUSTER),flow/cluster/6_finish.tcl,6_finish,,$(cluster_env) ROUTED_DB=$(cluster_routed))

$(CLUSTER)/6_final.def $(CLUSTER)/6_final.v $(CLUSTER)/6_final.spef: $(CLUSTER)/6_final.odb

# stream out, with the routed tile merged in
tile_gds := $(TILE)/6_final.gds
cluster-gds: $(CLUSTER)/6_final.gds

$(STAMPS)/cluster_gds: FORCE $(CLUSTER)/6_final.def
	$(call stamp,$^ $(tile_gds) $(tile_lef))

$(CLUSTER)/6_final.gds: $(STAMPS)/cluster_gds
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform)/KLayout/asap7.lyt \
	  --output $(CLUSTER)/klayout.lyt --reference-dir $(CLUSTER) \
	  --lef-files $(platform)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(abspath $(tile_lef))
	@klayout -zz -rd design_name=brezice_cluster -rd in_def=$(CLUSTER)/6_final.def \
	  -rd in_files="$(cell_gds) $(tile_gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(CLUSTER)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(CLUSTER)/logs/6_gds.log; exit 1; }
	@grep -E 'ERROR|All LEF cells' $(CLUSTER)/logs/6_gds.log

# picture of the routed cluster
cluster-picture: $(CLUSTER)/6_final.png

$(CLUSTER)/6_final.png: $(CLUSTER)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(tile_lef)
