# TESTBENCH
# Each run is a set of plusargs with commas for spaces, as the sign-off names them.
BENCH_TOP := alnair_lsu_tb
BENCH_FILES := tb/lsu_reference.sv tb/alnair_lsu_tb.sv tb/lane_latency_monitor.sv
BENCH_MODELS := tb/ICGx5_ASAP7_75t_R.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v
# A faulty copy of the RTL (tests/cases/rtl_fault.tcl) stands in with BENCH_RTL_DIR=DIR.
BENCH_RTL_DIR :=
BENCH_RTL = $(if $(BENCH_RTL_DIR),$(BENCH_RTL_DIR)/lsu_pkg.sv \
	$(sort $(filter-out $(BENCH_RTL_DIR)/lsu_pkg.sv,$(wildcard $(BENCH_RTL_DIR)/*.sv))),$(RTL_FILES))
BENCH_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=stalls test=collisions \
	test=replay test=engines test=registers test=resets test=queues test=protocol
BENCH_PERIOD_NS := 1.25
BENCH_DIR := build/bench
BENCH_THREADS := 3
BENCH_PROGRAM := $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-sim

# A run passes when it exits with 0, prints no error, and its last line,
# figures aside, is BENCH PASS.
define bench_verdict
if [ $$code -ne 0 ] || grep -q -e "BENCH FAIL" -e "%Error" $(1) || \
	[ "$$(grep -v -e '^- ' -e '^FIGURE ' $(1) | grep -v '^ *$$' | tail -n 1)" != "BENCH PASS" ]; then \
	echo "FAIL $$run ($$seconds s): $$(grep -m 1 -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $(1) || tail -n 1 $(1))"; status=1; \
else \
	echo "PASS $$run ($$seconds s)"; grep '^FIGURE ' $(1) || true; \
fi
endef

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(@D)
	@echo "bench: building $@"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
		--Mdir $(@D) -o $(BENCH_TOP) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
		> $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; tail -n 5 $(@D)/build.log; exit 1; }

bench: $(BENCH_PROGRAM)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_PROGRAM) +verilator+seed+1 +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | sed 's/^\./0./'); \
		$(call bench_verdict,$$log); \
	done; \
	exit $$status

# The same runs in the four-state simulator, whose command tools/tools.mk gives.
$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $@

bench-sim: $(BENCH_DIR)/files.f
	@test -n '$(value simulate)' || { echo "bench-sim: tools/tools.mk gives no simulate command"; exit 1; }
	@status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/sim.$$run.log; \
		start=$$(date +%s.%N); \
		$(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | sed 's/^\./0./'); \
		$(call bench_verdict,$$log); \
	done; \
	exit $$status
