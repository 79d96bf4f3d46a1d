# both ports at Gen 2x2, so each pclk follows leg 0 of its mux
set pclk_master clk_div2
set pclk_stopped clk_div4
set pclk_stopped_leg leg1
set link_delay 720

source [file join [file dirname [info script]] functional.sdc]
