# ECO 2
# the modes and corners of the slack tables
set eco2_modes {func_gen2x2 func_gen2x1 scan_shift}
set eco2_corners {slow fast}
# A hold cell is taken out only where every hold check through it keeps this much slack without
# it, in every mode at both corners. It covers the wire that joins its two nets after routing and
# the difference between these tables' extraction and sign-off's.
set hold_keep_slack 10.0
# A threshold swap is kept only where every path through the cell and through the drivers of its
# inputs keeps this setup slack at the slow corner in both functional modes, or loses nothing
# where it had less.
set swap_setup_floor 50.0
# the flavours that a cell may take, slowest first, and the suffix of each
set swap_flavours {R L}
set flavour_suffix {SL _ASAP7_75t_SL L _ASAP7_75t_L R _ASAP7_75t_R}
# The east data, valid and last inputs aim at this setup slack at the slow corner: the
# specification's 100 ps, and 15 ps for the tables, whose foretold figures came up to 10 ps above
# sign-off's on these paths.
set east_setup_target 115.0
# the swaps tried, those with most setup slack first, bounded for the stage's run time
set swap_candidates_max 1000
