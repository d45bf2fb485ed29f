all: slice-detail top-detail images check-floorplan check-floorplan-top

# Results repeat exactly only at a fixed thread count.
FLOW_THREADS := 10
export FLOW_THREADS
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
-include protocol/model.mk

RTL_FILES := rtl/lsu_pkg.sv $(sort $(filter-out rtl/lsu_pkg.sv,$(wildcard rtl/*.sv)))
-include tb/bench.mk
FLOW_COMMON := flow/run.tcl flow/common.tcl flow/scan.tcl $(TOOL_HOOKS)
LEVELS := lsu_slice alnair_lsu

.PHONY: bump-sources all ci grade synth synth-slice synth-top slice-place slice-detail slice-abstract \
	top-place top-detail check-floorplan check-floorplan-top equiv-slice early-slice early-top \
	qps-trial images FORCE
FORCE:

# CI
# Each step is a goal of its own with its output in build/ci, and prints one
# line. The first failure ends the run. The bench step runs the testbench
# with the crossbar-to-loop latency monitors bound, which the sign-off's bench
# leaves out. The top's early sign-off reads the slice's timing views, so
# these are built just before it.
CI_STEPS := bench grade synth slice-place check-floorplan equiv-slice early-slice slice-abstract early-top

# TEST
# The test command of the README: sign-off's function checks on the RTL of
# both levels, then CI's part of the flow.
SIGNOFF_JOBS := 12

.PHONY: test function
test: function ci

function:
	signoff lock
	signoff run signoff/alnair_lsu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci/alnair_lsu.function
	signoff run signoff/lsu_slice.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci/lsu_slice.function

ci:
	@mkdir -p build/ci
	@for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
			echo "ci: $$step passed ($$(( $$(date +%s) - start )) s)"; \
		else \
			echo "ci: $$step FAILED ($$(( $$(date +%s) - start )) s), see build/ci/$$step.log"; \
			tail -n 20 build/ci/$$step.log; \
			exit 1; \
		fi; \
	done

# A stamp holds the hashes of a step's inputs and is rewritten only when one
# of them changes, so a step reruns on new content and never on a new date.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# GRADE
grade: $(foreach level,$(LEVELS),build/grade/$(level).tcl)

build/grade/%.tcl build/grade/%.layers.tcl: scripts/grade.tcl
	tclsh scripts/grade.tcl $* build/grade

# SYNTHESIS
synth: synth-slice synth-top
synth-slice: build/lsu_slice/synth.v
synth-top: build/alnair_lsu/synth.v

build/%/synth.inputs: $(RTL_FILES) constraints/%.func.sdc build/grade/%.tcl tools/synth.tcl \
		flow/cell_counts.tcl FORCE
	$(stamp)

build/lsu_slice/synth.v: build/lsu_slice/synth.inputs
	$(call synthesize,lsu_slice,constraints/lsu_slice.func.sdc,,$(RTL_FILES))
	tclsh flow/cell_counts.tcl $@ > build/lsu_slice/synth_units.txt
	@cat build/lsu_slice/synth_units.txt

# The top takes the slice as a black box.
build/alnair_lsu/synth.v: build/alnair_lsu/synth.inputs
	$(call synthesize,alnair_lsu,constraints/alnair_lsu.func.sdc,lsu_slice,$(RTL_FILES))
	tclsh flow/cell_counts.tcl $@ > build/alnair_lsu/synth_units.txt
	@cat build/alnair_lsu/synth_units.txt

# LAYOUT
# Each stage starts from the database of the one before and leaves a DEF
# beside it. The top floorplans against the routed slice's abstract and
# timing views (flow/backend.mk); CI's early run of the top reads views of the
# placed slice, kept apart under build/lsu_slice/placed.
slice-place: build/lsu_slice/3_place.odb
slice-detail: build/lsu_slice/4_detail.odb
PLACED_VIEWS := build/lsu_slice/placed/lsu_slice.lef build/lsu_slice/placed/lsu_slice_slow.lib \
	build/lsu_slice/placed/lsu_slice_typical.lib build/lsu_slice/placed/lsu_slice_fast.lib
slice-abstract: $(PLACED_VIEWS)
top-place: build/alnair_lsu/3_place.odb
top-detail: build/alnair_lsu/4_detail.odb

build/%/1_floorplan.inputs: build/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl \
		constraints/%.func.sdc build/grade/%.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/alnair_lsu/1_floorplan.inputs: build/lsu_slice/lsu_slice.lef build/lsu_slice/lsu_slice_slow.lib

build/%/2_pdn.inputs: build/%/1_floorplan.odb flow/%/setup.tcl flow/%/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/3_place.inputs: build/%/2_pdn.odb flow/%/setup.tcl flow/%/place.tcl \
		build/grade/%.layers.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/4_detail.inputs: build/%/3_place.odb flow/%/setup.tcl flow/%/detail.tcl \
		build/grade/%.layers.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/lsu_slice/abstract.inputs: build/lsu_slice/4_detail.odb flow/lsu_slice/setup.tcl \
		flow/lsu_slice/abstract.tcl $(FLOW_COMMON) FORCE
	$(stamp)

build/%/1_floorplan.odb: build/%/1_floorplan.inputs
	$(call layout_stage,$*,floorplan)

build/%/2_pdn.odb: build/%/2_pdn.inputs
	$(call layout_stage,$*,pdn)

build/%/3_place.odb: build/%/3_place.inputs
	$(call layout_stage,$*,place)

build/%/4_detail.odb: build/%/4_detail.inputs
	$(call layout_stage,$*,detail)
	@cat build/$*/4_detail.summary.rpt

build/lsu_slice/placed/lsu_slice.lef build/lsu_slice/placed/lsu_slice_slow.lib &: build/lsu_slice/abstract.inputs
	$(call layout_stage,lsu_slice,abstract,slow)

build/lsu_slice/placed/lsu_slice_%.lib: build/lsu_slice/abstract.inputs
	$(call layout_stage,lsu_slice,abstract,$*)

include flow/backend.mk
include scripts/checks.mk
include scripts/integration.mk
include flow/handoff.mk
include scripts/mutants.mk

.PRECIOUS: build/%/synth.inputs build/%/1_floorplan.inputs build/%/2_pdn.inputs \
	build/%/3_place.inputs build/%/4_detail.inputs build/lsu_slice/abstract.inputs \
	build/%/1_floorplan.odb build/%/2_pdn.odb build/%/3_place.odb build/%/4_detail.odb \
	build/grade/%.tcl build/grade/%.layers.tcl

# CHECKS
# The slice is held to its targets after global placement, as CI places it,
# and the top after detailed placement.
define check_floorplan
CHECK_LEVEL=$(1) CHECK_DEF=$(2) openroad -no_splash -exit scripts/check_floorplan.tcl \
	> build/$(1)/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(FAIL|ok|check_)" build/$(1)/check_floorplan.log; exit $$status
endef

check-floorplan: build/lsu_slice/3_place.odb
	@$(call check_floorplan,lsu_slice,build/lsu_slice/3_place.def)

check-floorplan-top: build/alnair_lsu/4_detail.odb
	@$(call check_floorplan,alnair_lsu,build/alnair_lsu/4_detail.def)

# EQUIVALENCE
# The slice's netlist after scan stitching and global placement, against the
# RTL with scan_en held at 0.
equiv-slice: build/lsu_slice/3_place.odb
	@$(call prove_equal,lsu_slice,build/lsu_slice/3_place.v,build/equiv/lsu_slice,$(RTL_FILES))

# The top's synthesized netlist against the RTL, with the slice as a box.
# Both clocks are listed, so crossings and glitches are not judged here.
equiv-top: build/alnair_lsu/synth.v build/lsu_slice/lsu_slice_slow.lib
	@$(call prove_equal,alnair_lsu,build/alnair_lsu/synth.v,build/equiv/alnair_lsu,$(RTL_FILES))

# EARLY SIGN-OFF
# Constraints and taps before routing: the slice as CI places it, the top as
# synthesized, against the slice's placed views.
early-slice: build/lsu_slice/3_place.odb
	signoff run signoff/lsu_slice.toml -j $(FLOW_THREADS) --early build/lsu_slice/3_place.def \
		--out build/signoff/ci/lsu_slice.early

early-top: build/alnair_lsu/synth.v $(PLACED_VIEWS)
	signoff run signoff/alnair_lsu.toml -j $(FLOW_THREADS) --early build/alnair_lsu/synth.v \
		-D slice_views=build/lsu_slice/placed --out build/signoff/ci/alnair_lsu.early

# QUEUES PER SLICE
# Both levels synthesized at each size, from a copy of the package with the
# size changed.
QPS_VALUES := 16 24 32 36 40 48

qps-trial: build/grade/lsu_slice.tcl build/grade/alnair_lsu.tcl
	$(call qps_trial,build/qps,$(QPS_VALUES),$(RTL_FILES))

# BUMP FEED POINTS
# The sources lines of the top's sign-off configuration come from its final
# DEF. The target fails where the committed lines differ from them.
BUMP_DEF ?= build/alnair_lsu/6_final.def
bump-sources: build/alnair_lsu/6_final.odb
	python3 scripts/bump_sources.py $(BUMP_DEF) > build/alnair_lsu/bump_sources.txt
	grep '^sources\.' signoff/alnair_lsu.toml | diff -q - build/alnair_lsu/bump_sources.txt

# PICTURES
# Placed cells coloured by unit, with the macros and the pins on the edge.
images: doc/images/lsu_slice_placed.png doc/images/alnair_lsu_placed.png

doc/images/lsu_slice_placed.png: build/lsu_slice/4_detail.odb flow/layout_image.py
	@mkdir -p $(@D)
	IMAGE_DEF=build/lsu_slice/4_detail.def IMAGE_PNG=$@ IMAGE_WIDTH=1200 \
		IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
		klayout -zz -r flow/layout_image.py > build/lsu_slice/image.log 2>&1

doc/images/alnair_lsu_placed.png: build/alnair_lsu/4_detail.odb flow/layout_image.py
	@mkdir -p $(@D)
	IMAGE_DEF=build/alnair_lsu/4_detail.def IMAGE_PNG=$@ IMAGE_WIDTH=2400 \
		IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef build/lsu_slice/lsu_slice.lef" \
		klayout -zz -r flow/layout_image.py > build/alnair_lsu/image.log 2>&1
