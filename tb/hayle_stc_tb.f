rtl/stc_pkg.sv
-y rtl
-y model/macros
-y model/cells
+libext+.sv
model/stc_model_pkg.sv
tb/hayle_stc_tb.sv
