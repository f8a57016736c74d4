# Expect: pin order file lacks cclk
# The core clock's row is left out of the pin order
regsub -line {^cclk,[^\n]*\n} $pins_text {} pins_text
