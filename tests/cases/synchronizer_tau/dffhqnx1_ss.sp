DFFHQNx1_ASAP7_75t_R metastability, data edge against the rising clock edge, SS 0.63 V 100 C

* The kit's extracted netlist uses M devices with a W parameter, which the
* OSDI BSIM-CMG model rejects. scripts/measure_tau.py writes a copy with N
* devices and no W into the run folder, and runs this deck from there.
.include $PDK_ROOT/asap7/models/ngspice/7nm_SS.pm
.include dffhqnx1_n.sp
.temp 100

* offset is the data edge's lead on the clock edge at 50% of the supply, and
* high is the clock's high time after the edge under test
.param supply = 0.63
.param ramp = 25p
.param edge = 450p
.param high = 446.4p
.param offset = 30p

* Supplies
vdd vdd 0 {supply}
vss vss 0 0

* Clock and data
vclk clk 0 pwl(0 0 50p 0 {50p+ramp} {supply} 250p {supply} {250p+ramp} 0
+ {edge} 0 {edge+ramp} {supply} {edge+high} {supply} {edge+high+ramp} 0)
vdata d 0 pwl(0 0 {edge-offset} 0 {edge-offset+ramp} {supply})

* Flop under test, loaded like the second stage's D pin and its wire
xflop vss vdd clk d qn DFFHQNx1_ASAP7_75t_R
cload qn 0 1.44f

* reltol below 1e-4 makes the operating point fail with this netlist
.options method=gear klu reltol=1e-4

.control
if $?offset
  alterparam offset = $offset
end
if $?high
  alterparam high = $high
end
reset
tran 0.5p 1.1n
wrdata wave.txt v(clk) v(qn)
.endc

.end
