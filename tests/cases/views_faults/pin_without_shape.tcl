# Expect: pin lane_d\[7\] has no shape in the abstract
# A lane pin keeps its name and layer in the abstract but loses its rectangle
regsub {(  PIN lane_d\[7\]\n.*?LAYER M5 ;\n)\s+RECT [^\n]*\n} $lef_text {\1} lef_text
