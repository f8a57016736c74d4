# Expect: abstract has no obstruction on M3
# The obstruction on M3 is left out, as for a layer that the abstract writer found empty
regsub {(  OBS\n.*?)    LAYER M3 ;\n[^\n]*\n} $lef_text {\1} lef_text
