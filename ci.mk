# Continuous integration: sign-off function checks, the partition through placement, equivalence, early sign-off
