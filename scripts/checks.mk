# OWN CHECKS
# What sign-off does not measure. Each check prints one line an item and a
# last line with its verdict, and fails when a step cannot run: a missing
# file, an unread line, a crash or a time-out.

CHECK_DIR := build/checks
CHECK_THREADS := 3
CHECK_TIMEOUT := 3600
OWN_CHECKS := scan-shift reset-sim flat-timing targets grade-report
GRADE_REPORT := doc/grade_report.rst

CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS := macros/fakeram_256x64.v macros/fakeregfile_128x64.v

# The routed netlist of a level: the flow's final one, else its routed one.
# A bad input for a check is given by setting one of these on the command line.
routed_netlist = $(firstword $(wildcard build/$(1)/6_final.v build/$(1)/5_2_route.v) build/$(1)/6_final.v)
SCAN_SLICE_NETLIST ?= $(call routed_netlist,lsu_slice)
SCAN_TOP_NETLIST ?= $(call routed_netlist,alnair_lsu)
RESET_SLICE_NETLIST ?= $(call routed_netlist,lsu_slice)
RESET_TOP_NETLIST ?= $(firstword $(wildcard build/alnair_lsu/6_final.v) build/alnair_lsu/synth.v)

.PHONY: own-checks $(OWN_CHECKS) signoff

# The sub-makes read the same makefiles as this one.
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A step gets CHECK_TIMEOUT seconds.
# $(call run_step,LOG,COMMAND)
define run_step
timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1; echo $$? > $(1).status
endef

# The item lines of each step's log and the verdict. A step fails with a
# FAIL line, an exit code other than 0 (124 is a time-out) or no item line.
# $(call check_verdict,CHECK,LOGS)
define check_verdict
status=0; \
for log in $(2); do \
	code=$$(cat $$log.status 2>/dev/null || echo "none, the step did not start"); \
	grep -E '^(ok|FAIL) ' $$log 2>/dev/null; \
	if [ "$$code" != 0 ]; then \
		status=1; \
		grep -q '^FAIL ' $$log 2>/dev/null || echo "FAIL $$log: exit code $$code"; \
	elif grep -q '^FAIL ' $$log || ! grep -q '^ok ' $$log; then \
		status=1; \
		grep -q '^FAIL ' $$log || echo "FAIL $$log: no result"; \
	fi; \
done; \
echo $$status > $(CHECK_DIR)/$(1).status; \
if [ $$status = 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; exit 1; fi
endef

# SCAN SHIFT
# Every chain of each level's routed netlist is traced from its scan output
# back to its scan input, and then shifted in the simulator with scan_en
# high and both clocks at 10 ns. The trace also follows each scan input
# forward and each scan enable back, for the func mode's multicycle paths
# on the slices' scan ports.
SCAN_DIR := $(CHECK_DIR)/scan

# $(call scan_level,LEVEL,NETLISTS,DEFINES)
define scan_level
dir=$(SCAN_DIR)/$(1); mkdir -p $$dir; \
$(call run_step,$$dir/chains.log,tclsh scripts/scan_chains.tcl $(1) $$dir $(2)); \
tclsh scripts/cell_flavours.tcl $$dir/flavours.v $(2) > $$dir/flavours.log 2>&1 && \
printf '%s\n' $(CELL_MODELS) $$dir/flavours.v $(MACRO_MODELS) $(2) scripts/scan_shift_tb.sv > $$dir/files.f && \
test -s $$dir/chains.mem && \
$(call run_step,$$dir/shift.log,$(call simulate_netlist,$$dir/files.f,scan_shift_tb,$(CHECK_THREADS),+define+SCAN_CHAINS=$$(wc -l < $$dir/chains.mem) $(3) +chains=$$dir/chains.mem)); true
endef

scan-shift:
	@rm -rf $(SCAN_DIR)
	@$(call scan_level,lsu_slice,$(SCAN_SLICE_NETLIST),)
	@$(call scan_level,alnair_lsu,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),+define+SCAN_TOP)
	@$(call check_verdict,scan-shift,$(foreach level,lsu_slice alnair_lsu,$(SCAN_DIR)/$(level)/chains.log $(SCAN_DIR)/$(level)/shift.log))

# RESET
# Both levels from unknown state in four states: the slice's netlist alone,
# then the top's netlist with the slice's in each of its four places.
RESET_DIR := $(CHECK_DIR)/reset

