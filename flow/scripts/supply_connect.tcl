# Supply pins of the cells that placement repair added
# Repair buffers and tie cells come without supply connections, and the
# flow's own global_connect runs only at the final report. Connecting them
# here keeps every placed database free of floating supply pins.
global_connect
