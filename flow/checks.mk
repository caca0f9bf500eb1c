.PHONY: tile-scan-shift cluster-scan-shift case-scan-shift

scan_shift := $(BUILD)/scan_shift

# scan shift simulation of the routed netlists
tile-scan-shift: $(TILE)/6_final.v
	@mkdir -p $(scan_shift)
	@echo "scripts/scan_shift.sh tile $<"
	@SCAN_SHIFT_DIR=$(scan_shift)/tile scripts/scan_shift.sh tile $< > $(scan_shift)/tile.log 2>&1 \
	  || { tail -25 $(scan_shift)/tile.log; exit 1; }
	@grep -E '^scan_shift: (chain|PASS)' $(scan_shift)/tile.log

cluster-scan-shift: $(CLUSTER)/6_final.v $(TILE)/6_final.v
	@mkdir -p $(scan_shift)
	@echo "scripts/scan_shift.sh cluster $^"
	@SCAN_SHIFT_DIR=$(scan_shift)/cluster scripts/scan_shift.sh cluster $^ > $(scan_shift)/cluster.log 2>&1 \
	  || { tail -25 $(scan_shift)/cluster.log; exit 1; }
	@grep -E '^scan_shift: (chain|PASS)' $(scan_shift)/cluster.log

# bad input
# Two chains of one group trade their lockup latch inputs. The other chains
# must still pass, so that the failure comes from the simulation and not from
# a missing file or a crash.
case-scan-shift: $(CASES)/scan_lockup_swap.txt $(CASES)/scan_unknown_input.txt

$(CASES)/scan_lockup_swap.txt: FORCE $(TILE)/6_final.v tests/cases/scan_lockup_swap.awk
	@mkdir -p $(@D)
	@awk -f tests/cases/scan_lockup_swap.awk $(TILE)/6_final.v $(TILE)/6_final.v > $(@D)/scan_lockup_swap.v
	@SCAN_SHIFT_DIR=$(scan_shift)/scan_lockup_swap scripts/scan_shift.sh tile $(@D)/scan_lockup_swap.v > $@.log 2>&1; \
	  test $$? -eq 1 && grep -q '^scan_shift: chain  0 .* pass$$' $@.log \
	  && test $$(grep -cE '^scan_shift: FAIL chain  [12] .* differ' $@.log) -eq 2 \
	  && grep '^scan_shift: FAIL' $@.log > $@
	@rm -f $(@D)/scan_lockup_swap.v
	@echo "case scan_lockup_swap: $$(head -1 $@)"

# An unknown is XORed into chain 5 at its scan input. Verilator has two states,
# so the unknown takes one random value in each run, and the chain fails only
# because seeds 1 and 2 draw different values for it. If a rebuilt netlist
# draws the same value twice, the chain passes and this case fails.
$(CASES)/scan_unknown_input.txt: FORCE $(TILE)/6_final.v tests/cases/scan_unknown_input.awk
	@mkdir -p $(@D)
	@awk -f tests/cases/scan_unknown_input.awk $(TILE)/6_final.v > $(@D)/scan_unknown_input.v
	@SCAN_SHIFT_DIR=$(scan_shift)/scan_unknown_input scripts/scan_shift.sh tile $(@D)/scan_unknown_input.v > $@.log 2>&1; \
	  test $$? -eq 1 && test $$(grep -c '^scan_shift: chain .* pass$$' $@.log) -eq 15 \
	  && test $$(grep -c '^scan_shift: FAIL' $@.log) -eq 1 \
	  && grep -q '^scan_shift: FAIL chain  5 .* would be unknown$$' $@.log \
	  && grep '^scan_shift: FAIL' $@.log > $@
	@rm -f $(@D)/scan_unknown_input.v
	@echo "case scan_unknown_input: $$(head -1 $@)"
