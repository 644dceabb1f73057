# EQUIVALENCE CASE
# The routed tile with one AND2 that feeds a flop made an OR2. The checker must find the difference.
$(CASES)/equivalence_gate/$(TILE).v: FORCE
	$(call case_input,equivalence_gate,$(PYTHON) tests/cases/netlist_cases.py change_gate $(CASE_TILE)/final.v $@,$(CASE_TILE)/final.v)
.PHONY: case-equivalence_gate
case-equivalence_gate: $(CASES)/equivalence_gate/$(TILE).v
	$(call expect_failure,equivalence_gate,$(call work_env,EQCHECK_DIR,eqcheck) RTL="$(VERIFY_TILE_RTL)" tools/eqcheck.sh $(TILE) $<,^Verdict: NOT-EQUIVALENT)

CHECK_CASES += equivalence_gate
