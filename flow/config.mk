# Flow settings, read by make and by the stage scripts through the environment

# Threads for each stage
export PIE_THREADS = 14

# Floorplan: starting utilization, and outline width over height
export PIE_UTILIZATION = 0.52
export PIE_ASPECT_RATIO = 1.3

# Sizing parameter passed to synthesis; empty takes the RTL's default
export PIE_NUM_BANKS =
