# CLOCK
# The 137.5 MHz grade of the same layout: read ahead of each level's functional and MBIST constraints.
set ::grade_period 7.2727
