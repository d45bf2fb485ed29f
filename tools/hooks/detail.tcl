check_run {placement clocked timed}
