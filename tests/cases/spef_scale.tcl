lassign $argv input output factor
set in [open $input]
file mkdir [file dirname $output]
set out [open $output w]
set section ""
while {[gets $in line] >= 0} {
    if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
        if {$section ne "D_NET"} {
            puts $out $line
            continue
        }
    } elseif {$section ne "CAP"} {
        puts $out $line
        continue
    }
    if {[regexp {^(.*\s)([-+0-9.eE]+)$} $line -> head value]} {
        set line $head[expr {$value * $factor}]
    }
    puts $out $line
}
close $in
close $out
