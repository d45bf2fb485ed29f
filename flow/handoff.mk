# HAND-OFF
# The views for chip integration go to build/handoff/LEVEL, written from
# each level's final database and its sign-off run's parasitics by sessions
# of their own. The routed levels and the runs are read as they stand and
# never made from here, so make signoff comes first. Logs and run records go to build/handoff/work.
.PHONY: handoff handoff-check

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_SLICE_VIEWS := $(HANDOFF_DIR)/lsu_slice/lsu_slice.lef \
	$(foreach corner,slow typical fast,$(HANDOFF_DIR)/lsu_slice/lsu_slice_$(corner).lib)

handoff_files = $(foreach file,$(1).gds $(1).lef $(1).v $(1).pg.v \
	$(foreach corner,slow typical fast,$(1)_$(corner).lib $(1)_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc)),$(HANDOFF_DIR)/$(1)/$(file))

handoff_sources = build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/$(1).gds \
	build/signoff/$(1)/report.json $(foreach code,SS TT FF,build/signoff/$(1)/parasitics/$(code).spef) \
	constraints/$(1).func.sdc constraints/$(1).shift.sdc build/grade/$(1).tcl \
	$(FLOW_COMMON) flow/$(1)/setup.tcl flow/handoff.tcl flow/$(1)/handoff.tcl

handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/README.rst)

# INPUTS
# Hashed like the flow's stamps, but the routed files are no prerequisites,
# so that this make never starts a layout stage.
$(HANDOFF_WORK)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(call handoff_sources,$*); do \
		test -r $$file || { echo "handoff: cannot read $$file"; exit 1; }; \
	done
	@sha256sum $(call handoff_sources,$*) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(HANDOFF_WORK)/alnair_lsu/inputs.sha256: $(HANDOFF_SLICE_VIEWS)

# SESSIONS
# Each corner's views are written in a session of their own, because with
# several corners loaded the fast view takes the slow delays. Each session
# records the commit it ran at. A routed file that changed while the session
# read it drops the inputs' hashes, so that the next make writes every view
# of the level again.
# $(call handoff_session,LEVEL,CORNER,MODE)
define handoff_session
@mkdir -p $(HANDOFF_WORK)/$(1)
@echo "handoff: $(1) $(2) $(or $(3),views)"
@$(call handoff_stage,$(1),$(2),$(3),$(HANDOFF_WORK)/$(1)/$(2)$(if $(3),_$(3)))
@$(call handoff_commit,$(HANDOFF_WORK)/$(1)/$(2)$(if $(3),_$(3)).commit)
@$(call handoff_unchanged,$(1))
endef

define handoff_commit
{ git rev-parse HEAD; if [ -z "$$(git status --porcelain)" ]; then echo clean; else echo modified; fi; } > $(1)
endef

define handoff_unchanged
sha256sum --check --quiet $(HANDOFF_WORK)/$(1)/inputs.sha256 \
	|| { rm -f $(HANDOFF_WORK)/$(1)/inputs.sha256; echo "handoff: an input of $(1) changed during the run, run make handoff again"; exit 1; }
endef

# $(call handoff_views,LEVEL,CORNER,MORE_FILES)
define handoff_views
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(3) &: $(HANDOFF_WORK)/$(1)/inputs.sha256
	$$(call handoff_session,$(1),$(2),)
endef

# $(call handoff_constraints,LEVEL,CORNER,MODE)
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(2).sdc: $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef
	$$(call handoff_session,$(1),$(2),$(3))
endef

# $(call handoff_copies,LEVEL)
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/inputs.sha256
	@mkdir -p $$(@D)
	cp build/$(1)/$(1).gds $$@.new
	@mv -f $$@.new $$@
	@$$(call handoff_commit,$(HANDOFF_WORK)/$(1)/gds.commit)
	@$$(call handoff_unchanged,$(1))

$(HANDOFF_DIR)/$(1)/README.rst: $(call handoff_files,$(1)) flow/handoff_readme.tcl
	tclsh flow/handoff_readme.tcl $(1) $(HANDOFF_DIR) > $$@.new
	@mv -f $$@.new $$@
endef

# The slow session also writes the abstract and both netlists.
$(foreach level,$(LEVELS), \
	$(eval $(call handoff_views,$(level),slow,$(foreach file,$(level).lef $(level).v $(level).pg.v,$(HANDOFF_DIR)/$(level)/$(file)))) \
	$(foreach corner,typical fast,$(eval $(call handoff_views,$(level),$(corner),))) \
	$(foreach corner,slow typical fast,$(foreach mode,$(HANDOFF_MODES), \
		$(eval $(call handoff_constraints,$(level),$(corner),$(mode))))) \
	$(eval $(call handoff_copies,$(level))))

# READBACK
# The top's hand-off views are timed as the integrator reads them, setup at
# SS and hold at FF in both modes, and each figure must come within 2 ps of a
# flat reading of the same layout from the sign-off runs' netlists and the
# SPEF that make flat-timing stitches. Both readings take the SDC files
# written to build/handoff/alnair_lsu. The project's constraints are not
# read here, because on a flat design their port budgets count from a
# register that may be a slice's flop. A bad input for the views is given by
# setting HANDOFF_SPEF_<CORNER> or HANDOFF_SDC_<MODE>_<CORNER> to a file.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_SESSIONS := func:slow func:fast shift:slow shift:fast
HANDOFF_CHECK_READINGS := $(foreach scope,flat views,$(addprefix $(scope):,$(HANDOFF_CHECK_SESSIONS)))
handoff_check_logs = $(foreach reading,$(HANDOFF_CHECK_READINGS),$(HANDOFF_CHECK_DIR)/$(subst :,_,$(reading)).log)

# The own checks' verdict is reused, with its status file kept here.
handoff-check: CHECK_DIR := $(HANDOFF_CHECK_DIR)
handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECK_DIR) $(TIMING_DIR)
	@rm -f $(HANDOFF_CHECK_DIR)/*.log $(HANDOFF_CHECK_DIR)/*.status $(HANDOFF_CHECK_DIR)/*.results
	@($(call flat_spef,slow,SS)) & ($(call flat_spef,fast,FF)) & wait
	@printf '%s\n' $(HANDOFF_CHECK_READINGS) | xargs -P $(HANDOFF_THREADS) -n 1 sh -c 'name=$$(echo $$0 | tr : _); \
		set -- $$(echo $$0 | tr : " "); \
		CHECK_SCOPE=$$1 CHECK_MODE=$$2 CHECK_CORNER=$$3 CHECK_RESULTS=$(HANDOFF_CHECK_DIR)/$$name.results \
		timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/$$name.log 2>&1; \
		echo $$? > $(HANDOFF_CHECK_DIR)/$$name.log.status'
	@$(call run_step,$(HANDOFF_CHECK_DIR)/compare.log,tclsh scripts/handoff_compare.tcl $(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_SESSIONS))
	@$(call check_verdict,handoff-check,$(FLAT_SPEF_LOGS) $(handoff_check_logs) $(HANDOFF_CHECK_DIR)/compare.log)
