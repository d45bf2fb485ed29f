check_run {clocked timed}
