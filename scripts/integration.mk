# INTEGRATION PINS
# The pin tables of the integration notes come from the top's routed DEF and
# its func constraints. The target fails where the committed tables differ
# from a fresh copy. A bad input is given by setting one of these on the
# command line.
INTEGRATION_DEF ?= build/alnair_lsu/6_final.def
INTEGRATION_SDC ?= constraints/alnair_lsu.func.sdc
INTEGRATION_PINS := doc/integration_pins.rst

.PHONY: integration-pins
integration-pins: scripts/integration_pins.tcl $(INTEGRATION_SDC) build/grade/alnair_lsu.tcl
	tclsh scripts/integration_pins.tcl $(INTEGRATION_DEF) $(INTEGRATION_SDC) > build/alnair_lsu/integration_pins.rst
	diff -u $(INTEGRATION_PINS) build/alnair_lsu/integration_pins.rst
