# Expect: holds 262 pins and 850 order rows against its counts
# The reference loses its last 100 pin order rows, as a file cut short would
set reference_text [join [lrange [split [string trim $reference_text] "\n"] 0 end-100] "\n"]
