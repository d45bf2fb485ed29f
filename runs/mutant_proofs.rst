Mutant proofs: the top's survivors 23 and 108
=============================================

The top's mutant check of top_signoff_whole_3 left two survivors. Neither
can be killed by a testbench case, because both are equivalent to the design
at the top's ports. ``make mutant-proofs`` (commit 5f13c7f) proves them from
faulty RTL copies that ``tests/cases/rtl_fault.tcl`` writes, and runs each
proof once on a fault of the same line that it must find. The last run took
13 min 41 s at four threads.

::

    survivor 23 (all): rtl/queue_state.sv:76: '~rst_core_n' stuck at 1 in
      '~rst_core_n | configured', in u_slice1.u_queue_state.g_queue[3].enable_tail
    survivor 108 (control): rtl/slot_port.sv:418: u_slot2.allocate stuck at 1
      in 'allocate && allocate_entry[i]', in u_slot2.older_than

Survivor 23
-----------

The open gate adds tail loads only in cycles where neither lane pushes queue
3 and no configuration write hits it. In such a cycle the tail can only load
the tail that a pop wrote back, which is the one that the queue holds. The
pointer loop supplies that value, so the smallest unit that is equivalent is
the slice. The copy ``tail_gate_open`` was synthesized as a slice (16,006
cells) and proven against the RTL with scan_en held at 0::

    eqcheck lsu_slice, 5 s, exit 0: EQUIVALENT (exit 0)

The copy ``tail_gate_no_config`` (configured stuck at 0 in the same enable)
fails as it must::

    eqcheck lsu_slice, 19 s, exit 1: NOT-EQUIVALENT (exit 1)
    why: the designs differ at g_bank[0].u_bank.u_sram_low.u_macro.addr_in[5] in frame 10

Survivor 108
------------

The mutant touches only older_than[1][8], which it also clears while entry
1 is free and nothing is allocated. The bit is read by the oldest-entry
selection, which looks at live entries alone, and by the replay of a
current-epoch rejection. A difference therefore reaches the ports only when
a current-epoch rejection names a free entry. The slices never send one: a
slice resolves an op at most once, an entry is issued at most once an epoch,
and an entry is freed only by its own accepted resolution or its taken
response (specification, sections Resolution, Drop and Cancel).

The equivalence proof cannot take a rule about a unit's inputs. At the slot
port with free inputs it finds the difference (NOT-EQUIVALENT at
issue_data[103] in frame 365), and on the whole top synthesized flat it
ended INCONCLUSIVE at its 600 s budget (once, outside make). The open formal
tool stands in: a miter of two slot ports (``tests/cases/slot_port_miter.sv``)
with the rule as an assumption (``tests/cases/slot_port_rule.sv``), from a
start of zeros, proven with ABC's pdr engine::

    proof: DONE (PASS, rc=0), 88 s
    no_rule: DONE (FAIL, rc=2), 505 s          the rule left out: fails at step 33
    bad_input: DONE (FAIL, rc=2), 172 s        the bit also cleared at every allocation

``make mutant-rule-bench`` binds the rule into all four slot ports of the
testbench. It held in all 11 runs, which made 9,328 current-epoch rejections
and none of them named a free entry (a scratch count, not kept).

Not proven
----------

- Survivor 108 is proven equal only under the rule. The rule is argued from
  the specification and held in simulation, but it is not proven at the top.
- The proofs are at the unit level (slice and slot port). No proof compares
  the mutated top with the RTL of the top.
- The testbench runs with the rule bound used the testbench as it stood
  before commit fadc16a.

On the RTL of commit 0c7c9e9
----------------------------

The slot port's change moved the mutated line to rtl/slot_port.sv:432, so
the sign-off's mutant check now numbers survivor 108 as 110, the same
mutation::

    note: survivor 110 (control): rtl/slot_port.sv:432: u_slot2.allocate stuck at 1 in 'allocate && allocate_entry[i]', in the logic of u_slot2.older_than

Survivor 23 is unchanged. ``make mutant-proofs`` passed again on this RTL in
16 min, with the formal run without the rule failing as it must (step 37).
