# Clock gate properties of both SRAM wrappers, proved on the copy that make sram-gate-proof prepares

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top stc_sram_128x64 --top stc_sram_256x32 --blackboxed-module fakeram7_128x64 --blackboxed-module fakeram7_256x32 ICGx1_ASAP7_75t_R.sv stc_icg.sv stc_sram_128x64.sv stc_sram_256x32.sv fakeram7_128x64.sv fakeram7_256x32.sv
read_verilog -formal -sv sram_gate_env.sv
prep -flatten -top sram_gate_env
# ce, we, scan_en and the properties' past values start low
setundef -zero -init
# Both properties of each wrapper, and nothing else
select -assert-count 4 t:$check r:FLAVOR=assert %i

[files]
model/cells/ICGx1_ASAP7_75t_R.sv
rtl/stc_icg.sv
rtl/stc_sram_128x64.sv
rtl/stc_sram_256x32.sv
model/macros/fakeram7_128x64.sv
model/macros/fakeram7_256x32.sv
sram_gate_env.sv