# $(call reset_level,LEVEL,NETLISTS,BENCH)
define reset_level
dir=$(RESET_DIR)/$(1); mkdir -p $$dir; \
tclsh scripts/cell_flavours.tcl $$dir/flavours.v $(2) > $$dir/flavours.log 2>&1 && \
printf '%s\n' $(CELL_MODELS) $$dir/flavours.v $(MACRO_MODELS) $(2) $(3) > $$dir/files.f && \
$(call run_step,$$dir/reset.log,$(call simulate_netlist,$$dir/files.f,$(basename $(notdir $(3))),$(CHECK_THREADS),)); true
endef

reset-sim:
	@rm -rf $(RESET_DIR)
	@$(call reset_level,lsu_slice,$(RESET_SLICE_NETLIST),scripts/reset_slice_tb.sv)
	@$(call reset_level,alnair_lsu,$(RESET_SLICE_NETLIST) $(RESET_TOP_NETLIST),scripts/reset_top_tb.sv)
	@$(call check_verdict,reset-sim,$(RESET_DIR)/lsu_slice/reset.log $(RESET_DIR)/alnair_lsu/reset.log)

# TIMING SESSIONS
# One sta session a scope, level, mode and corner, three at a time. Each
# leaves a log and its figures for the checks below.
TIMING_DIR := $(CHECK_DIR)/timing
LEVEL_SESSIONS := $(foreach level,lsu_slice alnair_lsu,level:$(level):func:slow level:$(level):func:fast \
	level:$(level):shift:fast)
FLAT_SESSIONS := flat:alnair_lsu:func:slow flat:alnair_lsu:func:fast flat:alnair_lsu:shift:slow \
	flat:alnair_lsu:shift:fast
session_logs = $(foreach session,$(1),$(TIMING_DIR)/$(subst :,_,$(session)).log)

# $(call run_sessions,SESSIONS)
define run_sessions
mkdir -p $(TIMING_DIR); \
rm -f $(foreach session,$(1),$(TIMING_DIR)/$(subst :,_,$(session)).*); \
printf '%s\n' $(1) | xargs -P $(CHECK_THREADS) -n 1 sh -c 'name=$$(echo $$0 | tr : _); \
	set -- $$(echo $$0 | tr : " "); \
	CHECK_SCOPE=$$1 CHECK_LEVEL=$$2 CHECK_MODE=$$3 CHECK_CORNER=$$4 \
	CHECK_RESULTS=$(TIMING_DIR)/$$name.results timeout $(CHECK_TIMEOUT) \
	sta -no_splash -exit scripts/timing.tcl > $(TIMING_DIR)/$$name.log 2>&1; \
	echo $$? > $(TIMING_DIR)/$$name.log.status'
endef

$(TIMING_DIR)/level.stamp: FORCE
	@$(call run_sessions,$(LEVEL_SESSIONS))
	@touch $@

# FLAT PARASITICS
# The flat sessions read one SPEF a corner, stitched from the top's SPEF and
# four copies of the slice's. Read apart, with read_spef -path, a net that
# crosses a slice's edge keeps only the half read last, the top's, and a
# driver inside the slice then sees no wire at all. A corner's file is made
# again only when the sum of its inputs and the stitcher changes.
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SPEF_LOGS := $(TIMING_DIR)/flat_spef_slow.log $(TIMING_DIR)/flat_spef_fast.log

# $(call flat_spef,CORNER,CODE)
define flat_spef
spef=$(TIMING_DIR)/flat_spef_$(1).spef; log=$(TIMING_DIR)/flat_spef_$(1).log; \
set -- $$(printf '%s\n' 'source scripts/timing_common.tcl' \
	'foreach {level item} {alnair_lsu spef_$(1) lsu_slice spef_$(1) lsu_slice netlist} {puts [dict get [level_sources $$level] $$item]}' | tclsh); \
