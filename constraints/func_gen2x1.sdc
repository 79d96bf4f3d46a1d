# both ports at Gen 2x1, so each pclk follows leg 1 of its mux
set pclk_master clk_div4
set pclk_stopped clk_div2
set pclk_stopped_leg leg0
set link_delay 1440

source [file join [file dirname [info script]] functional.sdc]
