# SYNTHESIS
# $(call synthesize,LEVEL,SDC,BLACK_BOXES,FILES)
define synthesize
gatesyn --run-record build/$(1)/synth.run.json tools/synth.tcl $(1) build/$(1) $(2) "$(3)" $(4) \
	> build/$(1)/synth.log 2>&1 || { tail -n 40 build/$(1)/synth.log; exit 1; }
endef

# LAYOUT
# Every stage stops where something is dropped or guessed, with no code let
# pass. A slice output tied to a constant would have no arc in the slice's
# timing view (STA-9716) and stop the top's stages.

# $(call layout_stage,LEVEL,STAGE[,CORNER])
define layout_stage
FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_CORNER=$(or $(3),slow) FLOW_HOOKS=tools/hooks \
	laypnr -threads $(FLOW_THREADS) -no_splash --no-guess \
	--run-record build/$(1)/$(2)$(if $(3),_$(3)).run.json -log build/$(1)/$(2)$(if $(3),_$(3)).log \
	-exit flow/run.tcl > /dev/null 2>&1 \
	|| { tail -n 40 build/$(1)/$(2)$(if $(3),_$(3)).log; exit 1; }
endef

TOOL_HOOKS := $(wildcard tools/hooks/*.tcl)

# HAND-OFF
# The top's timing view leaves out the path exceptions through or to its
# pins (LPN-0006), so the view times the slices' scan ports, the resets and
# the crossings as plain one-cycle paths. Their exceptions stay in the SDC.
HANDOFF_ALLOW := LPN-0006

# One session a level, corner and mode; an empty MODE writes the corner's
# views.
# $(call handoff_stage,LEVEL,CORNER,MODE,LOG_PREFIX)
define handoff_stage
FLOW_LEVEL=$(1) FLOW_STAGE=handoff FLOW_CORNER=$(2) FLOW_MODE=$(3) FLOW_HOOKS=tools/hooks \
	laypnr -threads $(HANDOFF_THREADS) -no_splash --no-guess --allow $(HANDOFF_ALLOW) \
	--run-record $(4).run.json -log $(4).log -exit flow/run.tcl > /dev/null 2>&1 \
	|| { tail -n 40 $(4).log; exit 1; }
endef

# EQUIVALENCE
# $(call prove_equal,LEVEL,NETLIST,WORK_DIR,FILES)
define prove_equal
tclsh tools/eqcheck.tcl $(1) $(2) build/$(1)/hints $(3) $(4)
endef

# MUTANT PROOFS
# A faulty copy of the RTL is synthesized into a folder of its own.
# $(call synthesize_copy,LEVEL,OUTPUT_DIR,SDC,FILES)
define synthesize_copy
mkdir -p $(2) && gatesyn --run-record $(2)/synth.run.json tools/synth.tcl $(1) $(2) $(3) "" $(4) \
	> $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; exit 1; }
endef

# $(call prove_equal_copy,LEVEL,SYNTH_DIR,WORK_DIR,FILES)
define prove_equal_copy
tclsh tools/eqcheck.tcl $(1) $(2)/synth.v $(2)/hints $(3) $(4)
endef

# Passes only on a verdict of NOT-EQUIVALENT, so that no answer counts as a failure here too.
# $(call prove_different_copy,LEVEL,SYNTH_DIR,WORK_DIR,FILES)
define prove_different_copy
tclsh tools/eqcheck.tcl $(1) $(2)/synth.v $(2)/hints $(3) $(4) | tee $(3).verdict; \
	grep -q 'exit 1: NOT-EQUIVALENT' $(3).verdict
endef

# A unit below the levels, on one clock and without scan.
# $(call prove_equal_unit,MODULE,CLOCK,SYNTH_DIR,WORK_DIR,FILES)
define prove_equal_unit
tclsh tools/eqcheck_unit.tcl $(1) $(2) $(3)/synth.v $(3)/hints $(4) $(5)
endef

# QUEUES PER SLICE TRIAL
# $(call qps_trial,OUTPUT_DIR,VALUES,FILES)
define qps_trial
tclsh tools/qps_trial.tcl $(1) "$(2)" $(3)
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,PLUSARGS)
define simulate
poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads $(BENCH_THREADS) $(3)
endef

# Netlists in four states from unknown, with the cell models' timing off.
# $(call simulate_netlist,FILE_LIST,TOP,THREADS,DEFINES_AND_PLUSARGS)
define simulate_netlist
poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -nospecify --threads $(3) $(4)
endef

# A missing tool stops the build here rather than in the middle of a stage.
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done
