# SYNTHESIS
# $(call synthesize,LEVEL,SDC,BLACK_BOXES,FILES)
define synthesize
gatesyn --run-record build/$(1)/synth.run.json tools/synth.tcl $(1) build/$(1) $(2) "$(3)" $(4) \
	> build/$(1)/synth.log 2>&1 || { tail -n 40 build/$(1)/synth.log; exit 1; }
endef

# LAYOUT
# A slice output that the RTL ties to a constant has no arc in the slice's
# timing view (STA-9716); the top reads that view as it is.
LAYOUT_ALLOW := STA-9716

# $(call layout_stage,LEVEL,STAGE)
define layout_stage
FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_HOOKS=tools/hooks \
	laypnr -threads $(FLOW_THREADS) -no_splash --no-guess --allow $(LAYOUT_ALLOW) --run-record build/$(1)/$(2).run.json \
	-log build/$(1)/$(2).log -exit flow/run.tcl > /dev/null 2>&1 \
	|| { tail -n 40 build/$(1)/$(2).log; exit 1; }
endef

TOOL_HOOKS := $(wildcard tools/hooks/*.tcl)