if [ $$# != 3 ]; then \
	echo "FAIL flat SPEF $(2): cannot find the sources" > $$log; echo 1 > $$log.status; \
elif sum=$$(cat "$$@" scripts/flat_spef.py 2>/dev/null | sha256sum) && [ -s $$spef ] && \
		[ "$$sum" = "$$(cat $$spef.sum 2>/dev/null)" ]; then \
	echo "ok   flat SPEF $(2): $$spef is current for $$1 and $$2" > $$log; echo 0 > $$log.status; \
else \
	rm -f $$spef $$spef.sum; \
	$(call run_step,$$log,python3 scripts/flat_spef.py --top $$1 --slice $$2 --slice-netlist $$3 \
		--instances $(FLAT_SLICES) --output $$spef --label "flat SPEF $(2)"); \
	if [ "$$(cat $$log.status)" = 0 ]; then echo "$$sum" > $$spef.sum; fi; \
fi
endef

$(TIMING_DIR)/flat.stamp: FORCE
	@mkdir -p $(TIMING_DIR)
	@($(call flat_spef,slow,SS)) & ($(call flat_spef,fast,FF)) & wait
	@$(call run_sessions,$(FLAT_SESSIONS))
	@touch $@

# LAYOUT FIGURES
LAYOUT_DIR := $(CHECK_DIR)/layout

$(LAYOUT_DIR)/layout.stamp: FORCE
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $(LAYOUT_DIR)/*.results $(LAYOUT_DIR)/*.log*
	@printf '%s\n' lsu_slice alnair_lsu | xargs -P 2 -n 1 sh -c 'CHECK_LEVEL=$$0 \
		CHECK_RESULTS=$(LAYOUT_DIR)/$$0.results timeout $(CHECK_TIMEOUT) \
		openroad -no_splash -threads 1 -exit scripts/layout_figures.tcl > $(LAYOUT_DIR)/$$0.log 2>&1; \
		echo $$? > $(LAYOUT_DIR)/$$0.log.status'
	@touch $@

# FLAT TIMING
# The top with its four slices' netlists and parasitics, in both modes at
# SS and FF under the grade, with the clock tree and the named paths that
# cross the hierarchy.
flat-timing: $(TIMING_DIR)/flat.stamp
	@$(call check_verdict,flat-timing,$(FLAT_SPEF_LOGS) $(call session_logs,$(FLAT_SESSIONS)))

# TARGETS
targets: $(LAYOUT_DIR)/layout.stamp $(TIMING_DIR)/level.stamp $(TIMING_DIR)/flat.stamp
	@$(call run_step,$(CHECK_DIR)/targets.log,tclsh scripts/targets.tcl $(CHECK_DIR) $(CHECK_DIR)/targets.results)
	@$(call check_verdict,targets,$(LAYOUT_DIR)/lsu_slice.log $(LAYOUT_DIR)/alnair_lsu.log $(CHECK_DIR)/targets.log)

# GRADE REPORT
# The page is written from this run's sessions, and fails where any is
# missing.
grade-report: $(LAYOUT_DIR)/layout.stamp $(TIMING_DIR)/level.stamp $(TIMING_DIR)/flat.stamp
	@$(call run_step,$(CHECK_DIR)/grade_report.log,tclsh scripts/grade_report.tcl $(CHECK_DIR) $(GRADE_REPORT))
	@$(call check_verdict,grade-report,$(CHECK_DIR)/grade_report.log)

# ALL CHECKS
# One make run, so that the timing sessions and layout figures that several
# checks read are made once. A failing check does not stop the others.
own-checks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(foreach check,$(OWN_CHECKS),$(CHECK_DIR)/$(check).status)
	@$(CHECK_MAKE) -k $(OWN_CHECKS); \
	status=0; \
	for check in $(OWN_CHECKS); do \
		if [ "$$(cat $(CHECK_DIR)/$$check.status 2>/dev/null)" = 0 ]; then \
			echo "own-checks: $$check PASS"; \
		else \
			echo "own-checks: $$check FAIL"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; exit 1; fi

# SIGN-OFF ORDER
# make signoff rebuilds both levels to GDS, the slice first because the top
# reads its views and layout, and proves the top's synthesized netlist equal
# to the RTL, which the sign-off's register-by-register check leaves to it
# for the slot ports. It then runs the sign-off command whole on the
# slice and on the top, one at a time, with their figures written to
# runs/signoff.csv, then the own checks, which read both runs' reports, the
# bump model's check and the check of the integration notes' pin tables
# against the final DEF. The top's run is held to 8 jobs, since its tools
# take most of the memory. Every step runs even after a failure, and the
# target fails if any step failed.
SIGNOFF_RECORD := --record
SIGNOFF_TOP_JOBS := 8

signoff:
	@status=0; \
	$(CHECK_MAKE) slice-gds slice-views || status=1; \
	$(CHECK_MAKE) top-gds || status=1; \
	$(CHECK_MAKE) equiv-top || status=1; \
	signoff run signoff/lsu_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/alnair_lsu.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(CHECK_MAKE) own-checks || status=1; \
	$(CHECK_MAKE) bump-sources || status=1; \
	$(CHECK_MAKE) integration-pins || status=1; \
	exit $$status
