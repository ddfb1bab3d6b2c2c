# Setup repair after placement
# The stock place stage repairs only slew and capacitance. Paths that miss
# here by tens of ps are fixed now, with placement parasitics, so that the
# tree and routing start from a timed placement.
estimate_parasitics -placement
repair_timing_helper -setup
