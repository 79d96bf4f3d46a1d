# The hand-off views and their checks time the block as sign-off reads it, so the router's own
# forecast of sign-off, which the database keeps from placement on, is turned off here.
set_signoff_aim -off
