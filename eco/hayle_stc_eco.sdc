# hayle_stc release 1.4 ECO, read after hayle_stc.sdc in both modes

# pclk handshake reset into the cclk handshake reset synchronizer
# The ECO holds the cclk side of the request handshake in reset until the pclk side's synchronizer
# has released, through spare gates into the asynchronous resets of both stages of
# u_core_handshake_reset. That synchronizer takes the release into cclk as it takes the reset pins,
# so the path gets their bound of one cclk cycle, which keeps the cclk side's release within three
# cclk edges of the pclk side's. The spares are found by name, so the bound holds whichever gates of
# a cluster the edit takes.
set handshake_release [get_cells *u_apb_handshake_reset*stage2*]
set spare_outputs [get_pins spare_*/Y]
set core_handshake_resets [get_pins *u_core_handshake_reset*stage*/RESETN]
set_max_delay -ignore_clock_latency $cclk_period -from $handshake_release -through $spare_outputs \
  -to $core_handshake_resets

# The release comes from an unrelated clock and is resynchronized, so its removal check against
# cclk says nothing.
set_false_path -hold -from $handshake_release -through $spare_outputs -to $core_handshake_resets
