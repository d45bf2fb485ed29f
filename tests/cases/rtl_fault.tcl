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
