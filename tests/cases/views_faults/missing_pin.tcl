# Expect: pin out_data\[5\] is missing from the abstract
# The abstract loses one output pin
regsub {  PIN out_data\[5\]\n.*?  END out_data\[5\]\n} $lef_text {} lef_text
