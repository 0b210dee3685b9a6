# Detailed placement

# Tie the supply pins of the port and repair buffers that placement added
global_connect
