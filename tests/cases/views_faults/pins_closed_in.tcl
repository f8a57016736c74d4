# Expect: abstract leaves no way into 260 pins
# The abstract also closes M6 over the whole outline, as the top's does, so that neither a wire in
# M5 from outside nor a via from M6 reaches the partition's pins
regsub {(  OBS\n)} $lef_text "\\1    LAYER M6 ;\n     RECT  0 0 77.328 44.28 ;\n" lef_text
