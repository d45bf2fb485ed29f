# Each fault is a list of file, old text and new text.
set faults {
    loss_epoch {
        slot_port.sv
        "      end else if (resolved && resolution_index == replay_tag) begin\n        replay_tag_valid <= 1'b0;\n      end\n"
        "      end else if (resolved && resolution_index == replay_tag) begin\n        replay_tag_valid <= 1'b0;\n      end\n      if (!replay && issue_valid && !issue_grant)\n        epoch <= epoch + 1'b1;\n"
    }
    round_robin_stuck {
        xbar_request.sv
        "end else if (last_winner\[slice\] != '0) begin"
        "end else if (1'b0) begin"
    }
    region_31 {
        stream_engine.sv
        "  assign ingress_room = ~ring_full(ingress_fill_pointer, ingress_retire_pointer);\n  // The resolution comes late, so it only selects the next cycle's room.\n  assign ingress_room_next = ingress_retired ? ~ring_full(ingress_fill_next, ingress_retire_after)\n                                             : ~ring_full(ingress_fill_next, ingress_retire_pointer);\n"
        "  assign ingress_room = pointer_t'(ingress_fill_pointer - ingress_retire_pointer) < 31;\n  assign ingress_room_next = pointer_t'(ingress_fill_next - (ingress_retired ? ingress_retire_after : ingress_retire_pointer)) < 31;\n"
    }
    core_half_alone {
        register_port.sv
        "  assign cfg_half_reset_n = cfg_reset_n & core_reset_in_cfg_n;"
        "  assign cfg_half_reset_n = cfg_reset_n;"
        register_port.sv
        "    if (!core_half_reset_n) begin"
        "    if (!core_half_reset_n || !core_reset_n) begin"
    }
    cfg_half_alone {
        register_port.sv
        "    crossing_reset_n <= cfg_half_reset_n;"
        "    crossing_reset_n <= core_reset_in_cfg_n;"
    }
    reset_after_toggle {
        register_port.sv
        "  // CORE HALF\n"
        "  // CORE HALF\n  logic core_half_reset_late_n;\n\n  always_ff @(posedge clk_core) begin\n    core_half_reset_late_n <= core_half_reset_n;\n  end\n\n"
        register_port.sv
        "    if (!core_half_reset_n) begin"
        "    if (!core_half_reset_late_n) begin"
    }
    engine_loss_dropped {
        stream_arbiter.sv
        "      offered.valid <= ~engine_replay\[offered.engine\];"
        "      offered.valid <= 1'b0;"
    }
    own_lanes_no_cancel {
        squash_tracker.sv
        "    for (int source = 0; source < SOURCES; source++) begin\n      cancel_a |="
        "    for (int source = 0; source < SOURCES - 2; source++) begin\n      cancel_a |="
    }
    lane_b_copies_a {
        xbar_request.sv
        "        lane_b_valid\[slice\] <= second_winner\[slice\] != '0;"
        "        lane_b_valid\[slice\] <= slice_requests\[slice\] != '0;"
        xbar_request.sv
        "        if (second_winner\[slice\]\[requester\]) begin"
        "        if (second_winner\[slice\]\[requester\] || (first_winner\[slice\]\[requester\] && second_winner\[slice\] == '0)) begin"
    }
    crossbar_lane_late {
        alnair_lsu.sv
        "  // SLICE 2\n  lsu_slice u_slice2 (\n"
        "  // SLICE 2\n  logic                         late_a_valid;\n  logic \[1:0\]                   late_a_op;\n  logic \[LOCAL_QUEUE_WIDTH-1:0\] late_a_queue;\n  logic \[STREAM_WIDTH-1:0\]      late_a_stream;\n  logic \[EPOCH_WIDTH-1:0\]       late_a_epoch;\n  logic \[TAG_WIDTH-1:0\]         late_a_tag;\n  logic \[DATA_WIDTH-1:0\]        late_a_data;\n  logic                         late_b_valid;\n  logic \[1:0\]                   late_b_op;\n  logic \[LOCAL_QUEUE_WIDTH-1:0\] late_b_queue;\n  logic \[STREAM_WIDTH-1:0\]      late_b_stream;\n  logic \[EPOCH_WIDTH-1:0\]       late_b_epoch;\n  logic \[TAG_WIDTH-1:0\]         late_b_tag;\n  logic \[DATA_WIDTH-1:0\]        late_b_data;\n\n  always_ff @(posedge clk_core) begin\n    late_a_valid <= core_reset_n & lane_a_valid\[2\];\n    late_a_op <= lane_a_op\[2\];\n    late_a_queue <= lane_a_queue\[2\];\n    late_a_stream <= lane_a_stream\[2\];\n    late_a_epoch <= lane_a_epoch\[2\];\n    late_a_tag <= lane_a_tag\[2\];\n    late_a_data <= lane_a_data\[2\];\n    late_b_valid <= core_reset_n & lane_b_valid\[2\];\n    late_b_op <= lane_b_op\[2\];\n    late_b_queue <= lane_b_queue\[2\];\n    late_b_stream <= lane_b_stream\[2\];\n    late_b_epoch <= lane_b_epoch\[2\];\n    late_b_tag <= lane_b_tag\[2\];\n    late_b_data <= lane_b_data\[2\];\n  end\n\n  lsu_slice u_slice2 (\n"
        alnair_lsu.sv
        "    .req_a_valid   (lane_a_valid\[2\]),\n    .req_a_op      (lane_a_op\[2\]),\n    .req_a_queue   (lane_a_queue\[2\]),\n    .req_a_stream  (lane_a_stream\[2\]),\n    .req_a_epoch   (lane_a_epoch\[2\]),\n    .req_a_tag     (lane_a_tag\[2\]),\n    .req_a_data    (lane_a_data\[2\]),\n    .req_b_valid   (lane_b_valid\[2\]),\n    .req_b_op      (lane_b_op\[2\]),\n    .req_b_queue   (lane_b_queue\[2\]),\n    .req_b_stream  (lane_b_stream\[2\]),\n    .req_b_epoch   (lane_b_epoch\[2\]),\n    .req_b_tag     (lane_b_tag\[2\]),\n    .req_b_data    (lane_b_data\[2\]),\n"
        "    .req_a_valid   (late_a_valid),\n    .req_a_op      (late_a_op),\n    .req_a_queue   (late_a_queue),\n    .req_a_stream  (late_a_stream),\n    .req_a_epoch   (late_a_epoch),\n    .req_a_tag     (late_a_tag),\n    .req_a_data    (late_a_data),\n    .req_b_valid   (late_b_valid),\n    .req_b_op      (late_b_op),\n    .req_b_queue   (late_b_queue),\n    .req_b_stream  (late_b_stream),\n    .req_b_epoch   (late_b_epoch),\n    .req_b_tag     (late_b_tag),\n    .req_b_data    (late_b_data),\n"
    }
    config_queue_bit1 {
        pointer_loop.sv
        "  assign b_configured = config_write & (config_queue == lane_b_queue);"
        "  assign b_configured = config_write & ({config_queue\[LOCAL_QUEUE_WIDTH-1:2\], 1'b0, config_queue\[0\]} == lane_b_queue);"
    }
    slice_lane_late {
        lsu_slice.sv
        "  always_ff @(posedge clk_core) begin\n    if (!rst_core_n) begin\n      lane_a_valid <= 1'b0;\n      lane_b_valid <= 1'b0;\n    end else begin\n      lane_a_valid <= req_a_valid;\n      lane_b_valid <= req_b_valid;\n    end\n  end\n\n  always_ff @(posedge clk_core) begin\n    lane_a_op <= req_a_op;\n    lane_a_queue <= req_a_queue;\n    lane_a_stream <= req_a_stream;\n    lane_a_epoch <= req_a_epoch;\n    lane_a_tag <= req_a_tag;\n    lane_a_data <= req_a_data;\n    lane_b_op <= req_b_op;\n    lane_b_queue <= req_b_queue;\n    lane_b_stream <= req_b_stream;\n    lane_b_epoch <= req_b_epoch;\n    lane_b_tag <= req_b_tag;\n    lane_b_data <= req_b_data;\n  end\n"
        "  logic                         early_a_valid;\n  logic \[1:0\]                   early_a_op;\n  logic \[LOCAL_QUEUE_WIDTH-1:0\] early_a_queue;\n  logic \[STREAM_WIDTH-1:0\]      early_a_stream;\n  logic \[EPOCH_WIDTH-1:0\]       early_a_epoch;\n  logic \[TAG_WIDTH-1:0\]         early_a_tag;\n  logic \[DATA_WIDTH-1:0\]        early_a_data;\n  logic                         early_b_valid;\n  logic \[1:0\]                   early_b_op;\n  logic \[LOCAL_QUEUE_WIDTH-1:0\] early_b_queue;\n  logic \[STREAM_WIDTH-1:0\]      early_b_stream;\n  logic \[EPOCH_WIDTH-1:0\]       early_b_epoch;\n  logic \[TAG_WIDTH-1:0\]         early_b_tag;\n  logic \[DATA_WIDTH-1:0\]        early_b_data;\n\n  always_ff @(posedge clk_core) begin\n    if (!rst_core_n) begin\n      early_a_valid <= 1'b0;\n      early_b_valid <= 1'b0;\n      lane_a_valid <= 1'b0;\n      lane_b_valid <= 1'b0;\n    end else begin\n      early_a_valid <= req_a_valid;\n      early_b_valid <= req_b_valid;\n      lane_a_valid <= early_a_valid;\n      lane_b_valid <= early_b_valid;\n    end\n  end\n\n  always_ff @(posedge clk_core) begin\n    early_a_op <= req_a_op;\n    early_a_queue <= req_a_queue;\n    early_a_stream <= req_a_stream;\n    early_a_epoch <= req_a_epoch;\n    early_a_tag <= req_a_tag;\n    early_a_data <= req_a_data;\n    early_b_op <= req_b_op;\n    early_b_queue <= req_b_queue;\n    early_b_stream <= req_b_stream;\n    early_b_epoch <= req_b_epoch;\n    early_b_tag <= req_b_tag;\n    early_b_data <= req_b_data;\n    lane_a_op <= early_a_op;\n    lane_a_queue <= early_a_queue;\n    lane_a_stream <= early_a_stream;\n    lane_a_epoch <= early_a_epoch;\n    lane_a_tag <= early_a_tag;\n    lane_a_data <= early_a_data;\n    lane_b_op <= early_b_op;\n    lane_b_queue <= early_b_queue;\n    lane_b_stream <= early_b_stream;\n    lane_b_epoch <= early_b_epoch;\n    lane_b_tag <= early_b_tag;\n    lane_b_data <= early_b_data;\n  end\n"
    }
    tail_gate_open {
        queue_state.sv
        "    assign enable_tail = ~rst_core_n | configured |"
        "    assign enable_tail = (queue == 3 ? 1'b1 : ~rst_core_n) | configured |"
    }
    tail_gate_no_config {
        queue_state.sv
        "    assign enable_tail = ~rst_core_n | configured |"
        "    assign enable_tail = ~rst_core_n | (queue == 3 ? 1'b0 : configured) |"
    }
    age_free_row_cleared {
        slot_port.sv
        "        end else if (allocate && allocate_entry\[i\]) begin"
        "        end else if ((allocate || (i == 1 && j == 8)) && allocate_entry\[i\]) begin"
    }
    age_cleared_on_allocate {
        slot_port.sv
        "        end else if (allocate && allocate_entry\[i\]) begin"
        "        end else if (allocate && (allocate_entry\[i\] || (i == 1 && j == 8))) begin"
    }
    slot1_stream_of_slot0 {
        alnair_lsu.sv
        "    assign request_stream\[slot\] = STREAM_WIDTH'(slot);"
        "    assign request_stream\[slot\] = STREAM_WIDTH'(slot == 1 ? 0 : slot);"
    }
}

lassign $argv fault out_dir
if {![dict exists $faults $fault]} {
    puts stderr "no fault named '$fault', one of: [dict keys $faults]"
    exit 1
}

file mkdir $out_dir
foreach path [glob rtl/*.sv] {
    file copy -force $path $out_dir
}

foreach {name old new} [dict get $faults $fault] {
    set path [file join $out_dir $name]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set old [subst -nocommands -novariables $old]
    set new [subst -nocommands -novariables $new]
    set at [string first $old $text]
    if {$at < 0} {
        puts stderr "$name: the text to replace is not there"
        exit 1
    }
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}
puts "$out_dir: rtl/ with fault $fault"
