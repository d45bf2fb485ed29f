Fifth whole sign-off run of the slice
=====================================

Run slice_signoff_whole_5 is ``signoff run signoff/lsu_slice.toml -j 8
--record`` on the slice of commit 7b76f6a. The slice was rebuilt from the
floorplan when the tools hook for the top's route stage was added, which
gave the final DEF and netlist of slice_signoff_whole_4 byte for byte, and
its GDS was streamed again without dates. The run took 14 minutes and ended
with SIGNOFF PASS on 27 checks::

    SIGNOFF PASS lsu_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Every figure that it wrote to runs/signoff.csv equals that of
slice_signoff_whole_4 (setup +23.6 ps at SS, hold +6.5 ps at FF, IR drop
0.236% (1.65 mV), 3,060.3 um2 of cells, 26.4 mW), so the file did not
change. A sign-off run of the top on the GDS that the committed flow now
streams can read this run.

The mutant check caught 27 of 30 mutants (90%) and all control mutants.
The three survivors are in the slice's queue state and pointer loop::

    survivor 12 (all): rtl/queue_state.sv:75: lane_b_valid inverted in
      'lane_b_valid & selected_b', in u_queue_state.g_queue[29].enable_pointer
    survivor 17 (all): rtl/queue_state.sv:141: bit 0 of a constant inverted in
      'if (!rst_core_n) begin', in u_queue_state.g_queue[15].base
    survivor 20 (all): rtl/pointer_loop.sv:129: config_queue[1] stuck at 0 in
      'config_queue == lane_b_queue', in u_pointer_loop.b_configured

None of them is equivalent to the design. Survivor 12 closes queue 29's
pointer gate when lane B alone writes that queue, so that op's head and
count are lost. Survivor 17 changes queue 15's base after reset, which only
a queue used or read before its first configuration shows. Survivor 20
takes a lane B op on a queue that differs from a configured queue in bit 1
for a collision with that configuration. They show gaps in the testbench,
which the record top_signoff_whole_3 and the README list.
