# steps and reports aim at the timing that sign-off will read, with its coupling and derates
set_signoff_aim
