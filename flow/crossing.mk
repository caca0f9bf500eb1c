.PHONY: crossing-check crossing-cases

crossing := $(BUILD)/checks/crossing

# crossing rules on the cluster testbench
crossing-check:
	@mkdir -p $(crossing)
	@echo "scripts/crossing_check.sh"
	@scripts/crossing_check.sh > $(crossing)/rtl.out 2>&1 || { cat $(crossing)/rtl.out; exit 1; }
	@grep '^crossing_check:' $(crossing)/rtl.out

# bad inputs
# Mutant 108 of the sign-off draw inverts status_ack_seen in slice 5 only. The
# slices are one instance array without a parameter, so the patch inverts it in
# every slice, and slice 5 must be among those reported.
crossing-cases: $(CASES)/status_ack_inverted.txt $(CASES)/prescaler_clear_early.txt

$(CASES)/status_ack_inverted.txt: FORCE
	@mkdir -p $(@D)
	@scripts/crossing_check.sh tests/cases/status_ack_inverted.patch > $@.log 2>&1; \
	  test $$? -eq 1 && grep -q '^crossing_check: checking the RTL with' $@.log \
	  && grep '^CROSSING FAIL [a-z_]* t=[0-9]*: slice 5 status: held word .* with [0-9]* requests unacknowledged$$' $@.log > $@
	@echo "case status_ack_inverted: $$(head -1 $@)"

$(CASES)/prescaler_clear_early.txt: FORCE
	@mkdir -p $(@D)
	@scripts/crossing_check.sh tests/cases/prescaler_clear_early.patch > $@.log 2>&1; \
	  test $$? -eq 1 && grep -q '^crossing_check: checking the RTL with' $@.log \
	  && grep '^CROSSING FAIL [a-z_]* t=[0-9]*: prescaler acknowledge changed from 1 to 0 in pclk reset before the echo$$' $@.log > $@
	@echo "case prescaler_clear_early: $$(head -1 $@)"
