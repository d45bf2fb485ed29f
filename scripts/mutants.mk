# MUTANT PROOFS
# Survivors of the top's mutant check that no test can kill, each proven
# equal to the RTL from a faulty copy (tests/cases/rtl_fault.tcl). Each proof
# also runs on a fault of the same line that it must find.

MUTANT_DIR := build/mutants
MUTANT_THREADS := 4
MUTANT_FAULTS := tail_gate_open tail_gate_no_config age_free_row_cleared age_cleared_on_allocate

.PHONY: mutant-proofs

# A faulty copy of rtl/, listed in the order of RTL_FILES.
mutant_files = $(patsubst rtl/%,$(MUTANT_DIR)/$(1)/rtl/%,$(RTL_FILES))

$(MUTANT_DIR)/%/rtl/lsu_pkg.sv: $(RTL_FILES) tests/cases/rtl_fault.tcl
	@rm -rf $(MUTANT_DIR)/$*/rtl
	@tclsh tests/cases/rtl_fault.tcl $* $(MUTANT_DIR)/$*/rtl

$(MUTANT_DIR)/slot_port.sdc:
	@mkdir -p $(@D)
	@echo 'create_clock -name clk -period 1250 [get_ports clk]' > $@

# A formal task that has to end with the given exit code (0 PASS, 2 FAIL).
# $(call formal_task,TASK,WORK_DIR,EXIT_CODE)
define formal_task
start=$$(date +%s); \
sby -f tests/cases/slot_port_mutant.sby $(1) -d $(2) > $(2).log 2>&1; code=$$?; \
echo "$(1): $$(grep -h -o 'DONE.*' $(2).log || echo 'no result'), $$(( $$(date +%s) - start )) s"; \
grep -h -o 'failed assertion.*' $(2).log || true; \
[ $$code = $(3) ] || { echo "mutant-proofs: $(1) ended with exit code $$code, expected $(3)"; exit 1; }
endef

mutant-proofs: export FLOW_THREADS := $(MUTANT_THREADS)
mutant-proofs: $(foreach fault,$(MUTANT_FAULTS),$(MUTANT_DIR)/$(fault)/rtl/lsu_pkg.sv) \
		$(MUTANT_DIR)/slot_port.sdc tests/cases/slot_port_mutant.sby \
		tests/cases/slot_port_miter.sv tests/cases/slot_port_rule.sv | build/grade/lsu_slice.tcl

# TAIL GATE OF QUEUE 3 HELD OPEN
# The slice is the smallest unit that holds the pointer loop, whose pops
# write back the tail that they read.
	@echo "mutant-proofs: tail_gate_open"
	@$(call synthesize_copy,lsu_slice,$(MUTANT_DIR)/tail_gate_open/lsu_slice,constraints/lsu_slice.func.sdc,$(call mutant_files,tail_gate_open))
	@$(call prove_equal_copy,lsu_slice,$(MUTANT_DIR)/tail_gate_open/lsu_slice,$(MUTANT_DIR)/tail_gate_open/equal_copy,$(call mutant_files,tail_gate_open))
	@$(call prove_equal_copy,lsu_slice,$(MUTANT_DIR)/tail_gate_open/lsu_slice,$(MUTANT_DIR)/tail_gate_open/equal_rtl,$(RTL_FILES))
	@echo "mutant-proofs: tail_gate_no_config, which must differ"
	@$(call synthesize_copy,lsu_slice,$(MUTANT_DIR)/tail_gate_no_config/lsu_slice,constraints/lsu_slice.func.sdc,$(call mutant_files,tail_gate_no_config))
	@$(call prove_different_copy,lsu_slice,$(MUTANT_DIR)/tail_gate_no_config/lsu_slice,$(MUTANT_DIR)/tail_gate_no_config/equal_rtl,$(RTL_FILES))

# AGE BITS OF THE NEXT FREE ENTRY CLEARED
# The copy holds only under the rule that the slices give the slot port,
# and the equivalence proof of the unit takes no such rule, so it is
# expected to find the difference. The formal run with the rule stands in.
	@echo "mutant-proofs: age_free_row_cleared"
	@$(call synthesize_copy,slot_port,$(MUTANT_DIR)/age_free_row_cleared/slot_port,$(MUTANT_DIR)/slot_port.sdc,$(call mutant_files,age_free_row_cleared))
	@$(call prove_equal_unit,slot_port,clk,$(MUTANT_DIR)/age_free_row_cleared/slot_port,$(MUTANT_DIR)/age_free_row_cleared/equal_copy,$(call mutant_files,age_free_row_cleared))
	@$(call prove_equal_unit,slot_port,clk,$(MUTANT_DIR)/age_free_row_cleared/slot_port,$(MUTANT_DIR)/age_free_row_cleared/equal_rtl,$(RTL_FILES)) \
		|| echo "mutant-proofs: the unit with free inputs is not proven, as expected"
	@$(call formal_task,proof,$(MUTANT_DIR)/age_free_row_cleared/proof,0)
# Without the rule the formal run has to find the difference, as the
# equivalence proof of the unit does.
	@$(call formal_task,no_rule,$(MUTANT_DIR)/age_free_row_cleared/no_rule,2)
	@echo "mutant-proofs: age_cleared_on_allocate, which must differ"
	@$(call formal_task,bad_input,$(MUTANT_DIR)/age_cleared_on_allocate/bad_input,2)
	@echo "mutant-proofs: PASS"

# RULE IN THE TESTBENCH
# The slot port rule of the formal run, checked in all four slots through
# every testbench run, where it acts as an assertion.
.PHONY: mutant-rule-bench
mutant-rule-bench:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench BENCH_DIR=$(MUTANT_DIR)/bench \
		BENCH_FILES="tests/cases/slot_port_rule.sv $(BENCH_FILES)"
