# Chain 1 of the first two partitions trade their scan inputs at the top
# Expect: chain 1: [0-9]+ of 200 bits came out
set block [ord::get_db_block]
set first [[$block findInst u_chan0] findITerm {scan_in[1]}]
set second [[$block findInst u_chan1] findITerm {scan_in[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "fault: u_chan0 and u_chan1 trade scan_in\[1\]"
