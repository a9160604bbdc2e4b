# Setup repair of cls_pipe after placement

# Repair setup at the slow corner before legalization, so that the clock tree step
# starts from a placement that meets the period. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
