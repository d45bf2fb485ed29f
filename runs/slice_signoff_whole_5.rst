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
for a collision with that configuration, and misses the collision of a
configuration write with a lane B op on the same queue when bit 1 of the
queue is set. They showed gaps in the testbench.

Two cases were added after this run (commit after 7b76f6a). The reset
case of +test=registers now reads the registers of all 128 queues, where it
read 12, and +test=collisions has a case lane_b_every_queue, which pushes
and pops every queue of every slice but queue 28 in lane B beside an op to
the next queue in lane A. A copy of the RTL with survivor 12 fails
lane_b_every_queue (no port made progress for 3000 cycles), and one with
survivor 17 fails register_reset_values (QUEUE_CONFIG read 001000f1 at
13c0, expected 001000f0). Survivor 20 needs a configuration write in the
same cycle as a lane B op to the same queue. No case arranges that. The
write reaches the slice through the register port's clock crossing, so a
case would have to repeat it under steady lane B traffic to that queue,
with a reference model that knows on which side of the write each op fell.
It stays open.

With the new cases, ``signoff run signoff/lsu_slice.toml -j 8 --only
mutants,bench,coverage --out build/signoff/slice_tests`` passed all three
checks, and survivor 20 was the only one left (29 of 30 caught)::

    PASS  bench        14 of 14 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 177 s
          note: survivor 20 (all): rtl/pointer_loop.sv:129: u_csr_target.config_queue[1]
          stuck at 0 in 'config_queue == lane_b_queue', in the logic of u_pointer_loop.b_configured
