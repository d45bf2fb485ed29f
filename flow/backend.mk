# BACK END
# Clock tree, routing, the timing ECO and the final database of each level,
# each stage from the database of the one before. The slice's views are
# written from its final database, one corner a session, and the top is built
# against them.
.PHONY: slice-cts slice-route slice-eco slice-final slice-views slice-gds \
	top-cts top-route top-eco top-final top-gds

slice-cts: build/lsu_slice/5_1_clock.odb
slice-route: build/lsu_slice/5_2_route.odb
slice-eco: build/lsu_slice/5_3_eco.odb
slice-final: build/lsu_slice/6_final.odb
slice-views: build/lsu_slice/lsu_slice.lef build/lsu_slice/lsu_slice_slow.lib \
	build/lsu_slice/lsu_slice_fast.lib build/lsu_slice/lsu_slice_typical.lib
slice-gds: build/lsu_slice/lsu_slice.gds
top-cts: build/alnair_lsu/5_1_clock.odb
top-route: build/alnair_lsu/5_2_route.odb
top-eco: build/alnair_lsu/5_3_eco.odb
top-final: build/alnair_lsu/6_final.odb
top-gds: build/alnair_lsu/alnair_lsu.gds

BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl
BACKEND_CONSTRAINTS := constraints/%.func.sdc constraints/%.shift.sdc build/grade/%.tcl \
	build/grade/%.layers.tcl

# The top's stages time the slice at both corners.
TOP_SLICE_VIEWS := build/lsu_slice/lsu_slice.lef build/lsu_slice/lsu_slice_slow.lib \
	build/lsu_slice/lsu_slice_fast.lib

build/%/5_1_clock.inputs: build/%/4_detail.odb flow/%/setup.tcl flow/%/clock.tcl \
		$(BACKEND_CONSTRAINTS) $(BACKEND_COMMON) FORCE
	$(stamp)

build/%/5_2_route.inputs: build/%/5_1_clock.odb flow/%/setup.tcl flow/%/route.tcl \
		$(BACKEND_CONSTRAINTS) $(BACKEND_COMMON) FORCE
	$(stamp)

build/%/5_3_eco.inputs: build/%/5_2_route.odb flow/%/setup.tcl flow/%/eco.tcl \
		$(BACKEND_CONSTRAINTS) $(BACKEND_COMMON) FORCE
	$(stamp)

build/%/6_final.inputs: build/%/5_3_eco.odb flow/%/setup.tcl flow/%/finish.tcl \
		$(BACKEND_CONSTRAINTS) $(BACKEND_COMMON) FORCE
	$(stamp)

build/alnair_lsu/5_1_clock.inputs build/alnair_lsu/5_2_route.inputs \
build/alnair_lsu/5_3_eco.inputs: $(TOP_SLICE_VIEWS)

build/%/5_1_clock.odb: build/%/5_1_clock.inputs
	$(call layout_stage,$*,clock)
	@cat build/$*/5_1_clock.summary.rpt

build/%/5_2_route.odb: build/%/5_2_route.inputs
	$(call layout_stage,$*,route)
	@cat build/$*/5_2_route.summary.rpt

build/%/5_3_eco.odb: build/%/5_3_eco.inputs
	$(call layout_stage,$*,eco)
	@cat build/$*/5_3_eco.summary.rpt

# The slow session of the slice's last stage also writes its abstract and
# slow timing view. The other corners read the final database afterwards.
build/alnair_lsu/6_final.odb: build/alnair_lsu/6_final.inputs
	$(call layout_stage,alnair_lsu,finish)

build/lsu_slice/6_final.odb build/lsu_slice/lsu_slice.lef build/lsu_slice/lsu_slice_slow.lib &: \
		build/lsu_slice/6_final.inputs
	$(call layout_stage,lsu_slice,finish)

build/lsu_slice/lsu_slice_fast.lib: build/lsu_slice/6_final.odb
	$(call layout_stage,lsu_slice,finish,fast)

build/lsu_slice/lsu_slice_typical.lib: build/lsu_slice/6_final.odb
	$(call layout_stage,lsu_slice,finish,typical)

# GDS
# Streamed from the final DEF with the kit's cell layouts. The kit ships no
# layout for its SRAMs and register files, so they stay empty cells. The top
# takes the slice's own GDS.
STREAM_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

build/lsu_slice/lsu_slice.gds: build/lsu_slice/6_final.odb flow/stream_gds.py
	$(call stream_gds,lsu_slice,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef,$(STREAM_CELLS))

build/alnair_lsu/alnair_lsu.gds: build/alnair_lsu/6_final.odb build/lsu_slice/lsu_slice.gds \
		build/lsu_slice/lsu_slice.lef flow/stream_gds.py
	$(call stream_gds,alnair_lsu,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		build/lsu_slice/lsu_slice.lef,$(STREAM_CELLS) build/lsu_slice/lsu_slice.gds)

# $(call stream_gds,LEVEL,MACRO_LEFS,CELL_GDS)
define stream_gds
klayout -zz -r flow/stream_gds.py -rd def_file=build/$(1)/6_final.def -rd out=$@ \
	-rd tech_lef=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	-rd cell_lefs="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(2)" \
	-rd cells="$(3)" -rd layer_map=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	> build/$(1)/gds.log 2>&1 || { tail -n 20 build/$(1)/gds.log; exit 1; }
endef

# PICTURES
# The routed layout, drawn from the final DEF.
# $(call routed_image,LEVEL,MACRO_LEFS)
define routed_image
@mkdir -p $(@D)
@rm -f $@
printf '%s\n' $(foreach lef,$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(2),"read_lef $(lef)") \
	"read_def build/$(1)/6_final.def" \
	"save_image -width 800 $(foreach layer,V7 M8 V8 M9 V9,-display_option {Layers/$(layer) false}) $@" \
	| QT_QPA_PLATFORM=offscreen openroad -no_splash > build/$(1)/image_routed.log 2>&1
@test -s $@ || { tail -n 20 build/$(1)/image_routed.log; exit 1; }
endef

images: doc/images/lsu_slice_routed.png doc/images/alnair_lsu_routed.png

doc/images/lsu_slice_routed.png: build/lsu_slice/6_final.odb
	$(call routed_image,lsu_slice,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef)

doc/images/alnair_lsu_routed.png: build/alnair_lsu/6_final.odb build/lsu_slice/lsu_slice.lef
	$(call routed_image,alnair_lsu,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
		build/lsu_slice/lsu_slice.lef)

.PRECIOUS: build/%/5_1_clock.inputs build/%/5_2_route.inputs build/%/5_3_eco.inputs \
	build/%/6_final.inputs build/%/5_1_clock.odb build/%/5_2_route.odb build/%/5_3_eco.odb \
	build/%/6_final.odb
