# Expect: supply pin VSS is missing from the abstract
# The abstract loses its ground pin
regsub {  PIN VSS\n.*?  END VSS\n} $lef_text {} lef_text
