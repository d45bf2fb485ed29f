lassign $argv check_dir
set sessions [lrange $argv 1 end]
set limit 2.0
set failures 0

proc figures {path} {
    if {![file readable $path]} {
        return {}
    }
    set channel [open $path]
    set figures {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 2} {
            dict set figures [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
    return $figures
}

foreach session $sessions {
    lassign [split $session :] mode corner
    set label "hand-off alnair_lsu $mode [dict get {slow SS fast FF} $corner]"
    set check [dict get {slow setup fast hold} $corner]
    set views [figures $check_dir/views_${mode}_$corner.results]
    set flat [figures $check_dir/flat_${mode}_$corner.results]
    if {![dict exists $views ${check}_slack] || ![dict exists $flat ${check}_slack]} {
        puts "FAIL $label: no $check figure from one of the readings"
        incr failures
        continue
    }

    set slack [dict get $views ${check}_slack]
    set flat_slack [dict get $flat ${check}_slack]
    set apart [expr {abs($slack - $flat_slack)}]
    set text [format "%s: %s WNS %.1f ps on the views, %.1f ps flat, %.1f ps apart (limit %.0f ps); views %s; flat %s" \
                  $label $check $slack $flat_slack $apart $limit [dict get $views ${check}_path] [dict get $flat ${check}_path]]
    if {[dict get $views constraints] ne [dict get $flat constraints]} {
        append text "; the views read [dict get $views constraints]"
    }
    if {$apart > $limit} {
        puts "FAIL $text"
        incr failures
    } else {
        puts "ok   $text"
    }
}
exit [expr {$failures ? 1 : 0}]
