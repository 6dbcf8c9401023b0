# Setup repair after global placement
# The long paths left by synthesis are repaired here with placement parasitics, so that legalization and the
# clock tree start from a design that nearly meets its period.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
